013 global-route
================

This is global routing (``flow/route.tcl``, step ``global``) of run 012's
tree, with the derates of run 011. The router needed 11 extra rounds and ended
with no overflow, but the routed estimate put 320 ps back on the worst path:

::

  [INFO GRT-0018] Total wirelength: 1007647 um
  route: global slow max worst slack -320.0 ps, total -60827.2 ps
  route: global fast min worst slack -20.8 ps, total -839.5 ps
  [INFO RSZ-0034] Found 24 slew violations.
  [INFO RSZ-0038] Inserted 47 buffers in 24 nets.

On run 010's netlist the same jump came from long nets: the worst path there
lost 277 ps on one net of 58 loads and 64 fF. Electrical repair buffered 24
such nets, setup repair then reached
+0.6 ps and hold repair ended at +5.0 ps with 304 buffers. After the moved
cells were routed again:

::

  route: repaired slow max worst slack -0.5 ps, total -1.4 ps
  route: repaired slow min worst slack 8.8 ps, total 0.0 ps
  route: repaired fast min worst slack -4.2 ps, total -4.2 ps
  route: clk registers 305.7 to 381.4 ps at SS, macros 262.2 to 300.7 ps
  route: cells 11384.1 um2, hold buffers 471.8 um2 (4.1%)

The clock did not hold its balance. On the routed estimate the registers of
``clk`` end at 306 to 381 ps, against 304 to 344 ps on the M5 estimate that
the tree was balanced with, and 1% of them are over 355 ps. The latest sit
behind delay cells whose last one drives a long wire to its gate, or behind
leaf nets of up to 19 fF.

We tried to trim the tree after the first routing: where a register ended
after 340 ps, the delay cells nearest above it were removed, and the changed
nets were routed again. That made it worse. The trim also pulled in the early
registers of the same branches, and hold repair stalled at one scan input:

::

  route: clock trim round 1, 108 branches, 116 delay cells removed
  route: repaired slow max worst slack -25.8 ps, total -411.2 ps
  route: repaired fast min worst slack -25.3 ps, total -66.4 ps
  route: clk registers 262.0 to 358.8 ps at SS, macros 278.9 to 306.5 ps

The trim is not in the script. The tree should rather be balanced on a routed
estimate of its own nets, in the tree stage.

===========================  ==============  ==============
figure (routed estimate)     tree as built   with trim
===========================  ==============  ==============
overflow                     0               0
setup WNS, SS                -0.5 ps         -25.8 ps
setup TNS, SS                -1.4 ps         -411.2 ps
hold WNS, SS                 +8.8 ps         -11.0 ps
hold WNS, FF                 -4.2 ps         -25.3 ps
register latency, SS         306 to 381 ps   262 to 359 ps
macro latency, SS            262 to 301 ps   279 to 307 ps
hold buffers                 4.1%            4.6%
===========================  ==============  ==============

The first run took 42 minutes on 2 threads and the second 27 minutes on 4,
of which the router itself took 3 and pin access and repair most of the rest.
The first run wrote no
database, since the script was edited while it ran (OpenROAD reads its script
as it goes, and stopped on a broken line at the end), so its figures are
taken from its log. The second run's database is the one kept. Neither went
on to detailed routing: the clock misses its insertion delay by 31 ps on the
routed estimate, and that is to be fixed first.
