014 routed-balance
==================

This run took the placement of run 007 (RTL of 67b6abc) through the tree and
global routing stages as they stand in 5cc80f3, and started detailed routing.
The tree stage now balances the branches a second time on a global route of
the whole block, because run 013 had shown the registers ending 37 ps later
once routed than on the M5 estimate that the tree was balanced with.

The first attempt put the root buffer of the register tree at the centre of
the registers, 130 um from the clock pin, and on the routed estimate the
latest branch without delay cells ended at 416 ps:

::

  cts: balance round 3 to 361.6 ps, 21 delay cells added, 0 removed
  cts: routed balance round 1 to 416.5 ps, 254 delay cells added, 11 removed

The path to the latest register showed 63 ps from the clock port to the root
buffer's input, all of it the port's BUFx4 driving that wire. A BUFx16f at the
pin now drives it. Repair on the global-route estimate then stopped with
EST-0104 after the incremental routes, so the tree stage repairs on the
placement estimate and leaves the routed repair to the routing stage. With
the pin buffer:

::

  cts: balance round 3 to 364.5 ps, 8 delay cells added, 0 removed
  cts: routed balance round 2 to 371.6 ps, 0 delay cells added, 17 removed
  route: global slow max worst slack -364.0 ps, total -87898.6 ps
  route: repaired slow max worst slack -28.0 ps, total -967.6 ps
  route: repaired fast min worst slack -1.9 ps, total -6.1 ps
  route: clk registers 367.5 to 475.4 ps at SS, macros 285.5 to 335.4 ps
  route: cells 11745.1 um2, hold buffers 679.3 um2 (5.8%)

The routing stage's own global route gave the same tree a very different
clock. The latest register, behind two delay cells and a gate clone, arrived
at 429 ps on a fresh global route of the tree stage's database, and at 475
ps after the routing stage's repair and incremental routes. Its wires moved
by up to 30 ps a net between the two routes (63 to 97 ps from the pin buffer
to the root). The global-route estimate of the clock is therefore not stable
enough to balance the tree to 20 ps, and the extracted layout has to decide.

Detailed routing was started on 11 of 15 cores next to other work. Its first
round took 29 minutes and left 46,216 violations, most of them end-of-line
keep-outs on M2 (14,766):

::

  [INFO DRT-0199]   Number of violations = 46216.
  eolKeepOut           0      0  14766      0   2608      0   1522 ...

We stopped it in its second round, since the four-state simulation had found
an RTL fault by then (run 015 carries the fix), so this database would not
have been signed off. The stage's log of the global route was lost when the
stage was started again by mistake; the figures above were read from it
before that.

=========================  ===========  ===============  ===============
figure                     run 013      014, tree stage  014, routed
=========================  ===========  ===============  ===============
tree target, M5 estimate   342.1 ps     364.5 ps
routed target                           371.6 ps
registers (global route)   306-381 ps                    368-475 ps
setup WNS, SS              -0.5 ps      0.0 ps           -28.0 ps
setup TNS, SS              -1.4 ps      0                -967.6 ps
hold WNS, FF               -4.2 ps      +4.0 ps          -1.9 ps
hold buffers               4.1%         5.2%             5.8%
overflow                   0                             0
=========================  ===========  ===============  ===============

Arrivals are at SS with the 5% late derate in. The tree stage's figures are on
the placement estimate.
