023 clean-release
=================

``make signoff`` from a clean checkout: a fresh clone of c6561e0 with an
empty build folder, started at 00:58:44 UTC by a script that runs
``make signoff`` and prints its exit status and elapsed time. The commit's
design, constraints and flow are those of run 022 but for the ECO's route
session, which after a DRT-1231 stop in its first try routes every signal
net again from its guides in a second. For its first 72 minutes a second
``make signoff`` ran beside it at the lowest priority, in run 022's build
folder updated to the same commit: it redid only the ECO, and was stopped
when this run's detailed route began, since two routers do not fit in
memory together.

Stages
------

==================  =========  ==========================================
stage               ends       minutes
==================  =========  ==========================================
synthesis           01:01:51   3
floorplan           01:02:03   less than 1
placement           01:19:41   18
clock tree          01:35:37   16
global route        02:10:56   35, beside the other run's router
detailed route      03:45      94
ECO, four repair    03:57      12
sessions
ECO route, try 1    04:09      stopped by DRT-1231, 11.5 min in
ECO route, try 2    05:31      82, from guides, 0 violations
ECO, vt sessions    05:37      6
final               05:39:59   3
sign-off run        06:07:20   27
own checks          06:49:43   42, with the runs below beside them
==================  =========  ==========================================

The times are those of each stage's log in the build folder, or of the
script's output. ``make signoff`` exited 0 at 06:49:43 UTC after 21,059 s
(5 h 51 min).

Placement printed run 022's figures (+21.4 ps, 72,140 cells, 7.8% SLVT), but
its first detailed placement mirrored 26,004 cells where runs 021 and 022
mirrored 26,003, with the same wire length to 0.1 um, and from there the
databases differ. The inputs' hashes were the same as run 022's. The clock
tree printed run 022's figures. Global route did not:

==========================================  ==============  ==============
global route, on its own estimate           run 022         run 023
==========================================  ==============  ==============
setup at SS before repair                   -164.8 ps       -255.5 ps
setup at SS after repair                    +5.1 ps         +12.8 ps
hold at FF before repair                    -23.7 ps        -17.9 ps
hold at FF after repair                     +10.8 ps        +8.3 ps
clk registers at SS                         330.7 to 390.0  335.4 to 389.2
clk macros at SS                            284.8 to 330.0  306.6 to 358.5
cells, hold buffers                         11,701.6 um2,   11,741.4 um2,
                                            5.6%            5.9%
==========================================  ==============  ==============

Detailed route ended with 0 violations after 8 rounds (37,017, 7,414,
6,282, 254, 14, 6, 6 and 0) in 88 min 26 s on 11 threads, 36.4 GB at most,
with 854,777 um of wire.

ECO
---

==============  ==========================================================
session         result, on its own extracted or estimated view
==============  ==========================================================
setup, SS       -12.6 ps (TNS -93.7 ps) to +15.2 ps; 95 pins over the slew
                limit to 0; 28 new and 82 resized cells; 291 nets to route
hold, FF        -3.5 ps to +12.0 ps; 704 hold buffers, 6.3% of cell area;
                1,407 nets to route
hold, TT        +16.4 ps, nothing to do
clock root      the root wire's guides lifted to M6 (67.8 um) and M7
                (83.2 um); 1,703 nets to route
==============  ==========================================================

The first route try stopped 11.5 minutes in, at 70% of round 0, with
DRT-1231 on the SE pin of ``dir_array.bank[0].slot[2].word_q[16]``, the pin
that stopped run 022's second try. The session ended with status 3 and the
second try, in a fresh session, took up the wires of every signal net and
routed them all from their guides.

The second try ended with 0 violations after 8 rounds (37,474, 7,480,
6,523, 230, 3, 2, 2 and 0) in 81 min 49 s on 11 threads, 35.3 GB at most,
with 855,620 um of wire: no stop, and the same course as the route stage's.

The ``vt`` session read the routed result on its extraction at SS: setup
-22.5 ps (TNS -203.9 ps). The setup session had ended at +15.2 ps; after
the 704 hold buffers, the clock root session's view at SS, with the 1,705
nets still to route estimated, read -17.8 ps. Two passes of threshold-voltage swaps took it to +2.4 ps and
+8.6 ps, and ``vt_apply`` swapped those 41 cells in place on the routed
database, with every wire kept. The final stage's own timing, on its
extraction, gave:

=============  ========  ========
worst slack    setup     hold
=============  ========  ========
SS             +8.6 ps   +15.9 ps
FF             +221.3    +6.0 ps
=============  ========  ========

with the clock's registers at 304.4 to 359.6 ps at SS with derates and the
macros at 285.9 to 312.7 ps.

Whole sign-off run
------------------

``make signoff`` then ran ``signoff run signoff/thistle_dir.toml -j 8
-D build=build/flow`` from 05:40 to 06:07 (``023/signoff.txt``). It ended
**SIGNOFF PASS**, 28 checks passing; the lock check had nothing to compare
in the clean clone, whose folder has no locked limits beside it, and passed
in the ``--record`` run below, which ran from the project's own checkout.

- setup: +8.6 ps at SS (``pipeline.lookup_node[1]`` to
  ``pipeline.node7[3]``), +168.1 ps at TT and +228.4 ps at FF in func;
  +241.3 ps and more in shift;
