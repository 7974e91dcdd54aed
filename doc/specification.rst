thistle-dir specification
=========================

thistle-dir is one slice of the sparse directory of a multi-socket directory
controller. It tracks which of up to 256 remote caching agents hold each line
that maps to it, and it compresses each sharer set into a 64-bit entry. The
controller has 16 slices, interleaved by line address. The slice holds 4,096
entries in four banks of four ways and 256 sets. Each entry keeps a 26-bit
tag, one of five ownership states, a format, a 32-bit payload and parity.

For every request the slice reads the set, expands the entry to a full
256-bit sharer vector, applies the request, and encodes the entry again. When
other agents must give up or supply the line, the slice sends one multicast
with a destination mask and counts the acknowledgments in a pending table
until it signals completion. Every accepted request is answered exactly
eight cycles after its handshake. A request that cannot be served in that
time is answered RETRY and changes nothing, and the home agent sends it
again.

The ports, field maps, the protocol table, the registers and the behaviour
seen at the pins around resets are defined in the interface specification.
This document describes how the slice meets it.

The block runs at 900 MHz at the SS corner (0.63 V, 100 C) in ASAP7 and is
implemented flat with 18 SRAM macros and 72,274 cells at synthesis, where
the requirements estimated about 48,000 (section "Measured size").

Entries and encodings
---------------------

The five states are those of the reference paper *Optimal Design of Megabyte
Second-Level Caches for Minimizing Bus Traffic in Shared-Memory Shared-Bus
Multiprocessors* (Appendix A): invalid, exclusive clean, shared clean,
exclusive modified and shared modified. The owner of a modified line
supplies the data and writes it back. An exclusive-clean holder may modify
its copy without telling the directory, so a read of an exclusive-clean line
is always forwarded to the holder.

The payload has three formats. The bit positions are in the interface
specification (section "Entry formats").

=========  ===========================================  ======================
format     payload                                      used for
=========  ===========================================  ======================
pointers   four 8-bit node pointers, unused slots       one to four sharers
           repeat slot 0
spilled    owner pointer, pool index, two added-sharer  more than four sharers
           slots                                        while the pool has a
                                                        free vector
coarse     one bit per group of eight nodes             more than four sharers
                                                        with the pool full,
                                                        shared clean only
=========  ===========================================  ======================

After every update the entry is encoded again by these rules, in order:

1. Four or fewer sharers are kept as pointers. A spilled entry that shrinks
   to four frees its pool vector.
2. A spilled entry that still has more than four sharers stays spilled on the
   same vector.
3. An entry that grows past four sharers is spilled onto the lowest free pool
   vector, provided that one is free and the request was flagged as a pool
   writer at select.
4. Otherwise the entry becomes coarse. An owned line is never made coarse.
   It is first made clean by a forward with write-back to its owner, and the
   entry becomes shared clean.

As an example, take a shared-clean line with sharers 3, 17, 40 and 41 in
pointers. A read shared from node 90 makes a fifth sharer, so the line is
spilled onto the lowest free vector, say 12, with the owner pointer at 3 and
both slots empty. A read shared from node 120 then fills slot A and one from
node 200 fills slot B, and neither writes the pool. A read shared from node 7
finds both slots full, so the slots are merged into vector 12, which is
written with node 7 added. A clean eviction from node 17 removes a sharer, so
it also merges and writes. A read own from any node frees vector 12 and
leaves one pointer.

The sharers of a spilled entry are always the pool vector ORed with the two
slots. The pool vector is read and merged on every hit to a spilled entry,
and the slots only save the write. A coarse vector is expanded only to the
nodes that the present-node mask marks as present, so nodes that do not
exist are never sent an invalidation or waited for.

The bank and set come from the line address, or from the address XORed with
low tag bits when the index hash is on. The hash may be changed only before
the first request after the sweep, because entries placed under one index
would not be found under the other. A miss takes the lowest invalid way of
its set, or else the way named by the bank's victim pointer, skipping busy
ways. The victim's holders are invalidated through a pending entry like any
other multicast.

Pipeline
--------

Cycle c is the handshake on the west port. The response leaves in cycle c+8
with no exception.

=====  ========  ==============================================================
cycle  stage     work
=====  ========  ==============================================================
c      accept    request registered at the west edge
c+1    issue     address and read enable to the four macros of the bank,
                 pending entry and write-buffer slot reserved, request
                 parity, slice and opcode checked
c+2    read      bank mux, four tag compares and parity checks, write-buffer
                 bypass, busy ways of the set
c+3    select    same-set forwarding of way and tag, way select or victim
                 choice from the bank's victim pointer, pool address driven
                 for a spilled hit, pool writers flagged
