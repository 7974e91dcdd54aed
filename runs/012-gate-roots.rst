012 gate-roots
==============

This tree was built on the placement of run 006, the committed RTL. Run 010
missed the insertion delay by 45 ps, so we looked at where the latest register
spends its time:

::

  65.1   65.1 ^ clk (in)
  44.1  109.2 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
  42.1  151.3 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_SL)
  59.6  210.9 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_SL)
  35.1  246.0 ^ clock_delay_444/Y (BUFx2_ASAP7_75t_SL)
  20.7  266.6 ^ clock_delay_677/Y (BUFx2_ASAP7_75t_SL)
  38.6  305.0 ^ pipeline.count_gate.gate_clone1/GCLK (ICGx1_ASAP7_75t_L)
  41.9  346.9 ^ clkbuf_0_pipeline.count_clk_clone1/Y (BUFx12_ASAP7_75t_SL)
  36.4  383.3 ^ clkbuf_4_13_0_pipeline.count_clk_clone1/Y (BUFx12_ASAP7_75t_SL)
  11.7  395.0 ^ pipeline.vector6[214]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Each gate drives a single root buffer of its own subtree, which costs a stage
of about 40 ps. Upsizing the tree's heavily loaded buffers gained 1 ps, and
moving the root buffer to the clock pin lost 6 ps, so neither was kept. The
script now removes each gate's root buffer and upsizes the gate to ICGx4 in
SLVT, which drives the leaf buffers itself (45 ps for the pair of stages that
took 80). The balance then takes the latest register as its target and pads
each branch only up to it, so the padding adds nothing to the insertion delay,
and it measures again after legalization.

Three faults of the balance showed on the way. ``remove_buffers`` silently
skipped every name with brackets (the pending entries, the registers and the
directory slots), so those gates kept their root buffers. It also stopped with
EST-0104 once the balance had edited the database, so buffers are now removed
through odb. And one trunk buffer of the register tree drives registers as
well as leaf buffers, so the delay cells for its registers also delayed the
leaf buffers below, which pushed their 14 registers 32 ps past the target.
Those registers now get a buffer of their own before the balance.

::

  cts: 127 delay and gate root buffers removed, 104 gates upsized
  cts: registers of 1 trunk buffers given their own buffer
  cts: balance round 1 to 342.1 ps, 276 delay cells added, 0 removed
  cts: balance round 3 to 342.1 ps, 3 delay cells added, 0 removed
  cts: macro branch round 1, 35.5 ps early of target, 2 delay cells
  cts: slow max worst slack 0.7 ps, total 0.0 ps
  cts: fast min worst slack 7.8 ps, total 0.0 ps
  cts: clk registers 304.0 to 343.6 ps, mean 327.2 ps, spread 39.6 ps
  cts: clk macros 255.9 to 297.8 ps, mean 279.4 ps
  cts: 79586 cells, 11347.5 um2, hold buffers 449.6 um2 (4.0%), 10.3% SLVT

=============================  ===============  ===============
figure (placement RC, SS)      run 010          run 012
=============================  ===============  ===============
register latency               350 to 395 ps    304 to 344 ps
register spread                45 ps            40 ps
macro latency                  305 to 348 ps    256 to 298 ps
macros before register mean    44 ps            48 ps
setup WNS, SS                  -9.1 ps          +0.7 ps
hold WNS, FF                   -0.5 ps          +7.8 ps
hold buffers                   8,284, 5.3%      6,168, 4.0%
cells                          81,627           79,586
SLVT                           10.8%            10.3%
=============================  ===============  ===============

Both targets of the tree are met on the placement estimate, with 6 ps left on
the insertion delay. The stage took 10 minutes on 2 threads. Of run 010's hold
buffers, 7,392 of 8,284 end on a scan input: the chains are stitched by
position across branches that differ by up to 40 ps. Stitching each chain
within a clock branch would save most of them. The clock port itself costs 55
to 65 ps, since the driving cell of the constraints (BUFx4) sees 29 fF up to
the two root buffers. The tree is still estimated with M5 wires, so the
figures must be taken again on the routed layout.
