011 route-derate
================

Global routing of run 010's tree, with the platform's 25% derate on M2 to M7,
did not converge. After the first pass the router was still 16,470 tiles over,
all on the east-west layers:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              813333        293140           36.04%             6 /  0 / 3888
  M4              847385        273655           32.29%            10 /  0 / 9340
  M6              819244        167631           20.46%             7 /  0 / 2828
  M7              842517         28922            3.43%             0 /  3 / 120
  Total          5379561       1411454           26.24%            23 / 13 / 16470
  [INFO GRT-0102] Start extra iteration 29/50

We stopped it after 29 rounds and 20 minutes. The overflow lies almost all
between x = 180 and 220 um and y = 40 and 100 um, over the west pool macro and
the east end of the spine. The pool pair stands across the spine, and its
macros block M1 to M4, so M6 is the only east-west layer over them. Counting
the nets whose pins lie on both sides of the west pool macro and within its
height gave 1,074 on this placement and 908 on that of run 006. The 84 um
macro has about 650 M6 tracks.

With the derate lowered on the upper layers, which have few pins to reach
(M2 0.25, M3 and M4 0.15, M5 0.10, M6 and M7 none), the router cleared the
overflow in 10 rounds and 75 s, by taking nets round the pool pair through the
bands north and south of it:

::

  M6             1215126        188307           15.50%             0 /  0 /  0
  M7             1246406         51802            4.16%             0 /  0 /  0
  Total          6516470       1472257           22.59%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1013802 um

======================  ===============  ===============
figure                  derate 0.25      upper derate
======================  ===============  ===============
overflow, first pass    16,470           5,963
overflow, final         not converged    0
rounds                  29, stopped      10
wirelength              975,092 um       1,013,802 um
======================  ===============  ===============

These trials ran the global router alone, without pin access or repair, and
``flow/route.tcl`` now sets the lower derate. Whether the detailed router
copes with M6 used to its last track over the pool pair was not checked here.
The detour costs 4% of wirelength. A floorplan that leaves an east-west
channel through the pool pair, or turns the pair, would remove the cause.