c+4    fetch     pool vector registered, pointer, coarse and slot formats
                 expanded
c+5    update    vector chosen (forwarded, pool or expanded), request applied,
                 invalidation mask formed, first half of the old count
c+6    count     second half of the count, new count and ack count, pointer
                 extraction, free-vector choice, pending-table lookup of the
                 line, requester in a pending mask
c+7    commit    RETRY or not, entry and parity to the bank write buffer,
                 vector to the pool, pending entry written, response register
                 loaded
c+8    respond   ``rsp_valid`` high; a response with the victim flag has
                 advanced its bank's victim pointer from here on
=====  ========  ==============================================================

Nothing waits after the handshake. The busy ways of the set are found beside
the read and the line's pending entry at count, and their outcome is applied
at commit. A request is answered RETRY, with its
reservations released, when its line has a valid pending entry or an older
request in flight on that line will allocate one, when no pending entry is
left beyond those reserved, when its bank's write buffer has no free slot at
issue, or when it misses and all four ways of its set are busy. A request
that finds no write-buffer slot makes no directory read, so the buffer drains
in that cycle and a retried stream on one bank cannot keep it full. A way is
busy while a valid pending entry or an older request in flight holds it, so a
victim is never a line whose invalidations are still counting. A request
needs at most one pending entry, because a miss has no sharers of its own.

A younger request on the same set as an older one in flight does not wait.
It takes the older request's way and tag after select, its vector after
update, and its format and pool index after count, in place of the macro and
pool data. Each value is registered one cycle before the younger request
needs it, even for requests back to back. The read stage takes a matching
write-buffer word in place of the macro's word.

Every forward (FORWARD_SHARED or FORWARD_WB) is a pending entry like an
invalidation, and its acknowledgment comes only after the data has moved.
The line is retried meanwhile, so it is never served again before the
owner's forward or write-back has finished. An owner write-back that crosses
an INVALIDATE_WB comes from a node in the line's pending mask. It is answered
WB_OK and leaves the entry as it is.

The multicast is sent from the pending entry itself, in allocation order, so
no separate multicast queue is needed. ``req_ready`` is low only in reset,
during the sweep after a core reset, and for one cycle after a pool writer is
flagged.

Pool port
~~~~~~~~~

Each pool macro does one read or one write a cycle. Select flags every
request that may write the pool, and ``req_ready`` is then low for one cycle.
No request is therefore at select in the flagged request's commit cycle, so
its write always finds the port free and no pool write buffer is needed. The
flag is conservative. It is set for an RDS, EVC or WBE on a spilled entry, an
RDS that would add a fifth sharer to a pointers entry, and any RDS, EVC or
WBE behind an older request in flight on the same line. A request that was
not flagged never writes the pool, even when its count later shows that it
could have spilled, and it then encodes coarse. A run of pool writers is
taken at one request every two cycles.

Memories
--------

=================  ======  ==============================================
macro              count   contents
=================  ======  ==============================================
fakeram_256x64     16      one per bank and way, address is the set, one
                           64-bit entry per word
fakeram_256x128    2       the pool, address is the vector index, bits
                           127:0 in one macro and 255:128 in the other
=================  ======  ==============================================

A bank reads its four ways together at issue. Writes go through a bank write
buffer of six slots, which drains one entry in any cycle in which the bank
is not read. Its sizing is derived under Performance. The two pool macros
share address and enables and always act together.

The macros keep their contents through a reset. After the core reset ends,
the slice sweeps all 256 rows, writing an invalid entry with good parity into
the 16 directory macros at once, and the free map of the pool starts empty.
The pool needs no sweep, because no vector is read before it is allocated and
written.

Units
-----

The table gives the planned estimates at a pending-table depth of 24, made
before the RTL was written. The first synthesis was to count the cells and
set the depth within 16 to 30 to come nearest 48,000 cells.

=========================  ==================================================  ======  ======
unit                       work                                                flops   cells
=========================  ==================================================  ======  ======
input register and issue   request register, registered ``req_ready``, busy    800     5,000
                           checks, reservations, same-set forwarding, sweep
directory array            16 macro wrappers, bank write buffers of six        1,800   6,000
                           slots, bank mux
lookup                     tag compare and parity of four ways, way select,    700     5,000
                           victim choice
pool                       two macro wrappers, free map of 256, occupancy      300     2,000
expand and update          three formats to 256 bits, the request's update,    1,000   6,000
                           invalidation mask
count and encode           population count over two stages, pointers,         1,000   6,000
                           format choice, parity, response
pending table              per entry a 256-bit outstanding mask, line, way,    7,300   19,000
                           kind, send and valid state, ack decode, send
                           order, completion
