018 grid-stacks
===============

This run takes the frozen RTL through the whole flow again, in
``build/flow3``, with the changes that run 017's sign-off asked for: the power
grid's via stacks and south rail, the layer capacitance of the global-route
estimate, and the timing ECO on the routed block.

Grid
----

Where an M5 strap crossed a 1.6 um M8 strap of its net, pdngen filled the
crossing with 20 cuts a layer. The stack's M6 pads were 1.54 um tall, over the
deck's 0.64 um limit for M6 across its direction (M6.W.2), and the last V7 cuts
sat flush with the ends of their M7 pad (V7.M7.EN.1), since the M8_M7 rule
gives M7 no enclosure. Six rows of cuts make pads 0.44 um tall, and the V6
array's M7 pad then encloses the V7 cuts by 11 nm at each end:

::

  before  via6_7_120_1600_20_1_78_78  M6 -27 -757 27 757    V7 cut at 764..796 in M7 -796..796
  after   via6_7_120_1600_6_1_78_78   M6 -27 -211 27 211    V7 cut at 179..211 in M7 -222..222

The vias onto the VSS rail of row 0 were removed by pdngen (PDN-0195), since
the rail lies on the die's south edge, half below the core. The same rail on
the north edge keeps its vias, so the grid script now copies them onto the
south rail segments under them:

::

  floorplan: 126 vias and pads copied onto 6 south VSS rail segments

The smaller pads raise M6's capacity at global route from 1,219,611 to
1,246,987 (2.2%), nearly all of it where the stacks stand over the macros.

Pool pair at global route
-------------------------

About 1,000 nets cross the western pool macro on M6. Counted from the global
routes of run 017 and of this run (nets with a guide over each macro, by
layer):

==========================  ======  ======  ======  ======
macro, run                  M4      M5      M6      M7
==========================  ======  ======  ======  ======
pool.high_half, run 017     455     728     978     500
pool.high_half, run 018     374     652     1,092   328
pool.low_half, run 017      308     157     261     13
pool.low_half, run 018      292     167     272     11
==========================  ======  ======  ======  ======

The western macro stands across the spine, 84 um tall, and M6 is the only
east-west layer over it, with about 1,310 tracks. The old stacks took about
30% of them, so run 017's 978 nets were more than the free tracks. With the
small pads, 1,092 nets take about 92% of the 1,190 tracks left.

A derate of 15% of M6 over the pool pair (set_global_routing_region_adjustment)
was tried first. The tree stage's global route could not place the nets
elsewhere and was still in its overflow iterations after 85 minutes, so that
run was stopped. On run 017's tree with the new grid, the same route took 57 s
and ended with no overflow without the derate, and with it was still
iterating after ten extra rounds. The 30 um corridors north and south of the
pair cannot take the excess, so the derate was dropped and the pads alone give
M6 its room.

Layer capacitance
-----------------

Run 017 read 38 ps worse in setup at SS on the extracted layout than on its
global-route estimate. The difference is in the long signal nets, whose
extracted capacitance was 6 to 9% higher, mostly coupling on M3, M5 and M7.
The clock was not the cause: extraction moved every clock sink about 10 ps
earlier, with 3.7 ps of spread. A per-layer capacitance fitted to run 017's
routed wires replaces the platform's at global route (resistance unchanged):

=====  =======  =======  =======  =======  =======  =======
       M2       M3       M4       M5       M6       M7
=====  =======  =======  =======  =======  =======  =======
ratio  0.97     1.16     1.04     1.12     1.03     1.37
fF/um  0.1784   0.1785   0.1968   0.1929   0.1812   0.2008
=====  =======  =======  =======  =======  =======  =======

On run 017's own routes this estimate read -44.1 ps against the extracted
-52.4 ps, where the platform's values read -14.4 ps, and it caught 99% of the
extracted failing endpoints within a 15 ps margin. The tree stage keeps the
platform's values, which read the clock within 10 ps of extraction.

Placement, tree and global route
--------------------------------

::

  place: worst slack max 21.4, tns 0.0, 72140 cells, 7.8% SLVT
  cts: routed balance round 1 to 387.4 ps, 214 delay cells added, 1 removed
  cts: clk registers 307.9 to 366.1 ps, mean 335.7 ps, spread 58.3 ps
  cts: clk macros 289.8 to 332.0 ps, mean 313.6 ps
  cts: 82166 cells, 11572.0 um2, hold buffers 554.3 um2 (4.8%), 10.0% SLVT
  route: global slow max worst slack -255.5 ps, total -51553.4 ps
  route: repaired slow max worst slack 12.8 ps, total 0.0 ps
  route: repaired fast min worst slack 8.3 ps, total 0.0 ps
  route: cells 11741.2 um2, hold buffers 688.1 um2 (5.9%)
  M6             1246987        214702           17.22%             0 /  0 /  0
  Total          6150111       1466779           23.85%             0 /  0 /  0

The tree's routed balance aimed at 387.4 ps where run 017's aimed at 348.2 ps,
from the same scripts and placement flow: its estimate of the clock routes
moves by tens of picoseconds between runs, as run 014 found. The clock check
on the global-route estimate at SS (platform values) gives 49.5 ps of skew and
361.5 ps of insertion, over the 350 ps limit, and the macros 26.7 ps before
the mean register. Run 017 read 13.7 ps less insertion once extracted than on
this estimate.

The estimate before repair is far worse than run 017's, because it has the
fitted capacitance and the slews before repair_design. Setup repair with its
15 ps margin took 516 failing endpoints to none. Hold repair with a 12 ps
margin took 1,642 endpoints to none and stayed for several hundred rounds on a
scan input (pipeline.old_vector5[209] SI) before it did; hold buffers rose from
4.8% to 5.9% of cell area.

