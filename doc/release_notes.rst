thistle-dir release 1.1
=======================

Release 1.1 is release 1.0 with ECO 1: a patch to the frozen RTL
(``eco/eco1.patch``) and a functional ECO on the signed-off 1.0 layout
(``flow/eco1.tcl``), for the five faults below. It is the block of commit
5839790, laid out by one ``make signoff`` (run 034): the 1.0 stages through
the final database came from the stage archive ``archive/1.0-final`` (one
clean build of the 1.0 flow, runs 031 and 033), and ECO 1 made its five
changes on that final database. Every 1.1 figure below is from run 034,
and run 035's sign-off run printed the same.

Release 1.1 is not signed off. The latest ``make signoff`` (run 035, a
clean clone of 74e485e that restored both stage archives) ran ECO 1's whole
sign-off run on the same final database (``runs/035/signoff_eco1.txt``)
to SIGNOFF OPEN: 28 checks passed, routing, lvs, drc, slack, frozen, goals,
bench, coverage, mutants, gatesim, rtl and record among them, with every
figure as in run 034, and only the equivalence check is open, on its
'tool:' row (below). While it stands neither the sign-off run nor the
release run can end SIGNOFF PASS; no ``--release`` run was made. In run
034 the sign-off run had failed its record check for want of ECO 1's rows
in ``runs/signoff.csv``, and a ``--record`` run beside it wrote them and
failed its ``rtl`` check (``runs/034/record_eco1.txt``): its first read of
the RTL left an empty log, and its optimized second read gave registers
with no partner. The cause was not found; in run 035 the same check passed
7 of 7.

The change
----------

The integration notes give the change as the controller sees it, and the
specification's RTL freeze section lists it. In short:

- A bank's victim pointer advances only for a response with the victim flag
  set. In 1.0 a miss that took a victim moved it even when the miss was
  answered ``RETRY`` or ``ERROR``.
- No directory or pool macro is enabled while the synchronized core reset
  is asserted. In 1.0 the first cycle of that reset could still write a
  buffered word or enable a macro for a read.
- When a miss evicts a coarse line whose marked groups hold the requester,
  the requester now gets the victim's invalidation and is counted in its
  acks (ECO1-S1 of the design review). In 1.0 its copy outlived the entry.
- A ``CONTROL`` write of a new hash or slice value performed in the cycle
  after the first request's handshake gets ERROR. In 1.0 it was taken while
  the request used the old value, so the line could be granted twice.
- A request two cycles behind one that makes an SM line SC coarse takes the
  line as SC. In 1.0 it took SM with the coarse vector and, retried, passed
  that on, so a later read was forwarded to a node that holds nothing.

Pins, port budgets, clocks, scan chains, registers and the supply
connection do not change.

ECO 1's figures
---------------

The figures of ECO 1's sign-off run and own checks on its database, beside
those of the 1.0 database that it started from (both run 034), at SS with
OCV and 33 ps of setup uncertainty unless stated:

==============================  ============================  ============================
figure                          1.0                           1.1
==============================  ============================  ============================
setup, worst slack (func)       +8.4 ps SS, +166.5 ps TT,     +5.7 ps SS, +163.2 ps TT,
                                +227.4 ps FF                  +226.7 ps FF
hold, worst slack               +17.0 ps SS, +13.8 ps TT,     +9.6 ps SS, +8.0 ps TT,
                                +3.1 ps FF                    +0.5 ps FF
clock ``clk`` at SS             skew 53.7 ps,                 skew 56.6 ps,
                                insertion 342.0 ps            insertion 348.6 ps
cells                           84,948, 11,801.0 um2          85,301, 11,837.7 um2
hold buffers, SLVT              6.3%, 10.2%                   6.3%, 10.3%
wire                            855,588 um                    861,102 um
routing, LVS, DRC               0 violations, no short or     0 violations, no short or
                                open, no marker outside the   open, no marker outside the
                                stock rules                   stock rules
static IR drop                  not measured (its workload    VDD 1.67%, VSS 1.52%
                                run fails)
power on the workload, TT       not measured                  127.9 mW, 104.2 mW in
                                                              the macros
hashed rate, latency            not measured                  0.952 a cycle, 8
coverage, mutants               not measured                  99.6% of lines, 97.7% of
                                                              branches; 30 of 30 and 19
                                                              of 20 caught
gate-level bench runs           12 of 24 pass                 24 of 24 pass
==============================  ============================  ============================

The ECO itself, by sign-off's frozen figures against the 1.0 final
database: 382 cells added (364 for the change and 18 in the setup repair),
29 removed, 98 resized (5 in the setup repair and 93 threshold-voltage
swaps on the routed result), 0 moved, and 809 nets routed again, within
the goals set from the patch (410, 30, 0 and 850). The ports, pins, pin
order, outline and clock tree are 1.0's. On its own views the ECO's setup
session read 16.6 ps at SS through the new cells (-4.9 ps on
paths not through them), and its hold session 22.5 ps at FF through them;
the routed result read -12.9 ps at SS, and two passes of swaps brought it
to +5.7 ps at sign-off.

