016 leaf-split
==============

This run takes the placement of run 015 (RTL of 5cc80f3) through the tree and
global routing stages with one change in the tree stage, and stops at global
route to judge it there.

On run 015's globally routed database every branch of clk but one carried
delay cells. The balance pads each branch up to the latest branch without
them, and those branches were late because of their leaf buffers. The tree
builder clusters a gate's registers by the buffer's load alone, so one leaf
drove registers 51 to 65 um away, and the legalizer had left the leaves of
one register word across the pool pair from their registers, 55 ps in that
last stage. The latest register of run 015 was one of these, at 404.7 ps:

::

  clkbuf_2_0__f_regs.present_word\[6\].gate.gated_clk BUFx12  (211.7, 94.4) arr 345.9
  regs.present_word\[6\].word\[26\]$_DFF_P_           SDFHx1  (190.6, 86.3) arr 404.7

The tree stage now moves every leaf buffer to the centre of its registers,
and cuts a leaf in two along its longer side until no register of a part lies
more than 20 um from the part's centre, each part with its own buffer. It
split 78 leaves and added 105 buffers:

::

  cts: 78 leaf buffers split, 105 buffers added
  cts: routed balance round 1 to 386.4 ps, 68 delay cells added, 3 removed
  cts: clk registers 296.5 to 359.9 ps, mean 323.8 ps, spread 63.4 ps
  route: repaired slow max worst slack -0.3 ps, total -0.3 ps
  route: repaired fast min worst slack 5.0 ps, total 0.0 ps
  route: cells 11547.8 um2, hold buffers 548.0 um2 (4.7%)

The clock check on the globally routed database (SS, no derates, global-route
estimate):

::

  clock_tree: SS clk, 11398 flops, 283.7 to 352.6 ps, mean 314.5 ps
  clock_tree: SS clk, 18 macro pins, 282.4 to 320.1 ps, mean 304.1 ps, mean flop less mean macro 10.5 ps
  PASS clk skew at the flops 68.9 ps at SS (limit 80 ps)
  FAIL clk insertion delay 352.6 ps at SS, 18 macro pins included

Skew fell from 91.2 to 68.9 ps and the latest register from 404.7 to
352.6 ps, setup after repair from -21.4 to -0.3 ps and hold at FF from -10.4
to +5.0 ps. The latest register is now an ungated input register at the west
edge, behind six delay cells. Its branch was padded against the estimate of
the tree stage's incremental routes, which put the target at 386.4 ps, about
35 ps later than the routing stage's full global route finds it. The macro
pins end only 10.5 ps before the mean register, against the planned 50 ps.
This run was not routed in detail.