AHB and registers          front end in ``hclk``, four-phase bridge,           600     2,500
                           registers in ``clk``
total                                                                          13,500  51,500
=========================  ==================================================  ======  ======

The plan put each pending entry at about 790 cells, so the depth was the knob
that moves the size most, and a depth of 20 came nearest 48,000 cells. The
write buffers hold 4 x 6 words of 75 bits (entry, set, way and valid), which
is most of the directory array's flops. The bench workload measures the
sustained rate at the depth that synthesis sets as well as at 24.

Measured size
~~~~~~~~~~~~~

The frozen RTL, synthesized by the flow's synthesis stage at PEND_DEPTH 16,
has 72,274 cells, the 18 macros included. That is 1.5 times the 48,000 of
the requirements, and the plan's own table gives about 45,200 at 16 entries
(51,500 less eight entries of 790). Every allowed depth is above the
estimate, so the depth is 16, the lowest allowed and the nearest to the
estimate, as the plan asks. The design is kept as it is, with no function cut
to reach the estimate. The requirements give the size as an estimate, so the
planned size of the block is now the measured one, 72,274 cells at
synthesis. The locked limits give 96,000 cells, and sign-off's size check
counts 65,019 logic cells (buffers and ties aside) in the final database of
run 023.

``checks/unit_cells.py`` splits that netlist by RTL unit. Flops, clock gates
and macros keep their hierarchical names in the flat netlist, but synthesis
renames the other 60,711 cells. The script gives each of them to the unit of
the nearest named cell among its loads, or among its drivers when those are
nearer, and a cell shared by several pending entries goes to the table
itself. Turning the tie rule round moves about 1,200 cells (under 2%), so a
unit's figure is good to a few hundred cells. The expand, update, count,
pointer and encode modules have no flops of their own and are counted in the
pipeline. The script fails when its total, or its count of any cell type,
differs from the synthesis report.

=================================  ========================  =======  ======  ======
RTL instance                       planned unit              planned  flops   cells
=================================  ========================  =======  ======  ======
``issue``, ``pipeline``            input register and        17,000   2,460   19,561
                                   issue, expand and
                                   update, count and encode
``pipeline.lookup``                lookup                    5,000    276     1,353
``dir_array``                      directory array           6,000    2,076   10,666
``pool``                           pool                      2,000    292     5,009
``pending``                        pending table             12,700   5,892   33,625
``ahb``, ``bridge``, ``regs``,     AHB and registers         2,500    482     2,040
reset synchronizers
constant outputs                                             0        0       20
total                                                        45,200   11,478  72,274
=================================  ========================  =======  ======  ======

The planned pending row is the plan's 19,000 at 24 entries less eight entries
of 790. The cells include the 16 directory macros and the 2 pool macros.

The pending table explains most of the difference. Each of its 16 entries
measures 1,584 to 1,636 cells, of which 334 are flops, and the table's own
flops and logic add 8,038 more, so the table costs about 2,100 cells an entry
against the planned 790. The outstanding mask is 256 flops an entry, and each
of its bits needs its own load-or-clear multiplexer, an AND term in the ack
read and another in the lookup read, and a term in the 16-way select of 256
bits that loads the multicast register. Beyond the flops, the planned 790
left under two logic cells for each mask bit, where the measured table has
about seven. The first two synthesis runs, on an earlier RTL, agree with
this, since going from 24 to 16 entries removed 15,000 to 17,000 cells.

The other large differences come from three units.

* The directory array is 4,700 cells over its plan, because the bypass at
  issue picks a 64-bit word for each of the four ways from the 24
  write-buffer slots by set and way, beside the drain select of a 74-bit slot
  in every bank.
* The pool is 3,000 cells over, because its free map keeps the two lowest
  free vectors ready, which takes an eight-level tree over 256 candidates
  that yields two indices, and a set and clear decode for each of the 256 map
  bits.
* The lookup is 3,600 cells under, because four 26-bit tag compares, four
  64-bit parity checks and the choice among four ways need only about 1,100
  logic cells.

The request pipeline is 15% over its plan and the AHB path 18% under it.

Clocks and resets
-----------------

=========  ===========  ======================================================
clock      frequency    reaches
=========  ===========  ======================================================
``clk``    900 MHz      the core, the 18 macros, the core side of the bridge
``hclk``   450 MHz      the AHB-Lite front end and the request side of the
                        bridge, asynchronous to ``clk``
scan       100 MHz      both clocks in scan shift
=========  ===========  ======================================================