- hold: +15.9 ps at SS, +13.3 ps at TT and +6.0 ps at FF
  (``pending.cmp_data[10]`` to ``pending.cmp_data[7]``'s scan input), the
  same in shift;
- slew: 0 pins over 320 ps at any corner, worst 298.7 ps at FF and 298.6 ps
  at SS; capacitance at most 18.8 of 23.0 fF;
- routing: 0 violations, shorts or opens of 86,394 signal nets; lvs: 0
  opens of 86,396 nets, 0 shorts, 614 ports labelled;
- ir: VDD 1.67% (11.7 mV at directory macro bank 1 way 0, 67.3, 122.7 um),
  VSS 1.53% (10.7 mV at 167.3, 1.1 um);
- power on the workload 127.8 mW at TT, 104.2 mW of it in the macros;
- size: 84,940 cells placed, 65,019 logic cells (buffers and ties aside)
  against the locked 96,000;
  drc 0 markers outside the stock rules (45,174 in them, not judged) on
  the default draw; mutants 29 of 30 and 19 of 20 (survivors 20 and 96),
  coverage 99.5% of lines and 97.4% of branches.

Own checks
----------

``make -k own-checks own-checks-broken``, the last step of ``make signoff``,
on the final database. The clock check on the extracted layout
(``023/clock_tree_*.txt``):

======  ==========  ==================  ================================
corner  clk skew    clk insertion       macros before the mean register
======  ==========  ==================  ================================
SS      52.6 ps     342.5 ps            27.2 ps
TT      46.2 ps     275.5 ps            16.3 ps
FF      47.9 ps     240.6 ps            11.4 ps
======  ==========  ==================  ================================

The latest register is pipeline.vector6[179], as in run 020 (342.0 ps). hclk
has 3.1 ps of skew and 116.5 ps of insertion at SS. Hold buffers are 6.3% of
cell area (739.9 of 11,799.8 um2) and SLVT 10.2% of cells (8,623 of 84,940);
the starting utilization is 53.0% at an aspect of 2.200, and the final
56.5%. 612 pins lie on their sides and layers. The macro clock report
(``023/clock_report_SS.txt`` and ``_FF.txt``) has no negative slack into or
out of a macro: the least is 46.1 ps of setup into the low pool macro at SS
and 7.1 ps of hold into the high one at FF.

The scan shift simulation moved a 776-bit pattern through all 16 chains of
the final netlist (759 or 760 flops on chains 0 to 14, 80 on chain 15), the
four-state run found no control output unknown after reset, the cells by
unit matched synthesis (72,274), the bump points matched the committed
file, and the hand-off package's match check passed with 0 failures, its
power summary taken from the sign-off run of the same database. ``make
risks`` wrote ``023/risks.txt``, whose figures the integration notes give.
Every broken variant failed as it should.

DRC on other windows
--------------------

Besides the whole run's default draw, ``--only drc --seed S`` ran on the
same final GDS with seeds 11 to 15, the five side by side on 2 cores each
(32 to 34 minutes each, ``023/drc_seeds.txt``):

=============  =======  ====================================
draw           result   markers in rules that stock blocks
                        break too, not judged
=============  =======  ====================================
default        pass     45,174 in 14 rules
seed 11        pass     46,400 in 15 rules
seed 12        pass     47,113 in 15 rules
seed 13        pass     45,787 in 14 rules
seed 14        pass     45,442 in 14 rules
seed 15        pass     46,751 in 14 rules
=============  =======  ====================================

No draw found a marker outside the stock rules. Each draw covers 96 of the
480 windows; the runs do not say which, so how many the six draws covered
together is not known.

Record and release runs
-----------------------

From the project's checkout, with the build folder of this run:

- ``signoff run signoff/thistle_dir.toml --record -j 4 -D build=build/clean``
  (``build/clean`` a link to this run's build folder) ran from 05:42:34 to
  06:27:33 beside the rest and ended **SIGNOFF PASS**, 28 checks passing
  and the lock check among them (``023/record.txt``). It wrote
  ``runs/signoff.csv``. The release bars refuse ``--record`` in the same
  run, so the record came first.
- ``signoff run signoff/thistle_dir.toml --release -j 4 -D build=build/clean``
  then ran from 06:27:33 to 07:08:35 and ended **SIGNOFF PASS**, 29 checks
  passing, the record check among them: its 17 items compare the run's
  figures with ``runs/signoff.csv`` (``023/release.txt``).

The lock check passes only in the project's checkout, beside the locked
limits it compares; in the clean clone it had nothing to compare (N/A).

What is still open
------------------

- Run 023 did not repeat runs 021 and 022 from placement on, although its
  inputs' hashes were theirs: one more mirrored cell in placement's first
  detailed placement. Placement in this flow is therefore not bit-exact from
  run to run on this machine, and a rebuild should be judged by its figures,
  not by its database's hash.
- In the ECO's route session the first try still stops with DRT-1231, and
  the second, which routes every signal net again, takes 82 minutes on 11
  threads. The cause of the stop on pins of untouched nets is not cured.
- The macros lead the mean register by 27.2 ps at SS, where the plan asked
  for 50 ps; the macro clock report has no negative slack at SS or FF.
- The cell count is 1.5 times the requirements' estimate; the specification
  now plans the measured count, below the locked 96,000.
