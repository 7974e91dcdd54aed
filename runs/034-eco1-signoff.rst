034 eco1-signoff
================

One ``make signoff`` from the 1.0 final archive, on a new machine: a clean
clone of 5839790 with ``build`` a link to an empty folder under
/var/cache. ``make restore-archive`` (00:02 UTC on 30 December) unpacked
``archive/1.0-final`` (run 031's clean build through detailed route, taken
on by run 033 through the timing ECO and the final stage, packed at
57654a0) in 7 s. Between 57654a0 and 5839790 only ``tb/pending``, the
interface specification and the archive itself changed, so every 1.0
stage printed ``inputs unchanged`` and run 033's figures, and
``make signoff`` ran 1.0's sign-off beside ECO 1's stages, then ECO 1's
sign-off run beside its own checks, then its hand-off package, the
equivalence stand-in and five more DRC draws.

1.0 sign-off
------------

``signoff run signoff/thistle_dir.toml`` on the final database ran from
00:02 to 00:52 (``runs/034/signoff_1.0.txt``). It ended SIGNOFF OPEN: 20
checks passed, and bench, coverage, mutants, gatesim, power, ir, goals and
record are open, every failing item on a row of ``tb/pending`` (the five
faults of 1.0 that ECO 1 fixes, and what depends on the workload run). Its
figures equal run 033's: setup +8.4 ps at SS, +166.5 ps at TT, +227.4 ps
at FF; hold +17.0 ps at SS, +13.8 ps at TT, +3.1 ps at FF; 84,948 cells,
11,801.0 um2; 855,588 um of wire, 0 router violations; clock skew 53.6 ps.
The 1.0 own checks exited 0 with run 033's figures (clk skew 53.7 ps and
insertion delay 342.0 ps at SS, hold buffers 6.3%, SLVT 10.2%), every
broken variant failing; the 1.0 hand-off package matched its database
(0 failed) and its damaged copy failed with 13.

ECO 1's stages
--------------

ECO 1's stages of commit 5839790 (``flow/eco1.tcl`` as at 57654a0) ran in
ECO 1's folder of the same clone from 00:02, beside the 1.0 sign-off until
00:52 and its own checks and hand-off until about 01:19. Every figure they
printed equals run 033's.

==========================  ==========  ==================================
stage                       ends (UTC)  what it printed
==========================  ==========  ==================================
patched RTL, synthesis      00:08       71,964 cells
logic change                00:11       364 cells added, 29 removed, 690
                                        nets changed
setup, SS                   00:16       -4.9 ps (total -23.0 ps), not
                                        through the new cells (through
                                        them 14.6 ps, then 16.6 ps); 18
                                        cells added, 5 resized, 35 nets
hold, FF                    00:21       no change: 3.1 ps (22.5 ps through
                                        the new cells)
route, try 1                01:01       713 nets; 143 violations in the
                                        scratch route (00:52), 87 markers
                                        by the router's check in the
                                        database
route, try 2                01:48       776 nets; 19, then 8 markers
route, try 3                02:30       781 nets; 0, then 1 marker (corner
                                        spacing, held net ``_010218_``)
route, try 4                03:09       782 nets; 15, then 4 markers (held
                                        net ``_009517_``)
route, try 5                04:02       783 nets; 0, then 0; 70 held nets
                                        taken up and routed again in all
threshold-voltage swaps     04:10       routed SS -12.9 ps (total
                                        -82.6 ps), then +3.8 ps and
                                        +5.7 ps after two passes; 93 cells
                                        swapped in place
finish                      04:16       setup -0.3 ps at SS (total
                                        -0.3 ps) and +217.7 ps at FF, hold
                                        +9.6 ps at SS and +0.5 ps at FF, on
                                        the finish stage's own views; clk
                                        registers 306.6 to 366.0 ps at SS
==========================  ==========  ==================================

Each try took 39 to 53 minutes: its scratch session (24 minutes of
detailed routing on 11 threads in try 1, peak 24.9 GB) loads the
database, holds 86,000 nets as special wiring with 2.1 million shapes and
draws 477,151 obstructions (893,525 from try 2) over the wires of the held
nets near the change, mostly on one thread, and the check session then
builds the wires and runs the router's check in 61 to 74 windows.

ECO 1 sign-off
--------------