The registers live in the core domain. An AHB access crosses to ``clk`` over
a four-phase level handshake. The front end holds address and data and raises
a request level, which two flops synchronize into ``clk``. The core side
performs the access, holds the read data and raises an acknowledge level,
which two flops synchronize back. These two levels and the reset
synchronizers are the only crossings.

Each reset pin is asynchronous and goes through a two-flop synchronizer into
every clock that it reaches. Inside, every reset is synchronous, because no
ASAP7 scan flop has an asynchronous reset. ``rst_n`` resets the core and both
sides of the bridge. ``hresetn`` resets the front end and both sides of the
bridge. The core side of the bridge ignores a request level that is already
high as it leaves reset, so a reset of one side alone can neither repeat nor
invent an access.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

Two or three ``clk`` cycles after ``rst_n`` falls, the synchronized reset
clears the pipeline valids, the pending table, the write buffers, the free
map, the registers and the core side of the bridge, all in one cycle. Until
then the core runs normally, so a request taken in those cycles is lost with
the rest of the pipeline and is never answered. The home agent is expected to
be reset with the slice. Every directory and pool macro enable is gated by
the synchronized reset itself, so it is low from the first cycle of that
reset to the last. In the first cycle the pipeline and the write buffers
still hold their requests and words, so a word that would drain and a read
or pool access that would issue in that cycle are not made; the buffered
words are dropped with the rest, and the sweep rewrites every row. No macro
sees a partial write, and the sweep's first write, in the cycle after the
reset ends, is the first macro access after it. A core reset during the
sweep stops it, and the sweep starts again from row 0 when the reset ends.
An AHB reset alone does not reach the macros.

No port takes a transfer while the logic behind it is in reset. From the
first reset cycle until the sweep ends, ``req_ready``, ``rsp_valid``,
``inv_valid`` and ``cmp_valid`` are low. The acknowledgment
input has no ready. Acknowledgments that arrive in reset are ignored, and
those that arrive during the sweep find no valid entry, so they are dropped
and counted in ``DROPPED_ACKS``. An AHB access in progress, and every access
until the sweep ends, is answered ERROR. The sweep starts when the
synchronized reset ends and lasts 256 cycles, and ``req_ready`` rises in the
cycle after it. We count the core as in reset until then. A request offered
in the first cycle of ``req_ready`` is served normally.

Reset of the AHB side alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to three ``hclk`` cycles pass between the pin and the synchronized
reset, and the front end runs normally in them. The front end and both
bridge sides are then cleared, ``hreadyout`` is high, and the front end
takes no transfer until the reset ends. The core keeps running, so requests,
multicasts, acknowledgments and completions are not disturbed. An access in
progress is abandoned. A write whose request level had already reached the
core side before that side entered reset has been performed, and any other
has not. The synchronized reset ends two or three ``hclk`` cycles after
``hresetn`` rises, so a transfer is served normally when its address phase is
sampled at the fourth rising edge of ``hclk`` after the pin rises or later.
The master must not start one earlier.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets must be low for at least 20 ns, which is 18 ``clk`` and 9
``hclk`` cycles. The length is set by the handshake, not by the pipeline,
since one synchronous reset cycle clears every pipeline and table. The
longest chain is a level that must fall on one side and pass the other
side's synchronizer while that other side is still in reset. Otherwise a
stale acknowledge level could complete an access that the front end starts
right after reset. The table gives the time from the pin falling until the
front end's acknowledge synchronizer shows the cleared level, and the pin is
held low at least that long.

=============================================================  ==================
step                                                           worst case
=============================================================  ==================
reset reaches the core side through its synchronizer           3 ``clk``, 3.3 ns
acknowledge level falls and passes the ``hclk`` synchronizer   3 ``hclk``, 6.7 ns
one ``hclk`` cycle for the unknown phase between the clocks    2.2 ns
total                                                          12.2 ns
=============================================================  ==================

The chain in the other direction, a request level falling and passing the
``clk`` synchronizer, is shorter (about 10 ns). The 20 ns minimum leaves
about 8 ns above the longest chain. The bench drives each reset for exactly
20 ns, alone and together, from a random state and in each cycle of an AHB
transfer.

Clock gating and scan
---------------------

Clock gates are ICG cells behind a wrapper, one per pending entry, per
pipeline stage register, for the free map, for each write-buffer slot and for
the registers. Their test enable is ``scan_en``, so every gate is open during
shift and works normally in capture.

Full scan uses 16 chains. Chains 0 to 14 hold the ``clk`` flops, under 900
each, and chain 15 holds the ``hclk`` flops. The flops are swapped to SDFH
scan cells by our own script, because the stock scan replacement fails on
ASAP7, and the chains are stitched by placement. A load takes under 9 us at
100 MHz. The scan cells have only an inverting output, so the chains
invert.

