004 scan-held-placement
=======================

Timing-driven global placement weights the nets by their slack, scaled between
the worst net and the cut-off. In run 002 it reported a worst slack of exactly
one period, far below the -72 ps that the placed design showed:

::

  [INFO GPL-0106] Timing-driven: worst slack -1.111e-09

On the floorplan netlist, the worst path is the unbuffered scan enable (11,533
pins, -9,058 ps against its 10 ns bound), so we held ``scan_en`` and
``test_mode`` at 0 during global placement and freed them again before the
chains were stitched. Otherwise this run equals run 003.

The guess was wrong. Global placement still reported -1.111e-09, and setup
repair started from -517 ps on 1,094 endpoints. It met the margin with 555
resizes and ended at +14.2 ps with 9.0% SLVT, no better than run 003 for twice
the changes. The scan controls stay free in global placement.

==================  ==========  ==========
figure              run 003     run 004
==================  ==========  ==========
WNS at SS           +13.1 ps    +14.2 ps
repair start        -215.5 ps   -517.5 ps
resized cells       289         555
hold (ideal clock)  +9.2 ps     +8.2 ps
cells               71,659      71,698
SLVT                8.8%        9.0%
overflowed tiles    0.26%       0.29%
==================  ==========  ==========

The source of the -1,111 ps figure is still unknown. No report_checks path
shows it, and the resizer prints the same -1111.0 in its StTNS column in every
run, so it looks like a figure of the tool and not of the design.