``signoff run signoff/thistle_dir_eco1.toml`` on ECO 1's final database ran
from 04:16 to 05:17 (3,377 s for the slowest check, routing), beside ECO
1's own checks and, from 04:18, a ``--record`` run of the same
configuration with its own output folder (below). It ended SIGNOFF FAIL
(``runs/034/signoff_eco1.txt``): 27 checks passed; ``record`` failed, since
``runs/signoff.csv`` had no row for ``thistle_dir_eco1``; ``equiv`` is open
on its 'tool:' row, with three registers' next states undecided
(``dir_array.bank[0].slot[0].word_q[63]``, ``bank[0].slot[1]`` and
``bank[1].slot[2]``, as in run 033), all 422 outputs and the other 11,475
registers proved.

===========================  ==========================================
figure                       ECO 1, run 034
===========================  ==========================================
setup, worst slack (func)    +5.7 ps SS (``pipeline.lookup_node[2]`` to
                             ``pipeline.node7[0]``), +163.2 ps TT,
                             +226.7 ps FF
hold, worst slack            +9.6 ps SS, +8.0 ps TT, +0.5 ps FF
                             (``pipeline.request5[57]`` to
                             ``request6[57]``)
routing                      0 violations, 0 shorts, 0 of 86,755 signal
                             nets open
lvs, drc                     no short, 0 of 86,757 nets open; no marker
                             outside the stock rules on the default draw
frozen                       ports, pins, pin order, outline and clock
                             tree: 0 changes
goals                        382 cells added (at most 410), 29 removed
                             (30), 0 moved (0), 809 nets routed again
                             (850); 98 resized
cells, area, wire            85,301 placed, 64,763 logic cells,
                             11,837.7 um2; 861,102 um
bench, coverage, mutants     16 of 16; 99.6% of lines, 97.7% of
                             branches; 30 of 30, 19 of 20 in control
gatesim                      24 of 24 (synthesized and final netlists,
                             four power-up states each), with
                             ``control_lock`` and ``coarse_handover``
power, IR drop               127.9 mW at TT (104.2 mW in the macros);
                             VDD 1.67%, VSS 1.52%
slew                         0 pins over 320 ps, worst 291.9 ps at SS
===========================  ==========================================

ECO 1's own checks exited 0: clk skew 56.6 ps and insertion delay
348.6 ps at SS with the macro pins (50.6 and 280.4 ps at TT, 52.1 and
244.8 ps at FF), latest at ``pipeline.vector6[179]``; hclk 3.2 and
117.4 ps at SS; hold buffers 6.3% of 11,837.7 um2; SLVT 10.3% (8,760 of
85,301 cells); the scan shift through all 16 chains; the four-state check;
the layout checks; ``cone_equiv`` proved the 24 write-buffer parity
registers equal by BDD, and its damaged copy (one XNOR made an XOR)
failed; every broken variant failed as it should. ``runs/034/risks_eco1.txt``
and ``clock_tree_eco1_SS.txt`` are that run's risk report and clock tree
figures.

The equivalence stand-in, ``check-equiv-points-eco1``, passed: the three
points that sign-off left unproved are each the undecided next state of
one of the 24 registers of the BDD proof. Its broken variant, on a copy of the
final database with ``dir_array.bank[0].slot[0].word_q[0]`` made to differ,
failed as it should.

The ``--record`` run (``runs/034/record_eco1.txt``, 04:18 to 05:33 on six
cores) wrote 15 figures of ``thistle_dir_eco1`` to ``runs/signoff.csv``,
equal to the sign-off run's (setup 5.73 ps, hold 0.473 ps, 127.912 mW,
861,102 um of wire), and ended SIGNOFF FAIL: 26 checks passed, equiv
open as above, and ``rtl`` failed with 450 of 11,493 registers' next
states and 18 macro inputs reported to differ from the RTL. The same check
had passed 7 of 7 in the sign-off run (at 05:05), on the same RTL
and final netlist (neither file changed during the runs). In the record
run's folder the check's first read of the RTL (``read_slang-written``)
has an empty log and no netlist; the check then read the RTL again with
``synth -run coarse:fine`` and ``opt -full`` (``read_slang-optimised``),
where five RTL registers (``pipeline.encode.removes``,
``pipeline.valid8`` and ``pipeline.spoiled_history[2:0]``) and 11 of the
netlist's found no partner, and the differences followed from them. Why
the first read ended without a netlist (at 04:21) was not found; the
machine then ran the two sign-off runs and ECO 1's own checks at once. The check has not been run again; it is a listed
miss until it is.

ECO 1's hand-off package (from 05:23) matched its database, 0 items
failed, and its damaged copy failed with 13. The DRC draws 11 to 15 on
its GDS were still running when this record was written and were stopped
unfinished; nothing is claimed for them.