Clock tree
----------

``clk`` enters at the middle of the south edge, where a BUFx16f drives the
wires to the two roots of the register tree, and a chain of delay cells from
the port drives the BUFx16f root of the macro branch. The wire from that
BUFx16f runs 125 um up the die on M6 and M7: the route stage took it on M5,
whose resistance gave the register tree's root a 103.5 ps slew and made
every register about 12 ps later, so the timing ECO routes it again on the
upper pair (run 019's extracted layout at SS, and run 020). The register tree is
built by the tree builder on BUFx12 in SLVT, with the 18
macro clock pins taken off while it is built. Clock gates with more than 200
registers are split into clones, each placed at the centre of its own
registers, and every gate drives its leaf buffers itself as an ICGx4.
Branches are balanced with BUFx2 delay cells at their start, first on the
placement estimate and then on a global route of the whole block. The macro
pins then hang on a branch of their own (root, one trunk buffer a row, one
leaf buffer for the two pins that face each other across a channel), padded
so that the macros are clocked 50 ps before the mean register.

Insertion delay and skew are measured on the extracted layout at SS, TT and
FF, one corner at a time, at the late arrival of the rising edge and without
the on-chip variation derates, which belong to the timing checks. Insertion
delay is the latest arrival at any register or macro clock pin of a clock.
Skew is the spread of arrivals over the registers of one clock, macros left
out, since their early offset is planned.

Floorplan
---------

The outline is derived from the macro area and the planned cell area, at 53%
utilization on a rectangle 2.2 times wider than tall.

=========================  ===========================================
quantity                   value
=========================  ===========================================
fakeram_256x64             16.72 x 42.0 um, 702.2 um2
fakeram_256x128            16.72 x 84.0 um, 1,404.5 um2
macro area                 16 x 702.2 + 2 x 1,404.5 = 14,045 um2
cell area (planned)        about 9,000 um2 with scan
core area                  (14,045 + 9,000) / 0.53 = 43,480 um2
height                     sqrt(43,480 / 2.2) = 140.6 um, planned 140
width                      2.2 x 140 = 309 um
=========================  ===========================================

These are planned figures. The first synthesis gave 10,449 um2 of cells with
scan at PEND_DEPTH 16, so the core is (14,045 + 10,449) / 0.53 = 46,215 um2.
The floorplan script rounds the height to whole rows of 0.27 um, at a count
where the north macros stand on their 2.16 um pin grid, and the width to
whole sites of 0.054 um.

=========================  ===========================================
outline (frozen)           value
=========================  ===========================================
die and core               318.384 x 144.720 um, the same rectangle
area                       46,076.5 um2
rows                       536
aspect                     2.200
starting utilization       53.2% of the core, macros included
=========================  ===========================================

The die has no margin round the core, since the block is placed inside the
controller's own core area. The outline is fixed with the RTL (see RTL
freeze below).

Data flows west to east, and the regions follow it.

=============  =============  ===============================================
region         x (um)         contents
=============  =============  ===============================================
west strip     0 to 14        request register and issue logic, within about
                              30 um of the request pins
directory      14 to 192      16 directory macros in eight facing pairs, the
field                         spine between the rows
pool band      192 to 246     the two pool macros as one facing pair,
                              expand, update and count logic
east region    246 to 309     pending table, ack decode, multicast send,
                              completion and response registers, the AHB
                              front end and registers at its north end
=============  =============  ===============================================

Every macro has its signal pins on its left edge on M4. A facing pair is
a mirrored macro (MY), a channel and an upright macro (R0), so both pin
edges face the channel. Directory pairs have a 10 um channel and are 1.5 um
apart, which gives 4 x 43.44 + 3 x 1.5 = 178.3 um for the field. The north
pair at position k holds ways 0 and 1 of bank k, and the south pair holds
ways 2 and 3. The north row sits from y = 96 to 138 um and the south row from
2 to 44 um, leaving a spine of 52 um. The spine carries address and write
data out and the read data east through an AND-OR bank mux to the tag
compare at the east end of the field. The pool pair has a 20 um channel
(53.4 um in all) and is centered between north and south, from y = 28 to
112 um. The expand, update and count logic sits in and around that channel,
so the 256-bit vector never crosses the directory field. The pending table is
placed by bit slice, so that the 256 mask bits of all entries sit together.

Pins are placed by our own script from a written pin order. The requests are
centered on the spine on the west, the response, multicast, acknowledgment
and completion groups on the east, AHB on the north over its front end, and
``clk`` at the middle of the south edge with the resets and scan beside it
and ``hclk`` toward the east end. Pins use M4 and M6 on the west and east
and M5 on the north and south. The pin count per side is in the integration
notes.

