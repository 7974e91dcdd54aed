017 pin-layer-derate
====================

This run repeats run 016 with more global-route derate on M2 and M3, and takes
it to a GDS with the scripts of 0749f9d, in ``build/flow2``, then through the
whole sign-off run and the own checks.

Detailed routing of run 015 spent 3 hours on 11 threads, about 60 rounds. Its
first round left 47,537 violations, of which about 28,000 were end-of-line,
spacing and short violations on M2 and 11,000 on M3, the two layers that
carry the cells' pin access:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4
  EOL                  0   2979      0    873      0    312
  Metal Spacing      190   1108      0   3269      0    809
  Recheck             17   4399      0   3006      0    883
  Short                0   4162    184   1215     36    973
  eolKeepOut           0  15300      0   2781      0   1570

The adjustments go from 0.25 to 0.45 on M2 and from 0.15 to 0.30 on M3, in
the file that the tree and routing stages share. The stage hashes of the tree
and routing stages did not include that file, so a change to it would not
have redone them; they do now. Global routing still ends with no overflow,
with M2 and M3 at 40% of their derated capacity:

::

  M2              588042        234497           39.88%             0 /  0 /  0
  M3             1011664        410877           40.61%             0 /  0 /  0
  Total          6119617       1472253           24.06%             0 /  0 /  0

  cts: routed balance round 1 to 348.2 ps, 19 delay cells added, 1 removed
  cts: 80568 cells, 11449.2 um2, hold buffers 460.1 um2 (4.0%), 10.0% SLVT
  route: repaired slow max worst slack -14.4 ps, total -23.9 ps
  route: repaired fast min worst slack -0.3 ps, total -0.4 ps
  route: cells 11466.2 um2, hold buffers 468.8 um2 (4.1%)

The clock check (SS, no derates, global-route estimate) passes at SS:

::

  clock_tree: SS clk, 11398 flops, 291.6 to 346.3 ps, mean 322.2 ps
  clock_tree: SS clk, 18 macro pins, 227.2 to 272.4 ps, mean 255.9 ps, mean flop less mean macro 66.3 ps
  PASS clk skew at the flops 54.7 ps at SS (limit 80 ps)
  PASS clk insertion delay 346.3 ps at SS, 18 macro pins included
  PASS hclk skew at the flops 6.3 ps at SS (limit 80 ps)
  PASS hclk insertion delay 148.3 ps at SS, 0 macro pins included

The tree stage's incremental routes now estimate the target at 348.2 ps, not
386.4, so it adds 21 delay cells instead of 80, and hold buffers fall to 4.1%.
The five setup misses, the worst -14.4 ps, run from pipeline.vector_source5 to
pipeline.vector6, launched at 337.8 ps and captured at 287.2 ps (with
derates): the clock skew, not the logic, takes the slack. The other corners of the
clock check were not run on the global route.

Detailed routing
----------------

On 11 threads, with the rounds capped at 8, the router took 1 hour 48 minutes:
38,066 violations after round 0 (47,537 in run 015), 7,908 after round 1 and
6,458 after round 2, then 35 after round 8. All 35 are on M6, 26 spacing and
9 shorts between signal wires and the M6 power straps near x 197, 203 and
208 um, over the pool pair where about 1,000 nets cross on M6
(``017/route_drc_head.rpt``).

Final database
--------------

Fill, extraction and the stream took 10 minutes. On the extracted layout at SS
and FF with the flow's derates:

::

  final: slow max worst slack -52.4 ps, total -3675.2 ps
  final: slow min worst slack 6.9 ps, total 0.0 ps
  final: fast min worst slack -9.8 ps, total -37.1 ps
  final: clk registers 297.0 to 349.3 ps at SS, macros 236.9 to 269.6 ps

Setup lost 38 ps from the global-route estimate. The worst path
(``017/final_setup_worst.rpt``) runs from pipeline.state7 to pipeline.vector6,
launched at 330.9 ps and captured at 277.3 ps, and its last stage is an
OAI21x1 driving 20 fF at 212 ps of slew. No repair on the extracted layout has
run.

Own checks
----------

``make own-checks own-checks-broken`` passed on the final database, and each
check failed on its damaged copy. The clock check on the extracted layout
(``017/clock_tree_SS.txt`` and ``_FF.txt``):

======  ==============  ====================  ================================
corner  clk skew        clk insertion         macros before the mean register
======  ==============  ====================  ================================
SS      49.8 ps         332.6 ps              69.3 ps
TT      47.9 ps         271.0 ps              50.5 ps
FF      47.6 ps         238.9 ps              41.1 ps
======  ==============  ====================  ================================

hclk has 6.1 ps of skew and 120.0 ps of insertion at SS. The macro clock
report (``017/clock_report.txt``) has no negative slack into or out of any
macro at SS or FF; the least is 19.4 ps of setup into the pool pair at SS and
9.7 ps of hold into a directory macro at FF. Hold buffers are 4.1% of cell
area, SLVT 10.0% of cells, cell density 39.1% of the rows, and the starting
utilization 53.0%. The scan shift simulation carried a 776-bit pattern
through all 16 chains (759 or 760 flops on chains 0 to 14, 80 on chain 15),
no control output was unknown after reset in the four-state run, and the
hand-off package passed its match check.

Whole sign-off run
------------------

``signoff run signoff/thistle_dir.toml -D build=build/flow2 --record`` took
28 minutes on 11 cores (``017/signoff.txt``). It failed with 21 checks passing
and grid, routing, ir, drc, lvs, slack and electrical failing:

- slack: setup -52.4 ps at SS in func (175 endpoints); hold -11.4 ps at FF and
  -3.8 ps at TT in both modes, from scan_in[12] to a pending mask flop's SI.
- electrical: 109 pins over the 320 ps slew limit at SS, worst 389 ps.
- routing, lvs shorts and drc M6.AUX.3: the router's 35 M6 violations.
- grid, lvs opens and ir: the VSS rail of row 0, on the die's south edge, is
  cut off from the grid (1,012 pins), so VSS is not in one piece and its drop
  was not measured.
- drc: 342 M6.W.2 and 45 V7.M7.EN.1 markers at x 262 to 278 um, y 67 to
  70 um, in the power grid; the deck ran on 96 of the die's 480 windows.

Power on the workload is 127.3 mW. Each miss is a row of signoff/pending.
Run again with those rows (28 minutes, 12 cores), the verdict is SIGNOFF
OPEN: 22 checks pass, record among them against ``signoff.csv``, and grid,
routing, ir, drc, lvs, slack and electrical are open (``017/signoff_open.txt``).
The layout picture (``routed.png``) is made by ``make picture``.
