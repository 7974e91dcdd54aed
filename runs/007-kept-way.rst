007 kept-way
============

The RTL of 67b6abc adds a kept-way mask to the select stage, so that a way in
which a younger request found its line, behind an older request's victim
choice, stays out of victim and allocation choice for the five-cycle window.
Synthesis grew from 71,425 to 72,764 cells and the core to
318.384 x 144.720 um at the same 53% starting utilization:

::

  floorplan: cells 10449.2 um2, macros 14044.8 um2
  floorplan: core 318.384 x 144.720 um, 46076.5 um2, 536 rows

The extra term sits on the select path into the update stage, and setup
repair started 7 ps higher than in run 006 but had more endpoints to move:

::

  [INFO RSZ-0094] Found 102 endpoints with setup violations.
       0* | ... | -101.675 |  -1535.9 |  -1201.6 |  102 | pipeline.node7\[2\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 973 instances: 288 up, 0 up match, 0 down, 685 VT
  worst slack max 20.1
  place: 72394 cells, 8.6% SLVT

==================  ==========  ==========
figure              run 006     run 007
==================  ==========  ==========
WNS at SS           +16.4 ps    +20.1 ps
TNS at SS           0           0
hold (ideal clock)  +10.4 ps    +10.3 ps
cells               71,371      72,394
SLVT                8.4%        8.6%
==================  ==========  ==========

Congestion was not read in this run, and the layout picture is still that of
run 006; it was not drawn again.