Power grid and IR drop
----------------------

Signals route on M2 to M7, and M1 carries only the cells' own pins. The
supplies are a mesh of 1.6 um straps on M8 and M9, 10.8 um apart for each
net, which carry no signals, and the block's supply pins are on M9. The mesh
reaches the M1 and M2 rails of the rows through a pair of 0.12 um M5 straps
(VDD and VSS) every 5.4 um across the whole die, which also land on the
macros' M4 supply bars. So the power is on M8 and M9 as planned, but not only
there. The M5 pairs take about 8 of the 112 M5 tracks in every 5.4 um (7%),
and where an M5 strap crosses an M8 strap of its net a via stack with six
cuts a layer leaves pads 0.44 um tall on M6 and M7, which take about 8 M6
tracks at each crossing. Pins and routing are planned with those tracks
gone.

The rail of row 0 lies on the die's south edge, half of it outside the core,
and the grid generator drops every via onto it. The grid script copies the
north edge's vias, where the same rail keeps them, onto the south rail.

The power estimate is 16 x 3 + 2 x 5 = 58 mW in the macros and about 30 mW
in the logic, about 88 mW in all, or about 130 mA at 0.7 V. The limit of 2%
per rail is 14 mV. The grid is fed from a bump array above the block with one
VDD and one VSS bump per 40 x 40 um, 32 of each over the core. Each bump
is given to the IR analysis as points along the M9 straps under its 16 um
pad, four points on each strap of its net that the pad covers, written from
the floorplan's grid by ``flow/bumps.py``. One point per bump reads about 2.5% at this power density, and the
points along the pad bring the estimate to about 1.1% on average and 1.3%
over the pool band. The 2% covers the drop from the bump points down to the
cells, so the drop above the bumps belongs to the chip's budget and adds to
it.

Timing budgets
--------------

=============  ================================================================
budget         figure and derivation
=============  ================================================================
cycle          1,111 ps less 33 ps of setup uncertainty is 1,078 ps. With 5%
               derate on cells and nets and about 90 ps of flop clock to
               output and setup, about 936 ps remain for logic. The macros
               have a typical view only and get 10% derate.
read stage     macro clock to output 218 ps, 240 ps with derate, then up to
               190 um of spine, the bank mux and a 26-bit compare, about
               600 ps. The macro clock arrives about 50 ps early, which adds
               to this margin.
count stages   a 256-bit population count is 7 levels of 4:2 compressors and
               a 9-bit add, about 1,050 ps at SS against 936 ps. The old
               vector is counted over update and count, and the new count
               and the ack count follow from it and the requester's bit,
               since one request changes one bit or clears all but one.
west input     444 ps outside, so the request goes straight into the request
               register within about 30 um of its pins
east input     556 ps outside, so acknowledgments and the two ready inputs
               are registered at the east edge before any decode
outputs        500 ps outside on the core's outputs and 1,111 ps on the AHB,
               so every output comes from a register at its edge
hold           the macros need 50 ps of hold at every input. The early macro
               clock covers it, and where it falls short a few delay cells
               on about 600 macro input nets (shared address and write data
               of four banks and the pool, and the enables) come to about 2%
               of cell area against the limit of 10%
Vt             LVT for most cells, SLVT only where the read and count stages
               need it, at most 28% of cells
clock tree     insertion delay at most 350 ps including the macro pins, skew
               at the flops at most 80 ps
power          58 mW in the macros and about 30 mW in the logic
pending table  entries in use are the rate of allocating requests times their
               lifetime. At 0.75 requests a cycle, 24 entries cover a workload
               in which the share of allocating requests times the lifetime
               in cycles stays below 32 on average, with room for bursts
               only when it is well below that
=============  ================================================================

The macro clock pins are detached before the flop tree is built and are then
driven from their own branch, planned about 50 ps earlier than the flops.
The offset is removed from the skew figure at the flops but counts in the
insertion delay.

Performance
-----------

Each macro does one read or one write a cycle, and a bank reads at issue.
When successive requests use different banks, no bank is read in two
successive cycles, so every write drains within two cycles of its commit
and a write buffer never holds more than two words. The slice then takes one
request a cycle. The only exception is the pool bubble, so a stream that is
all pool writers is taken at one request every two cycles. Same-set requests
back to back are forwarded and do not slow the stream.