Hand-off files
--------------

``make handoff`` writes the package from ECO 1's database into
``build/eco1/flow/handoff`` and runs its match check on it. The files are
those of release 1.0 (listed below); the netlist, GDS, SPEF, timing views,
clock report and power summary are ECO 1's. In run 034 the
package matched ECO 1's database (0 items failed) and its damaged copy
failed with 13, as did 1.0's package of the same run against 1.0's
database.

Known weaknesses
----------------

- Sign-off's equivalence check leaves the next states of a few write-buffer
  parity registers undecided (bank 0's ``word_q[63]`` of slots 0 and 1
  and bank 1's of slot 2, in run 034): each is an XOR of 63 register bits that the 1.0 netlist and the patched RTL's netlist build
  as differently shaped trees. The item is open in ``tb/pending`` as a fault
  of the signoff command. Our own check ``make check-equiv-points-eco1``
  reads the sign-off run's unproved points and fails on any register other
  than the 24 write-buffer parity registers, on any next state that
  differs, and on a missing or unread list, and proves the 24 equal by BDD.
  While the item is open, neither the sign-off run nor the release run can
  end SIGNOFF PASS.
- The clock's insertion delay at SS is 348.6 ps by our own clock check,
  1.4 ps under the 350 ps limit, against 342.0 ps on the 1.0 database that
  the ECO started from. No clock cell or clock wire was changed; why the
  arrivals grew (the extracted load of the changed nets beside the clock
  wires is the likeliest cause) was not traced.
- Hold at FF is the least margin of the block: +0.5 ps by sign-off, from
  ``pipeline.request5[57]`` to ``pipeline.request6[57]``. The 1.0 database
  had +3.1 ps on the same path, and so did the ECO's hold session before
  its route; what took the 2.6 ps after it (the threshold-voltage swaps or
  the later clock arrivals) was not traced. A block timed flat inside a
  top reads hold a few ps worse than alone, so the top's own timing must
  confirm this path.
- The finish stage's own timing of the routed ECO reads -0.3 ps of setup at
  SS, where sign-off reads +5.7 ps: the two extract and time the same
  database by different scripts. Sign-off's figure is the one that counts.
- ECO 1's route holds every unchanged net as special wiring and routes the
  changed ones in a scratch session, checking each try's wires in the
  database with the router's own check. In run 034 it needed five tries of
  39 to 53 minutes (3 h 41 min), and took up 70 held nets.
- The 1.0 database comes from one clean build kept in a stage archive (runs
  031 and 033); two clean builds were shown to give the same database only
  through global route (run 026).
- On release 1.0's netlists the gate-level bench meets the victim pointer
  fault from random starts in runs that pass from sign-off's four: from 64
  starts the resets run fails from 14 on the final netlist of
  ``archive/1.0-final`` and 13 on its synthesized netlist, and the victims
  run from 5 on the final one, where ECO 1's final netlist passes those
  runs and five others from all 64 (run 035). A clean build of every 1.0
  stage gives another final netlist, on which the resets run failed from
  sign-off's third start, so ``make signoff`` judges the archived database
  and restores it into an empty build folder.
- Mutant 95 of the draw on the patched RTL, the reset term of one
  write-buffer slot's valid held at 0, survives: the next cycle of any
  legal reset clears what it lets in, and no macro is enabled meanwhile.
- The weaknesses of release 1.0 below stand, but for its two points found
  by reading, which ECO 1 fixes.

thistle-dir release 1.0
=======================

Release 1.0 is the block of commit c6561e0, built by one ``make signoff``
from a clean checkout of that commit (run 023) and judged by the whole
sign-off run and by the release run, ``signoff run signoff/thistle_dir.toml
--release``, both of which ended SIGNOFF PASS on its final database (28 and
29 checks passing; ``runs/023/signoff.txt`` and ``release.txt``). The notes
were added in commit 750acc6, which from c6561e0 changes only documents, run
records, the empty open-items list and the documents check, so a clean
``make signoff`` of it builds the same design with the same flow. Every
figure below is from run 023.

Release 1.0 is superseded by release 1.1, which is 1.0 with ECO 1, for five
faults that bench tests now show on 1.0 (the victim pointer after a
``RETRY``, macro enables in the first cycle of the synchronized reset, a
coarse victim's requester, the ``CONTROL`` lock one cycle late, and the
state passed on from a line made SC coarse; release 1.1's notes above give
each). Its database, and the 1.0 final database of ``archive/1.0-final``
that ECO 1 starts from, carry all five. The specification's RTL freeze
section lists the change.

The block
---------

thistle-dir is one slice of the sparse directory of a multi-socket directory
controller. It holds 4,096 directory entries for up to 256 caching agents in
16 SRAM macros (fakeram_256x64), keeps 256 full sharer vectors in an overflow
pool of two more (fakeram_256x128), answers every request from the home agent
exactly eight cycles after taking it, sends invalidations and forwards as
one multicast, and counts their acknowledgments in a pending table of 16
entries. Its policy, pool-occupancy and parity-error registers sit behind an
AHB-Lite port on its own 450 MHz clock. The controller places 16 slices,
interleaved by line address.

The block is one flat hard macro of 318.384 x 144.720 um in ASAP7, closed at
900 MHz at SS (0.63 V, 100 C), with full scan in 16 chains. Signals are
routed on M2 to M7, pins lie on M4 to M6, and power is an M8 and M9 mesh
brought to the rails by M5 straps every 5.4 um, with the supply pins on M9.

Figures
-------

The figures of the whole sign-off run (``runs/023/signoff.txt``) and of the
project's own checks on the same database, at SS (0.63 V, 100 C) with OCV
and 33 ps of setup uncertainty unless stated:

==============================  ==============================================
figure                          run 023
==============================  ==============================================
setup, worst slack              +8.6 ps at SS, +168.1 ps at TT, +228.4 ps at
                                FF, in both modes
hold, worst slack               +15.9 ps at SS, +13.3 ps at TT, +6.0 ps at FF
clock ``clk``                   skew 52.6 ps and insertion delay 342.5 ps at SS
                                (at most 80 and 350 ps), macro pins included
hashed request rate             0.951 a cycle (at least 0.75)
response latency                8 cycles for every response
cells                           72,274 at synthesis, 84,940 in the final
                                database; 18 macros
die                             318.384 x 144.720 um, 46,076.5 um2
utilization                     53.0% at the start, 56.5% in the final database
SLVT share, hold buffers        10.2% of cells; hold buffers 6.3% of cell area
routing                         0 violations, 855,620 um of wire on M2 to M7
slew                            0 pins over 320 ps, worst 298.7 ps
static IR drop                  VDD 1.67%, VSS 1.53% (at most 2% a rail)
power                           127.8 mW on the bench workload at TT, 104.2 mW
                                of it in the macros
DRC, LVS                        no marker outside the stock rules on the
                                default draw and seeds 11 to 15; no short
                                or open
coverage, mutants               99.5% of lines, 97.4% of branches; 29 of 30
                                and 19 of 20 mutants caught
==============================  ==============================================

Hand-off files
--------------

``make handoff`` writes the package from the final database into
``build/flow/handoff``, and ``make check-handoff`` holds every file to that
database through the SHA-256 manifest. The integration notes describe each
file and what the integrator must provide.

==========================================  ==========================================
file                                        contents
==========================================  ==========================================
``thistle_dir.gds``                         layout; the SRAM macros are empty cells
                                            with the names and outlines of the kit's
                                            abstracts
``thistle_dir.lef``                         abstract: pins on M4 to M6, M1 to M7
                                            blocked, supply pins on M9
``thistle_dir_func_SS.lib`` and the five    timing models of both modes at SS, TT and
other mode and corner views                 FF, one session each
``thistle_dir.v``, ``thistle_dir_pg.v``     gate netlist without and with supplies
``thistle_dir.spef``                        parasitics, one extraction corner
``thistle_dir_func.sdc``,                   plain SDC of each mode
``thistle_dir_shift.sdc``
``pin_order.txt``                           pin order by edge
``thistle_dir_clock.rpt``                   clock arrival and worst slack at each of
                                            the 18 macros, SS and FF
``thistle_dir_power.txt``                   power by group and rail, static IR drop
``manifest.sha256``                         SHA-256 of every other file and the name
                                            of the database
==========================================  ==========================================

Known weaknesses
----------------

- The cell count is 1.5 times the requirements' estimate of about 48,000.
  The pending table costs about 2,100 cells an entry where the plan allowed
  790, and its depth is at 16, the lowest allowed. The locked limit of
  96,000 cells is met.
- The bench predicts every response, but in three cases it accepts either
  of two outcomes, since its model cannot know the slice's choice: the way
  that a miss takes, the answer to a write-back from an absent node of a
  coarse group, and a request one cycle behind an older one on the same
  line whose entry was coarse only before the older request. A test of the
  whole controller must allow the same freedom.
- Two mutants of the sign-off's draw survive the bench: the read enable of
  the upper pool macro held at 1 (it costs power only), and the reset term
  of one write-buffer slot's valid held at 0 (undone by the next cycle of
  any legal reset).
- Two points were found by reading the RTL and have not been simulated: a
  miss that is later answered ``RETRY`` still advances its bank's victim
  pointer, and in the first cycle of the synchronized reset a directory
  macro can still be enabled. Since this release, bench tests have shown
  both, the first at the ports through the victim's line in the multicast,
  and release 1.1 fixes them.
- The macros are clocked 27 ps before the mean register at SS, where
  the plan asked for about 50 ps.
- Power and IR drop rest on the kit's generic memory views and on the
  requirements' estimates of 3 and 5 mW a macro, so they are estimates.
- The kit's extraction rules have one corner, so every corner is timed on
  the same parasitics.
- The DRC deck draws 96 of the die's 480 windows a run; five more draws
  (seeds 11 to 15) ran on the same GDS, and on release 1.1's GDS in run 035. A window that no draw took has not
  been checked.
- The SRAM macros are empty cells in the GDS, with the kit's abstracts'
  names and outlines; the integrator's memory views replace them.
