015 frozen-rtl
==============

This run takes the frozen RTL of 5cc80f3 (the multicast index reset) through
synthesis, floorplan, placement, the tree and global routing, with the
scripts of run 014, in ``build/flow2``. Its detailed routing was stopped
twice and never finished.

::

      72274 2.33E+04 cells
  floorplan: core 318.384 x 144.720 um, 46076.5 um2, 536 rows
  worst slack max 19.3
  place: 72005 cells, 7.9% SLVT
  cts: balance round 3 to 336.0 ps, 21 delay cells added, 0 removed
  cts: routed balance round 2 to 379.9 ps, 29 delay cells added, 0 removed
  cts: clk registers 308.7 to 363.5 ps, mean 346.5 ps, spread 54.8 ps
  cts: 81690 cells, 11514.4 um2, hold buffers 534.7 um2 (4.6%), 9.9% SLVT
  route: global slow max worst slack -168.1 ps, total -23391.6 ps
  route: repaired slow max worst slack -21.4 ps, total -191.5 ps
  route: repaired fast min worst slack -10.4 ps, total -60.7 ps
  route: cells 11552.2 um2, hold buffers 561.8 um2 (4.9%)

Global routing ended with no overflow. The clock check on the globally routed
database, at SS without derates and on the global-route estimate, fails both
targets:

::

  clock_tree: SS clk, 11398 flops, 313.4 to 404.7 ps, mean 350.4 ps
  clock_tree: SS clk, 18 macro pins, 286.3 to 309.7 ps, mean 294.5 ps
  FAIL clk skew at the flops 91.2 ps at SS (limit 80 ps)
  FAIL clk insertion delay 404.7 ps at SS, 18 macro pins included

Run 014 showed that this estimate moves by up to 30 ps a net between two
global routes of the same tree, so the extracted layout has to confirm the
miss. Detailed routing on 11 threads took 22 minutes for its first round
(47,537 violations), 20 for the second (11,616) and 24 for the third (9,784),
and was at 5 to 27 violations after about 59 rounds when the work stopped.
Extraction, the GDS, the own checks on the final database and the whole
sign-off run have not run on this database.

Routed again from the same global route on 11 threads, the router repeated the
first run's counts exactly (47,537, 11,616, 9,784, 633, 142 and 94
violations after rounds 0 to 5). The first run's log puts rounds 6 to 58 at
about 3 hours for the last 94, so this second run was stopped after round 5
in favour of the tree of run 017.
