005 setup-repair
================

This run repeats the repair of run 003 from the same stitched placement, without
the fanout limit. Electrical repair then fixes slew and capacitance only, and
setup repair starts from the placement's own timing:

::

  [INFO RSZ-0094] Found 104 endpoints with setup violations.
        0* | ... |   -64.396 |  -1243.5 |   -722.6 |  104 | pipeline.node7\[5\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 82 instances: 25 up, 0 up match, 0 down, 57 VT
  worst slack max 19.1
  place: 70925 cells, 8.8% SLVT

The 104 endpoints are those under the 20 ps margin. Repair sized 25 cells up,
moved 57 to SLVT and swapped 2 pins, and detailed placement then cost 1 ps. The
repair, detailed placement and reports took 69 s on 4 threads.

The worst path is still the pending lookup into commit, now at +19.1 ps. The
node fan-out and decode take 280 ps, the mask read and the OR over the entries
330 ps, and the retry decision and the commit mux 310 ps. The mask result still
crosses 100 um west to the retry logic and 73 um back east to the commit
register.

==================  ==========  ==========  ==========
figure              run 002     run 003     run 005
==================  ==========  ==========  ==========
WNS at SS           -72.1 ps    +13.1 ps    +19.1 ps
TNS at SS           -1.15 ns    0           0
hold (ideal clock)  +10.5 ps    +9.2 ps     +10.4 ps
cells               70,888      71,659      70,925
area                24,666 um2  24,728 um2  24,674 um2
SLVT                8.8%        8.8%        8.8%
==================  ==========  ==========  ==========

This run used the netlist of run 002, which predates the kind gate on the mask
match, so its figures are for the flow and not for the committed RTL.