On hashed addresses each bank is read in 0.75 / 4 = 0.19 of the cycles. A
write-buffer slot is held from issue until its word drains, at least eight
cycles, so a bank holds about 1.5 slots on average. Taking the slots in use
as Poisson, a bank is full with probability 1.9% at five slots and 0.45% at
six. We therefore give each bank six slots, which keeps the requests retried
for a full buffer under 1%. With a share w of pool writers and a share r of
retries, one request offered a cycle gives (1 - r) / (1 + w) requests served
a cycle. At r = 1% the rate stays at or above 0.75 for w up to 0.32. The bench
workload states its share of pool writers and measures the rate as requests
served (not RETRY) per cycle.

Verification
------------

Coherence is the main job of this block, so the protocol is model-checked
with rumur before the pending table and the update logic are written. Two
Murphi models run under ``make model``.

==========  ===================================================================
model       scope
==========  ===================================================================
message     three agents, one directory set of one way so that victims occur,
            a pool of one vector and a pending table of two entries. A message
            that a state does not expect is an error.
pipeline    cycle by cycle, with the request register, stages, write buffers,
            same-set forwarding, pool bubble, pending table and only the retry
            rules above
==========  ===================================================================

Both check ownership, data, order and deadlock. Each counterexample becomes a
bench test, and what a model leaves out is stated beside it.

A Python reference model follows the interface specification and predicts
every response, multicast and completion. The SystemVerilog testbench is
self-checking, written from the specification by someone other than the RTL's
author, and checks the c+8 response on every request of every run. Its runs
take under 40 s together.

==========  ===================================================================
bench run   covers
==========  ===================================================================
workload    sustained hashed traffic, ``FIGURE hashed_rate`` (at least 0.75)
            and ``FIGURE response_latency_max`` (at most 8), pool-writer share,
            pending-table use, activity for power
banks       one request a cycle on alternating banks, same-set requests back
            to back
formats     every format and transition, runs of pool writers and their
            acceptance pattern, pool exhaustion, ack counts for 5, 128 and 256
            sharers, the pool-writer flag, three spills back to back onto the
            last three free vectors
victims     victims beside busy ways, a miss with all four ways busy, each
            bank's victim pointer over ten misses with no way busy
retry       a line busy under invalidation, a full pending table, a full write
            buffer with retried requests on one bank
coarse      absent nodes in coarse groups, upgrades and invalidations of
            coarse lines
acks        dropped acknowledgments, an ack in the cycle of its multicast,
            completion order, write-backs crossing invalidations
registers   every AHB register, parity injection, the hash bit written in
            mid-traffic
resets      each reset alone and together at 20 ns from a random state, in
            mid-traffic and in each cycle of an AHB transfer, the sweep and the
            first cycle after it
review      the cases of the design review that need a sequence of their own
victim      victim-taking misses answered RETRY for a full pending table and
retry       for a full write buffer, then a miss on the same bank with
            nothing in flight and with younger misses in flight, each checked
            by the victim's line in the multicast; requests on a line that an
            older miss in flight evicts
reset       the core reset's first cycle in each cycle of a write-buffer
enables     drain, an issued read and a pool access; no directory or pool
            macro enabled while the synchronized reset is asserted, and every
            entry invalid with good parity after the sweep
coarse      misses whose victim is a coarse line, from a node outside its
victim      group and from holders inside it, each requester in the victim's
            invalidation and ack count; fails on 1.0 (ECO1-S1 of the design
            review)
control     a ``CONTROL`` write of a new hash or slice value in every cycle
lock        from six before to eight after the first request's handshake
            after the sweep, at four phases of ``hclk`` against ``clk``; the
            write is taken exactly when the request was checked and indexed
            with the new value, as the request's answer, ``CONTROL`` and a
            later read show; fails on 1.0
coarse      an SM line made SC coarse by a read with the pool full, two
handover    requests retried behind it and a read or NCR, one to four, two to
            four and one to five cycles apart wherever ``req_ready`` allows,
            every pair of retried kinds with the first two cycles after the
            change, each answered as the protocol table gives; fails on 1.0
==========  ===================================================================

Sign-off is the installed ``signoff`` command with its configuration in
``signoff/``. Our own scripts cover what it does not measure.

======================================  =====================================
own check                               bound
======================================  =====================================
skew at the flops                       80 ps
insertion delay, macro pins included    350 ps
clock report per macro, SS and FF       arrival, worst setup and hold slack
                                        into and out of each macro
hold-buffer area                        under 10% of cell area
SLVT share                              at most 28% of cells
utilization and outline                 53% at the frozen outline
pin sides and layers                    as in the pin order
macro orientation                       facing pairs as placed
scan chains                             shift simulation through all 16
four-state simulation after reset       no control output unknown
======================================  =====================================

RTL freeze
----------

