003 fanout-limit
================

This run added setup repair at placement and a fanout limit, on the netlist of
run 002. After electrical repair, ``repair_timing -setup -setup_margin 20`` runs
with LVT and SLVT allowed, and the SDFH scan flops may now change drive and Vt
(they were all dont-use before, which left an SDFHx1 driving every register
output). Electrical repair also had a fanout limit of 32, since 543 nets had
more pins than that.

The limit did harm. Electrical repair built trees on every net over 32 pins
without regard to slack, and setup repair then started from a far worse point
than the placement itself:

::

  [INFO RSZ-0035] Found 544 fanout violations.
  [INFO RSZ-0038] Inserted 771 buffers in 562 nets.
  [INFO RSZ-0094] Found 945 endpoints with setup violations.
        0* | ... |  -215.514 |  -3476.7 |  -80421.1 |  945 | dir_array.bypass_word\[29\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 289 instances: 104 up, 0 up match, 0 down, 185 VT
  worst slack max 13.1

Repair still met the margin, and detailed placement took 7 ps of it. One net
built by repair still drives 46 pins against the limit of 32. We dropped the
limit (run 005) and kept setup repair and the SDFH sizing.

==================  ==========  ==========
figure              run 002     run 003
==================  ==========  ==========
WNS at SS           -72.1 ps    +13.1 ps
TNS at SS           -1.15 ns    0
hold (ideal clock)  +10.5 ps    +9.2 ps
cells               70,888      71,659
area                24,666 um2  24,728 um2
SLVT                8.8%        8.8%
==================  ==========  ==========
