017 pin-layer-derate
====================

This run repeats run 016 with more global-route derate on M2 and M3, and stops
at global route.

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
derates): the clock skew, not the logic, takes the slack. Whether the derates
shorten detailed routing is known only once this database is routed, which
has not been done; the other corners and FF hold of the clock check were not
run on it.
