010 clock-tree
==============

This is the first clock tree (``flow/cts.tcl``) on the placement of run 002,
with the macro clock pins taken off ``clk`` before the tree and the clock wires
estimated as M5. We began with the tree builder's own result, at SS:

::

  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L ...
   200.48         network latency pipeline.node6[0]$_DFF_P_/CLK
           480.86 network latency regs.present_word[5].word[14]$_DFF_P_/CLK
   200.48  480.86 latency
           280.38 skew

The tree builder builds one tree above the 75 clock gates and the 589 ungated
registers, and one below each gate. It then pads the early branches with
chains of up to six delay buffers, chosen from its own delay estimates, and
the chains overshot by up to 150 ps (a gate with 32 registers ended 60 ps
after the gate with 787). Setting ``-balance_levels`` or
``-delay_buffer_derate 0`` gave the same tree. SLVT buffers lowered it to 296
to 421 ps. With the chains removed, the gates' own subtrees showed the rest:
72 ps for 32 registers, 130 ps for 265 and 182 ps for the 787 registers of the
count stage.

The script now splits every gate with more than 200 registers into clones by
position (23 gates became 51), builds the tree in SLVT, removes the delay
chains and balances each branch from the timer with delay cells at its start.
The macro pins then hang on their own branch, tuned 44 ps before the mean
register. After repair:

::

  cts: balance round 1, latest branch 357.9 ps at pipeline.commit_gate.gate_clone1, 587 delay cells
  cts: balance round 2, latest branch 369.4 ps at dir_array.bank\[2\].slot\[3\].gate.gate, 104 delay cells
  [INFO RSZ-0032] Inserted 8284 hold buffers.
  cts: slow max worst slack -9.1 ps, total -34.2 ps
  cts: fast min worst slack -0.5 ps, total -0.6 ps
  cts: clk registers 349.7 to 395.0 ps, mean 372.7 ps, spread 45.3 ps
  cts: clk macros 305.4 to 347.6 ps, mean 329.1 ps
  cts: 81627 cells, 11486.2 um2, hold buffers 603.9 um2 (5.3%), 10.8% SLVT

==========================  ==============  ==============
figure (placement RC, SS)   stock tree      this run
==========================  ==============  ==============
register latency            200 to 481 ps   350 to 395 ps
register spread             280 ps          45 ps
macro latency               not built       305 to 348 ps
setup WNS, SS               not repaired    -9.1 ps
hold WNS, FF                not repaired    -0.5 ps
hold buffers                not repaired    5.3% of cell area
==========================  ==============  ==============

The spread meets the 80 ps target, but the insertion delay is 45 ps over the
350 ps limit. The latest register sat behind two delay cells: the first round
counted a delay cell (BUFx2 in SLVT) as 15 ps, and in front of a gate or a leaf
buffer it added 20 to 35 ps. The stage took 10 minutes on 3 threads. Of the
hold buffers, 7,392 of 8,284 end on a scan input, between registers of
different branches. The clones also broke the slew limit on the enable and
scan enable nets (45 pins, 38 of them SE), which ``repair_design`` now mends
after the tree.
