thistle-dir integration notes
=============================

thistle-dir is one slice of the sparse directory of the controller. It sits
between the coherence pipe, which sends it requests on the west, and the
fabric port, which takes its responses, multicasts and completions and
returns acknowledgments on the east. The controller places 16 slices,
interleaved by line address bits 3:0, and each slice must be told its number
in ``CONTROL.slice``.

The block is a flat hard macro of 318.384 x 144.720 um with 18 SRAM macros
inside, an outline that was fixed at RTL freeze. Signals use M1 to M7 inside,
pins are on M4 to M6, and power is on M8 and M9 with the supply pins on M9.
The controller routes nothing over the block, since M1 to M7 are full of its
signals and M8 and M9 carry its power mesh.

Field maps, the protocol, the registers and the port timing are given in the
interface specification. These notes cover what the integrator must provide
and what the hand-off package contains.

Pins
----

Pins are placed by the block's pin order, which is part of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 8 60 8 12

   * - side
     - pins
     - count
     - layers
   * - west
     - ``req_valid``, ``req_ready`` and ``req_data``, centered on the request
       register
     - 82
     - M4, M6
   * - east
     - ``rsp_*``, ``inv_*``, ``ack_*`` and ``cmp_*`` in groups
     - 406
     - M4, M6
   * - north
     - AHB-Lite (``hsel`` to ``hrdata``), toward the east end over the front
       end
     - 86
     - M5
   * - south
     - ``clk`` at the middle with ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` beside it, ``hclk`` and ``hresetn``
       toward the east end
     - 38
     - M5

Every output comes from a register at its edge, and every input is
registered near its pins, so the block asks little of the wiring outside.
The slices share no signal with each other, so the 16 can be stacked in a
column with their west edges toward the coherence pipe and their east edges
toward the fabric port. The AHB pins on the north edge and the clock, reset
and scan pins on the south edge then face the neighbouring slices, so the
column needs a routing channel between slices for them.

Each budget below is the time that the neighbour may take outside the pin,
counted from the clock edge as the block's own registers see it. A west
request must leave a register of the coherence pipe and reach the pin within
444 ps of that edge, driven no more weakly than by a BUFx4, and a response
reaches the fabric's register with 500 ps of the cycle left. The budgets
hold only while the neighbour's registers are clocked at the same arrival as
the block's registers, so any difference between the two comes out of them.
Every output is timed into 10 fF.

=========================================  ============  ============
ports                                      input delay   output delay
=========================================  ============  ============
``req_valid``, ``req_data``                444 ps
``ack_*``, ``inv_ready``, ``cmp_ready``    556 ps
``req_ready``, ``rsp_*``, ``inv_*``,                     500 ps
``cmp_*``
AHB-Lite                                   1,111 ps      1,111 ps
=========================================  ============  ============

Clocks
------

=========  ==========  ======================================================
clock      frequency   notes
=========  ==========  ======================================================
``clk``    900 MHz     one tree inside, insertion delay at most 350 ps
                       including the macros, skew at the flops at most 80 ps
``hclk``   450 MHz     asynchronous to ``clk``, reaches the AHB front end and
                       one side of the register bridge only
scan       100 MHz     shift on both clock pins, 16 chains, chain 15 on
                       ``hclk``
=========  ==========  ======================================================

The two functional clocks have no phase relation, and the block needs none
from the controller. Their only crossings are inside the register bridge. In
scan shift both clock pins take the tester's 100 MHz clock, and no chain
crosses between them.

The Liberty model gives the insertion delay from each clock pin, so the
controller's tree can balance the block against its neighbours. The clock
report lists the arrival at every macro and the worst setup and hold slack
into and out of it at SS and FF.

Run 023 meets the skew and insertion delay limits of both clocks at SS, TT
and FF. Its clock figures are given with the macro clock pins under known
risks.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside. Each must be held low for at least 20 ns (18 ``clk``
and 9 ``hclk`` cycles) with its clocks running.

===========  =================================================================
reset        what the controller sees
===========  =================================================================
``rst_n``    ``req_ready`` falls within 3 ``clk`` cycles of the pin. A request
             taken in those cycles is lost without a response, so the home
             agent is reset with the slice. No response, multicast or
             completion follows. ``req_ready`` rises 256 to 260 cycles after
             the pin rises, once the directory has been cleared. Register
             accesses get ERROR until then. The registers return to their
             reset values.
``hresetn``  Only the AHB side is reset. The directory keeps running. An
             access in progress is abandoned.
===========  =================================================================

A reset of the core clears every pending entry, so the fabric should drop
acknowledgments still on their way to the slice. Any that arrive are
ignored.

The two resets need no order between them. Either may be pulsed alone while
the other side runs, and both may be pulsed together. After ``rst_n`` rises,
the controller waits for ``req_ready``, then writes ``CONTROL`` and the
present-node mask, and only then sends the first request, since a request
whose slice field differs from ``CONTROL.slice`` is answered ERROR.

Scan
----

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 14 hold 759 or 760 ``clk`` flops each and chain 15 holds the 80 ``hclk``
flops. Every chain inverts, since the scan flops have only an inverting
output. The macros are not on the chains.

``test_mode`` is held high for the whole test. It takes the reset
synchronizers out of the path, so that ``rst_n`` and ``hresetn`` act from
the pins. A pattern runs in three steps:

1. Shift: ``scan_en`` high, both clocks at up to 100 MHz for 760 cycles,
   which loads every chain.
2. Capture: ``scan_en`` low, then one clock pulse.
3. Shift again with ``scan_en`` high, which unloads the result while the
   next pattern goes in.

``scan_en`` is timed to settle within one shift cycle (10 ns) of the pin
and has no hold check, so it must change only between shift and capture,
with the clocks quiet. The clock gates are held open by
``scan_en`` in shift and work normally in capture.

Obligations of the environment
------------------------------

The slice never waits after a request is accepted, and it frees pending
entries only when their completions are taken. The environment must keep
the following rules, or the slice will retry a line forever or lose
coherence.

- The home agent takes a response in every cycle without backpressure, and
  sends every RETRY request again.
- The fabric keeps taking multicasts and completions. A stalled
  ``inv_ready`` or ``cmp_ready`` fills the pending table, after which every
  request that needs an entry is retried.
- Each destination in a multicast mask acknowledges exactly once, with the
  acknowledgment kind allowed for the multicast kind.
- A destination acknowledges an INVALIDATE_WB only after its data has been
  written to memory, and a forward only after the data has been sent.
- An acknowledgment may not arrive in the same cycle as its multicast's
  handshake, so the path from ``inv_data`` to ``ack_data`` must take at
  least one cycle.
- The acknowledgment port takes one acknowledgment a cycle. The fabric must
  merge the acknowledgments of a wide multicast into that stream, so a
  coarse invalidation of 256 nodes takes at least 256 cycles to complete.
- The home agent holds back a writable grant (``DATA_MOD`` or ``UPGRADE``
  with acks not 0, ``DATA_AFTER``, and ``WRITE_OK`` with acks not 0) until
  the named pending entry completes.
- The AHB master starts no transfer whose address phase is sampled before
  the fourth rising edge of ``hclk`` after ``hresetn`` rises, since the
  block's two-flop synchronizer may release its front end only then. A
  master that leaves reset through three ``hclk`` flops keeps this rule. An
  earlier transfer can be ignored with an OKAY response.

What the slice does not check
-----------------------------

The slice takes the environment's word for what it cannot see. It counts an
acknowledgment whose kind is allowed for the entry without knowing whether
the data really moved, it cannot tell whether the home agent held back a
writable grant or the fabric kept the order of a grant and a later
multicast, and it does not know whether a node cleared from the present-node
mask still holds a copy. It checks the slice field of a request against
``CONTROL.slice``, but not that the controller gave each slice its own
number.

The block's testbench predicts every response, yet in three cases its model
cannot know the slice's choice and accepts either outcome. A miss with older
requests on its bank in flight may take any way that is not busy for it, and
the bench learns the way from the multicast; with nothing on the bank in
flight it predicts the way from the victim pointer. A write-back from an absent node of a recorded coarse group may get ``WB_OK``
or ``ERROR``. A request one cycle behind an older request on the same line,
where the line was coarse only before the older request changed it, may be
retried or served. A test of the whole controller must allow the same
freedom.

Two mutants of the sign-off's mutation draw survive the bench. Holding the
read enable of the upper pool macro at 1 changes nothing at the ports, since
the pool's read data is used only in the cycle after a real read; it costs
power only, and the bench does not look inside the block. Holding the reset
term of one write-buffer slot's valid at 0 lets a commit fill that slot in
the first reset cycle, but the next reset cycle clears it again, and every
legal reset lasts at least 18 ``clk`` cycles.

Release 1.0 has five faults that release 1.1 fixes (see below).

Changes in release 1.1
----------------------

Release 1.1 is release 1.0 with ECO 1, a change of logic made on the signed-off
1.0 layout. Five things change for the controller:

- A bank's victim pointer now advances only for a response with the victim
  flag set, from that response's cycle. In 1.0 a miss that took a victim
  moved the pointer even when it was then answered ``RETRY`` or ``ERROR``,
  and a miss whose coarse victim had no destinations moved it too. After
  such a miss, the next miss on the bank can now evict another line than
  in 1.0, and a model of the controller that follows the interface
  specification predicts the line that 1.1 evicts.
- No directory or pool macro is enabled while the synchronized core reset
  is asserted. In 1.0 the first cycle of that reset could still drain a
  buffered word into a macro or enable one for a read. The sweep that
  follows rewrites every row, so the ports show no difference; the change
  matters for the macros' power-up and for a test that watches their pins.
- When a miss evicts a line in coarse format, the invalidation now goes to
  the requester of the miss too, if one of the line's marked groups holds
  it as a present node, and the ack count includes it. In 1.0 the requester
  was left out, as for a request on a coarse line itself, so its copy of
  the evicted line outlived the entry. The requester must therefore answer
  an invalidation for the victim's line while its own miss is pending. A
  coarse victim whose only present node is the requester now gets a
  multicast and a pending entry, and its miss has the victim flag set.
- A write of a new hash or slice value to ``CONTROL`` gets ERROR from the
  cycle after the first request's handshake since the sweep. In 1.0 a write
  performed in the cycle right after that handshake was still taken, while
  the request had been checked and indexed with the old value, so its line
  could be entered under one index and looked up later under the other, and
  two nodes could be granted it exclusively.
- A request taken two cycles after one that makes an SM line SC coarse now
  takes the line as SC. In 1.0 it took SM with the coarse vector, and when it
  and a second request were retried on the busy line they passed that entry
  on, so a read taken a few cycles later was forwarded to the node named by
  the vector's low byte, which holds nothing. Such a read is now answered
  ``DATA_SHARED`` (an NCR ``NC_DATA``), as the protocol table gives for SC.

Pins, port timing budgets, clocks, scan chains, registers and the power
connection are unchanged. In run 034 (commit 5839790), on the final
database of a clean 1.0 build, the ECO added 382 cells and removed
29, resized 98 (93 of them threshold-voltage swaps after its route),
moved no 1.0 cell and changed no clock cell, and routed 809 nets again.
Setup at SS went from +8.4 ps to +5.7 ps and hold at FF from +3.1 ps to
+0.5 ps (sign-off); the clock's insertion delay at SS went from 342.0 ps
to 348.6 ps and its skew from 53.7 ps to 56.6 ps (the block's own clock
check). The route is clean by sign-off's routing, LVS and DRC checks, and
the sign-off run is not yet SIGNOFF PASS (the release notes give why).

Register programming
--------------------

The AHB-Lite slave decodes ``haddr[11:0]``, a 4 KB window, and takes only
word accesses. The fields are defined in the interface specification.

==============  =============================  ====  =============================================
offset          register                       type  integrator action
==============  =============================  ====  =============================================
0x000           ``CONTROL``                    RW    write the slice number, and the hash if used,
                                                     after every core reset and before the first
                                                     request
0x004           ``STATUS``                     RO    live flag, pending table full
0x008           ``POOL``                       RO    vectors in use and their peak
0x00C           ``PARITY_ERRORS``              RW    entry and request parity errors, a write
                                                     clears them
0x010           ``PARITY_WHERE``               RO    location of the last entry parity error
0x014           ``DROPPED_ACKS``               RW    dropped acknowledgments, a write clears it
0x020 to 0x03C  ``PRESENT0`` to ``PRESENT7``   RW    clear the bits of nodes that do not exist
                                                     before the first request
==============  =============================  ====  =============================================

The present-node mask resets to all ones. A system with fewer than 256
agents must clear the absent nodes, because a coarse invalidation would
otherwise wait for them forever. Every other offset answers ERROR.

Power
-----

The block has one supply, VDD at 0.63 to 0.77 V, and its ground VSS. Both
come in as supply pins on M9: straps 1.6 um wide running the full height of
the block, 10.8 um apart on each rail, with VDD and VSS alternating. The
block expects one VDD and one VSS bump per 40 x 40 um above it, each landing
on those straps. Its static IR drop of at most 2% per rail is measured from
those bump points, so the drop in the package and the bumps adds to it and
belongs to the chip's budget.

The plan put the power at about 88 mW (58 mW in the macros and about 30 mW
in the logic). The figures below are those of release 1.1 (run 034,
commit 5839790), from ECO 1's sign-off run on the bench workload at TT
(0.70 V); release 1.0's (run 023) were 127.8 mW, 1.67% and 1.53%. The
macros' share (104.2 mW) comes from the kit's generic memory views, so
the total is only an estimate.

=====  =========================  ==================================================
rail   load                       static IR drop
=====  =========================  ==================================================
VDD    127.9 mW                   1.67% (11.7 mV), within 2%, worst at directory
                                  macro bank 1 way 0 (67.3, 122.7 um)
VSS    the same current returned  1.52% (10.6 mV), within 2%, worst on the south
                                  edge (167.3, 1.1 um)
=====  =========================  ==================================================

Keep-outs
---------

The abstract blocks M1 to M7 over the whole outline, gives each M8 strap of
the mesh as an obstruction, and gives the M9 straps as the supply pins. The
controller places no cell and routes no wire over the block, and lands only
its bumps and their vias on the M9 straps. The block's rows reach its edges,
since the die has no margin round the core, so the controller keeps its own
cells back from the edges by what its placement rules need and leaves room
along the west and east edges for the routes into the pins on M4 and M6.

Known risks
-----------

The requirements name three risks of this block. ``make risks`` measures
each of them on the final database with its extracted SPEF, at SS for setup
and FF for hold, one corner a session, and writes
``reports/risks.txt`` in the build, with the macro clock report as its third
section. The figures below are those of release 1.0's run 023
(``runs/023/risks.txt``); the same report on release 1.1's database (run
034) is ``runs/034/risks_eco1.txt``.
Slacks are in ps with OCV, places in um from the block's south-west corner.

Outside these paths, the sign-off run of run 023 passes setup and hold at
every corner in both modes; the least hold slack is 6.0 ps at FF, from
``pending.cmp_data[10]`` to the scan input of ``pending.cmp_data[7]``, and
no pin is over the 320 ps slew limit. On release 1.1's database (run 034) the least hold
slack is 0.5 ps at FF, on the path from ``pipeline.request5[57]`` to
``pipeline.request6[57]``, and setup at SS is +5.7 ps.

The pool vector path
~~~~~~~~~~~~~~~~~~~~

The 256-bit vector leaves the pool macros in the fetch stage, is expanded,
updated and counted, and is written to the pending masks at commit. Each
stage is measured from the registers that hold the vector and into the
registers that the stage loads from anywhere, since the worst path into a
stage need not carry the vector.

======  =====  ==============  ==============  ============  ============
stage   cycle  setup from the  setup into the  hold from at  hold into at
               vector, SS      stage, SS       FF            FF
======  =====  ==============  ==============  ============  ============
fetch   c+4    587.7           219.7           189.5         12.1
update  c+5    171.7           11.9            20.7          11.9
count   c+6    657.5           657.5           9.3           9.3
commit  c+7    84.5                            7.1
======  =====  ==============  ==============  ============  ============

The vector has room at SS in every stage. The least setup slack, 11.9 ps,
is into the update registers (``pipeline.vector6``), on the forwarding paths
from the update stage's select (``pipeline.vector_source5``), which picks
the vector of an older request and does not carry the vector itself. Run 018
missed these paths by 21.6 ps; the ECO stage repairs them on the extracted
layout. At FF the vector path keeps its hold slack, the
least being 7.1 ps out of the commit registers.

The pool pair stands at x 193.8 to 247.2. The fetch logic (1,024 cells) lies
at x 177 to 229 and the update logic (4,607 cells) at x 158 to 237, both in
the pool band, and the count logic (9,905 cells) spreads from x 157 to 279.
The vector crosses toward the east edge at commit (c+7). Of the 4,373
registers that the commit registers load, 4,104 lie east of the pool pair,
most of them the pending masks. The read data of the pool runs on 256 nets
with 10,974 um of wire (longest 116.6 um), the update stage's input on
876 um, the count stage's 592 nets on 11,241 um (longest 95.0 um), and the
commit stage's 512 nets on 8,800 um (longest 70.0 um).

The way select
~~~~~~~~~~~~~~

The 16 directory macros are read through the bank mux and the tag compare
into the select registers of the lookup, whose way choice feeds the fetch
stage.

==============================================  =============  ============
paths                                           setup, SS      hold, FF
==============================================  =============  ============
directory macros into the select registers      338.0          187.6
anything into the select registers              260.4          12.2
out of the select registers                     197.0          11.3
out of the directory macros                     338.0          187.6
==============================================  =============  ============

The macros span x 14.0 to 192.3. The bank mux and compare (1,165 cells) are
placed in a column at x 116 to 134 that runs from y 0 to 120, the 264 select
registers at x 117 to 156 and y 61 to 96, and the way choice (823 cells) at
x 117 to 189. The read pins of the 16 macros lie 33.1 to 168.3 um
(Manhattan) from the middle of the select registers, so the westmost pair
pays the longest wire, yet the read path keeps 338 ps. The least hold slack
is 11.3 ps at FF, out of the select registers.

The macro clock pins
~~~~~~~~~~~~~~~~~~~~

The block's own clock check on the extracted layout of run 023 gives these
figures:

=========  ======  ==============  ======================================
clock      corner  skew at flops   insertion delay
=========  ======  ==============  ======================================
``clk``    SS      52.6 ps         342.5 ps
``clk``    TT      46.2 ps         275.5 ps
``clk``    FF      47.9 ps         240.6 ps
``hclk``   SS      3.1 ps          116.5 ps
=========  ======  ==============  ======================================

Run 023 meets the insertion delay target of ``clk`` at SS. Its registers
are clocked at 289.9 to 342.5 ps, the latest of them
``pipeline.vector6[179]``. The tree is built by the clock tree stage, whose
routed balance aims at 387.4 ps on its own estimate; the ECO stage then
routes the wire from the clock pin buffer to the register tree's root on M6
and M7 instead of M5, which brings every register about 12 ps earlier (run
020, the run that made the change). The macros, on their own branch from the
port, are clocked at 272.3 to 297.9 ps, 27.2 ps before the mean register at
SS, where the plan asked for 50 ps (16.3 ps at TT and 11.4 ps at FF). Skew
is within its limit on both clocks.

The macro clock report in the package gives each macro's clock arrival and
its worst setup and hold slack into and out of it at SS and FF. Its arrivals
carry the derates of the SDC (5% on cells and nets, 10% on the macros), so
they spread wider than those of the clock check. In run 023 they are
(``runs/023/clock_report_SS.txt`` and ``_FF.txt``):

======  ====================  ====================  ==========================
corner  directory macros,     pool macros,          worst slack of the 18
        early to late         early to late         macros
======  ====================  ====================  ==========================
SS      257.8 to 312.7 ps     251.6 to 286.2 ps     setup into 46.1 (pool),
                                                    out of 338.0
FF      176.4 to 218.3 ps     173.8 to 196.3 ps     hold into 7.1 (pool), out
                                                    of 187.6
======  ====================  ====================  ==========================

No slack into or out of a macro is negative at either corner. A pool macro
has the least slack into it at both corners.

Hand-off package
----------------

``make handoff`` builds the package from the final routed database into the
``handoff`` folder of the build (``build/flow/handoff`` by default), and
``make check-handoff`` holds every file of it to that database. The check
fails when a file is missing or outside the list below, when a hash in the
manifest is wrong, or when the manifest or the power summary names another
database. It fails when the ports, pins, supply pins, obstructions, cells or
macros of a view differ from the database, when the SPEF holds other nets
than the routed ones, and when a constraint file is not plain SDC on the
netlist's own port and pin names.

=============  ================================  =====================================
view           file                              written by
=============  ================================  =====================================
layout         ``thistle_dir.gds``               KLayout, from the routed DEF and the
                                                 ASAP7 cell layouts
abstract       ``thistle_dir.lef``               OpenROAD, from the routed block, with
                                                 the obstructions and supply pins of
                                                 the keep-outs above
timing model   ``thistle_dir_func_SS.lib``,      OpenSTA, from the routed netlist and
               ``_TT``, ``_FF`` and              SPEF with the constraints of each
               ``thistle_dir_shift_SS.lib``,     mode, one session for each mode and
               ``_TT``, ``_FF``                  corner
netlist        ``thistle_dir.v``                 OpenROAD, routed, with scan, without
                                                 fill and tap cells
supply         ``thistle_dir_pg.v``              the same netlist with the VDD and VSS
netlist                                          ports and every cell's supply pins
parasitics     ``thistle_dir.spef``              OpenRCX on the routed block
constraints    ``thistle_dir_func.sdc``,         OpenSTA, from the block's own
               ``thistle_dir_shift.sdc``         constraints of each mode read on the
                                                 routed block at SS
pin order      ``pin_order.txt``                 the block's written pin order, which
                                                 the pin placement reads
clock report   ``thistle_dir_clock.rpt``         the block's clock report script, SS
                                                 and FF with OCV
power          ``thistle_dir_power.txt``         power by group and rail and the static
                                                 IR drop, from the sign-off run of the
                                                 same database
manifest       ``manifest.sha256``               SHA-256 of every other file, under a
                                                 header that names the database
=============  ================================  =====================================

There is one SPEF, not one a corner. The kit's extraction rules have a single
corner, so the final stage extracts once and every corner is timed on the
same parasitics, in the sign-off run as well as in these views. The manifest
says so in its header.

The power summary is taken from the sign-off run when that run's record
names the same database (by its SHA-256), since it has the bench workload's
activity and the IR analysis. Without such a record the summary comes from
OpenSTA's ``report_power`` at TT with an activity of 0.1 on the inputs and as
the global default, and gives no IR drop. The summary and the manifest state
which source was used.

The constraint files are the block's constraints of each mode as OpenSTA
reads them once the clock tree is built, with propagated clocks. Times are in
ps and loads in fF. Every input keeps the BUFx4_ASAP7_75t_L driving cell that
the port budgets assume. Each input and output delay is given from the clock
arrival at one register pin (``-reference_pin``), the one nearest the mean
arrival of its clock at SS, so the budgets in the table above count from the
clock as the block's registers see it rather than from the clock pin. These
pins are names of the shipped netlist, so the files go with that netlist
only. The timing models are written without the driving cell, because
OpenSTA would add it to every arc from an input.

The SRAM macros in the GDS are empty cells with the names and outlines of
fakeram_256x64 and fakeram_256x128, since the kit has abstracts only for
them. The integrator's memory views replace them.