The RTL is frozen, together with the outline above, at the revision that
adds this section. The last change before freeze resets the index of the last
multicast sent in the pending table and loads it only on a handshake, because
the four-state simulation after reset showed ``cmp_valid`` unknown through
the completion select. After freeze an RTL change needs a reason from a
report, a design-review finding or a failing test, and is listed here with
it.

Release 1.0 is the frozen RTL. Release 1.1 is 1.0 with ECO 1, whose five
changes were found by reading the RTL or by simulation and are shown by
bench tests that fail on 1.0 and pass with the change. ECO 1 changes what
the ports show in four ways. A bank's victim
pointer now advances only for a response with the victim flag, so after a
miss answered RETRY or ERROR, or a miss whose coarse victim had no
destinations, a later miss takes another way than in 1.0. The invalidation
of a coarse victim now takes in the requester of the miss when one of the
victim's groups holds it, with one more ack. A ``CONTROL`` write of a new
hash or slice value performed in the cycle after the first request's
handshake now gets ERROR. A read that follows an SM line made coarse
through two retried requests is answered as for SC. The macro enables
are an internal fix: no port shows them, since the sweep rewrites every row,
and the bench checks them at the macro pins. The RTL change is kept as a
patch on the frozen RTL, and the layout change as a functional ECO on the 1.0
database.

==========  =================================================================
change      ECO 1
==========  =================================================================
victim      1.0 advances a bank's victim pointer at select (c+3) for every
pointer     miss that takes a victim, so a miss later answered RETRY (or
            ERROR) still moves it, and a later miss on the bank evicts
            another line than the interface's rule names. With ECO 1 the
            pointer advances by one for each response on the bank with the
            victim flag set (a served miss whose victim had destinations),
            and the new value holds from that response's cycle (c+8). A
            younger miss on the bank reads the pointer at its own select:
            it sees the advance of a request taken five or more cycles
            before it, and not that of one taken one to four cycles before
            it. With nothing on the bank in flight, the pointer is the
            number of responses on the bank with the victim flag since the
            core reset, modulo 4. A miss whose victim had no destinations
            (all its holders outside the present-node mask) is answered
            without the victim flag and no longer moves the pointer. The
            way choice itself (lowest invalid way that is not busy, else
            the first way that is not busy from the pointer on) is
            unchanged. Bench test ``victim_retry``.
macro       1.0 drives each directory macro's enable from the write-buffer
enables     drain and the issued read, and each pool macro's from the select
in reset    and commit accesses, without the reset. In the first cycle of
            the synchronized core reset, the pipeline and the write buffers
            still hold their contents, so a buffered word can still be
            written and an issued read can still enable a macro. With ECO 1
            every directory and pool macro enable is low from the first
            cycle of the synchronized reset to the last. The sweep, the
            registers and the reset of the pipeline are unchanged. Bench
            test ``reset_enables``.
coarse      1.0 forms a coarse victim's destinations as for a request on a
victim      coarse line, with the requester of the miss left out, and
            subtracts it from the ack count. The requester may hold the
            victim's line, and its copy then outlives the entry (ECO1-S1 of
            the design review). With ECO 1 the requester's bit is added to
            the victim's destinations at the count stage (c+6), when the
            victim is coarse and one of its marked groups holds the
            requester as a present node, and the ack count is the victim's
            whole destination count. A coarse victim whose only present
            node is the requester now has destinations, so its miss gets the
            victim flag and a pending entry, and advances the pointer.
            Bench test ``coarse_victim``.
policy      1.0 sets ``STATUS.live`` from the issue cycle (c+1) of the first
lock        request, while that cycle already checks and indexes the request
            with ``CONTROL.slice`` and ``CONTROL.hash``. A write of a new
            value performed in that cycle was taken, so the first request's
            line could be entered under the old index and later looked up
            under the new one. With ECO 1 live is set at the handshake
            (cycle c): a write performed in c or earlier is seen by the
            request, and one performed in c+1 or later gets ERROR. Bench
            test ``control_lock``.
state of    1.0's update stage takes a holder two cycles older's format,
a holder    payload and coarse vector from its commit registers, but its
two         state from before count, where an SM line made coarse turns SC.
cycles      The younger request then saw SM in coarse format and, retried on
older       the busy line, passed that entry on, so a read five cycles
            behind took the coarse vector's low byte as the owner and was
            forwarded to a node that holds nothing. With ECO 1 the state
            comes from the commit register too, like format and payload. One
            cycle behind, where count's result is in no register yet, the
            younger request is retried by the coarse rule, and those that
            take its entry by the chain rule, as in 1.0. Bench test
            ``coarse_handover``.
==========  =================================================================