Detailed routing
----------------

On 11 threads the router took 1 hour 35 minutes and ended with no violation
in round 7, inside the cap of 8 rounds:

=====  ==========  ==========
round  run 017     run 018
=====  ==========  ==========
0      38,066      37,795
1      7,908       7,307
2      6,458       6,439
3      344         184
4      103         4
5      75          2
6      72          2
7      72          0
8      35          (not run)
=====  ==========  ==========

Round 0 still leaves most of its violations on M2 and M3 pin access (12,354
end-of-line keep-outs on M2), but M6 now has 178 spacing and 70 short
violations in round 0, and none survive. Run 017's last 35 were all on M6
against the 1.54 um pads over the western pool macro.

Timing ECO
----------

The ECO stage (``flow/eco.tcl``) extracted the routed layout and repaired it:

::

  eco: routed slow max worst slack -21.6 ps, total -648.5 ps
  eco: routed fast min worst slack -4.7 ps, total -8.9 ps
  eco: routed 124 pins over the slew limit at SS
  eco: repaired slow max worst slack 5.1 ps, total 0.0 ps
  eco: repaired typical min worst slack 8.9 ps, total 0.0 ps
  eco: repaired fast min worst slack 5.0 ps, total 0.0 ps
  eco: repaired 0 pins over the slew limit at SS
  eco: 92 new, 15 resized and 1 removed cells
  eco: 224 nets routed again

The repaired figures are the repair's own view, with the 224 changed nets on
their global-route estimate. Its route step, a session of its own on the saved
database, did not keep the routed nets: track assignment took every net's
guides again, and round 0 was at 1,587,865 violations and 38 GB at 40% when it
was stopped. The guides of all 82,411 nets are in the saved database, and the
router appears to route every net that has guides beside the wires that it
already has. So the final stage reads the routed database without the ECO, and
the repair stays unrouted.

Final database
--------------

Fill, extraction and the stream took 6 minutes:

::

  final: slow max worst slack -21.6 ps, total -648.5 ps
  final: slow min worst slack 5.4 ps, total 0.0 ps
  final: fast min worst slack -4.7 ps, total -8.9 ps
  final: clk registers 314.6 to 371.0 ps at SS, macros 286.1 to 313.1 ps

Setup lost 34 ps from the global-route estimate with the fitted capacitance
(+12.8 ps), against 38 ps with the platform's values in run 017, so the fit
did not close the gap on a new layout. What it did was to make global route
repair 516 endpoints that run 017 left alone, and the extracted miss fell
from -52.4 ps to -21.6 ps, and from 175 to 77 endpoints. The worst path
(``018/final_setup_worst.rpt``) again runs from pipeline.vector_source5 to
pipeline.vector6, launched at 344.6 ps and captured at 318.5 ps, with 25
stages of logic.

Own checks
----------

``make -k own-checks own-checks-broken`` on the final database: every check
passed but the clock insertion at SS, and each check failed on its damaged
copy. The clock check on the extracted layout (``018/clock_tree_*.txt``):

======  ==============  ====================  ================================
corner  clk skew        clk insertion         macros before the mean register
======  ==============  ====================  ================================
SS      53.7 ps         353.3 ps, **over**    36.3 ps
TT      48.1 ps         286.2 ps              25.3 ps
FF      49.7 ps         251.1 ps              20.2 ps
======  ==============  ====================  ================================

Insertion is 3.3 ps over the 350 ps limit at SS, at pipeline.vector6[179].
The tree's target came from its routed balance, 39 ps later than run 017's.
hclk has 3.2 ps of skew and 117.1 ps of insertion at SS. The macro clock
report has no negative slack at SS or FF. Hold buffers are 5.9% of cell area,
SLVT 10.1% of cells (8,541 of 84,206), cell density 40.0% of the rows, and the
east region's placement density 52.8% (``density.png``). The scan shift and
four-state runs and the hand-off match check passed.

The clock check reads one driver without parasitics: the input port
htrans[0], which the design does not read, so its net has no wire and the
SPEF has nothing for it.

Whole sign-off run
------------------

``signoff run signoff/thistle_dir.toml -D build=build/flow3 --record`` took
30 minutes on 9 cores (``018/signoff.txt``). grid, routing, ir, drc and lvs
now pass on every item, and their pending rows were reported as stale:

- grid: VSS connected, 0 pins and shapes cut off.
- routing: 0 violations, 0 shorts, 0 opens of 85,660 signal nets.
- lvs: no shorts and no opens.
- drc: no marker outside the stock rules, on 96 of the die's 480 windows.
- ir: VDD 1.67% (11.7 mV, at directory macro bank 1 way 0, 67.3, 122.7 um),
  VSS 1.65% (11.5 mV at 167.3, 1.1 um), against 2%.

Failing were slack and electrical:

- setup -21.6 ps at SS, 77 endpoints, 0.649 ns in all;
- hold -3.1 ps at SS, -6.8 ps at TT and -11.9 ps at FF in both modes, from
  scan_in[11] to a pending mask flop's SI;
- 124 pins over the 320 ps slew limit at SS, 65 at TT and 112 at FF, worst
  378 ps at pending.entry[5].slot.fields_gate ENA.

Power on the workload is 127.7 mW. The pending list now holds only these,
with the cell count and the clock insertion, and the run was repeated with it
(``018/signoff_open.txt``, notes left out): SIGNOFF OPEN, 27 checks passing,
record among them against ``signoff.csv``, and slack and electrical open.

DRC on other windows was started with seeds 11 to 14 (``--only drc --seed``,
one core each) and had not finished when work stopped, so only the default
draw of 96 windows has been checked. A metal-free swap of threshold voltage
for setup on the final database was started as an experiment outside the flow
and had not finished either.
