020 clock-root
==============

This run takes run 018's routed database through the ECO stage again, in
``build/flow3``, with three changes (6de33f1): the clock's root wire is
lifted from M5 to M6 and M7, the FF session repairs hold to 12 ps instead of
8 ps, and a route session that the router stops with DRT-1231 is started
again in a fresh session. Synthesis to detailed routing are run 018's
databases; ``make eco`` found every stage up to ``route`` unchanged.

Why the clock was late
----------------------

Run 019's latest register, pipeline.vector6[179] at 353.9 ps at SS, lies
behind the clone of pipeline.count_gate, but the time is lost at the root.
On run 019's extracted layout at SS, without derates:

==========================================  =========  ========
pin                                         arrival    slew
==========================================  =========  ========
clock_pin_buffer_1/Y (BUFx16f, south edge)  26.7 ps    14.0 ps
clkbuf_0_clk/A (register tree root)         58.9 ps    103.5 ps
clkbuf_0_clk/Y                              96.8 ps    26.5 ps
==========================================  =========  ========

The 125 um wire between them (24.0 fF, 2.74 kOhm) runs 73 um up the die on
M5, whose resistance is about 1.5 times that of M6 and M7. It costs 32 ps of
wire delay and, through the 103.5 ps slew, about 15 ps more in the root
buffer. Run 019's first try had judged only the wire's Elmore delay, and
dropped repeaters for that reason.

Three ideas were judged on run 019's final database and SPEF before any
routing, each by the project's clock check:

============================================  ==================  =========
change, on run 019's extracted layout         latest register     skew
============================================  ==================  =========
none                                          353.9 ps            53.7 ps
13 buffers and gates on the late branches     356.7 ps            (worse)
upsized where their load slew passed 60 ps
root wire resistance x 0.55, capacitance      342.0 ps            53.7 ps
x 1.2 (a wide wire)
root wire resistance x 0.68 (M6 and M7)       341.9 ps            53.7 ps
root and the four next nets x 0.55, x 1.2     341.4 ps            58.7 ps
============================================  ==================  =========

Upsizing loads the stage above more and made the clock later. The root wire
alone gives 12 ps to every register and leaves the skew as it was; the
macros, on their own branch from the port, do not move, so they lead the
mean register by about 25 ps instead of 36.9 ps. The technology allows wide
wires on M4 to M7 only at 5 times the minimum width (its width table), so
the root wire is lifted instead.

The ``clock_root`` session
--------------------------

Global route's incremental mode gave the root net its old guides back, with
the clock layers narrowed to M6 and M7 or not, and with the net named to it
for routing or not: it routes again only nets whose cells changed. The new
session therefore takes the net's wire up and lifts its guides itself: each
guide longer than 5 um on M4 goes to M6 and on M5 to M7, with one-gcell
guides on the layers between at each end. It stops with an error if a long
M4 or M5 guide is left.

::

  eco: clock_root: 2 guides of clock_pin_buffer_net_1 lifted
  eco: clock_root: clock_pin_buffer_net_1 guides on M4, 2.8 um
  eco: clock_root: clock_pin_buffer_net_1 guides on M5, 9.1 um
  eco: clock_root: clock_pin_buffer_net_1 guides on M6, 67.8 um
  eco: clock_root: clock_pin_buffer_net_1 guides on M7, 83.2 um

The sessions
------------

The setup session gave exactly run 019's figures (-21.6 to +15.0 ps, 31 new
and 129 resized cells, 403 nets). With 12 ps of margin the FF session added
711 hold buffers (176 in run 019), and 1,833 nets went to the router:

::

  eco: start FF min worst slack -1.7 ps, total -3.6 ps
  eco: repaired FF min worst slack 12.0 ps, total 0.0 ps
  eco: repaired cells 11801.0 um2, hold buffers 740.3 um2 (6.3%)
  eco: hold_FF: 711 new, 0 resized and 0 removed cells
  eco: hold_FF: 1422 nets routed again
  eco: start TT min worst slack 16.2 ps, total 0.0 ps
  eco: hold_TT: 0 new, 0 resized and 0 removed cells

First route: a second try in the same session
---------------------------------------------

The router stood at 6,334 violations after round 0 and 903 after round 1.
At 80% of round 2, with 808 violations, it stopped with DRT-1231 (no access
point on pipeline.lookup_line[17]'s SI pin, an untouched net). The route
session, as then written, took that net's wire up and called the router
again in the same session. That try went 7,141, 1,711, 1,587, 809, and then
808 violations in every round from 4 to 20: the stopped router's count.
The violations were spacing and shorts on M1 and M2 between the ICG output
nets (gated clocks; 459 nets in all) and the rails, on clock wires that the
ECO had not touched and that the router had changed (regs.present_word[4]'s
gated clock among them, whose wire was longer than in the routed database).

The ``vt`` session still ran on that database, and read the lifted root on
extracted wires:

::

  eco: start clk sinks at SS 285.9 to 359.1 ps, mean 327.1 ps
  (run 019 on the same view: 286.1 to 371.0 ps, mean 338.9 ps)

The latest register came 11.9 ps earlier with derates, as the study gave.
The database was not used. The route session now lists the nets that
DRT-1231 names and ends with status 3, and the recipe runs it again in a
fresh session that takes up their wires before it routes, at most twice.
The second route below is that fresh session, started by hand with the list
that the first try had named (``_009016_``), which is what the recipe does.

Second route
------------

The fresh session routed the 1,834 nets in 51 minutes on 11 threads (36.7 GB
at most), with no DRT-1231 this time, and no antenna violation:

=====  ============  ==============  ==============
round  run 019       run 020, first  run 020, fresh
       (763 nets)    (same session)  session
=====  ============  ==============  ==============
0      5,421         6,334           6,334
1      806           903             903
2      649           stopped at 80%  779
3      0             (second try:    3
4                    7,141 ... 808)  0
=====  ============  ==============  ==============

The ``vt`` session then read -38.3 ps on the extracted result, and 59
threshold-voltage swaps in five passes brought it to +8.4 ps; ``vt_apply``
made them with every net keeping its wires. The stage's log
(``build/flow3/logs/eco.log``) is the sessions' logs joined, the first
route's left out, and its stamp is the hash that the recipe computes from
6de33f1's files.

The final stage on that database:

::

  final: slow max worst slack 6.4 ps, total 0.0 ps
  final: slow min worst slack 17.0 ps, total 0.0 ps
  final: fast max worst slack 219.2 ps, total 0.0 ps
  final: fast min worst slack 3.1 ps, total 0.0 ps
  final: clk registers 302.7 to 359.1 ps at SS, macros 285.9 to 312.8 ps
  (run 019: 7.6, 16.5, -, -2.2 ps; registers 315.3 to 371.6 ps)

The final stage's worst setup path (``020/final_setup_worst.rpt``) runs from
the input cmp_ready to pending.alloc_index[0]; sign-off, which sets the port
budgets' reference register at each corner alone, reads 8.4 ps on
pipeline.lookup_node[2] to pipeline.node7[3] instead.

Own checks
----------

``make -k own-checks own-checks-broken`` on the final database. The clock
check on the extracted layout (``020/clock_tree_*.txt``):

======  ==========  ==================  ================================
corner  clk skew    clk insertion       macros before the mean register
======  ==========  ==================  ================================
SS      53.7 ps     342.0 ps            25.5 ps
TT      48.0 ps     275.3 ps            14.9 ps
FF      49.7 ps     240.5 ps            10.1 ps
======  ==========  ==================  ================================

The latest register is still pipeline.vector6[179], 11.9 ps earlier than in
run 019 (353.9 ps), as the study on run 019's SPEF gave (341.9 ps); the skew
is unchanged. The macros did not move, so they now lead the mean register by
25.5 ps at SS where the plan asked for 50 ps (36.9 ps in run 019). hclk has
3.2 ps of skew and 117.2 ps of insertion at SS. Hold buffers are 6.3% of
cell area (740.3 of 11,801.0 um2) and SLVT 10.2% of cells (8,663 of 84,948).

The scan shift through all 16 chains and the four-state run passed on the
final netlist, the cells by unit matched synthesis (72,274), and the
hand-off package's match check passed with 0 failures; the package was
built again after the sign-off run, so that its power summary comes from the
sign-off record of the same database. Every broken variant failed as it
should.

Whole sign-off run
------------------

``signoff run signoff/thistle_dir.toml -j 8 -D build=build/flow3 --record``
took 26 minutes (``020/signoff.txt``), with the FF hold and clock insertion
rows taken out of the pending list beforehand on the final stage's figures.
It ended **SIGNOFF PASS**, 28 checks passing:

- setup: +8.4 ps at SS (pipeline.lookup_node[2] to pipeline.node7[3]),
  +166.5 ps at TT and +227.4 ps at FF in func; +242.4 ps and more in shift;
- hold: +17.0 ps at SS, +13.8 ps at TT and +3.1 ps at FF (pipeline.request5[57]
  to pipeline.request6[57]), the same in shift;
- slew: 0 pins over 320 ps at any corner, worst 292.2 ps at SS;
  capacitance at most 19.1 of 23.0 fF;
- routing: 0 violations, shorts or opens of 86,402 signal nets; lvs: 0 opens
  of 86,404 nets, 0 shorts;
- ir: VDD 1.67% (11.7 mV at directory macro bank 1 way 0, 67.3, 122.7 um),
  VSS 1.52% (10.6 mV at 167.3, 1.1 um);
- power on the workload 127.8 mW; grid, parasitics, drc and the rest pass.

``runs/signoff.csv`` holds the run's record. The cell count stays a row of
the pending list: it is the project's own, which sign-off does not judge.

DRC on other windows
--------------------

Besides the whole run's default draw, ``--only drc --seed S`` ran on the
same final GDS with seeds 11 to 15 (2 cores each, 30 to 33 minutes each,
``020/drc_seeds.txt``):

=============  =======  ====================================
draw           result   markers in rules that stock blocks
                        break too, not judged
=============  =======  ====================================
default        pass     45,048 in 14 rules
seed 11        pass     46,818 in 15 rules
seed 12        pass     47,460 in 15 rules
seed 13        pass     45,816 in 14 rules
seed 14        pass     45,170 in 14 rules
seed 15        pass     46,725 in 14 rules
=============  =======  ====================================

No draw found a marker outside the stock rules. Each draw covers 96 of the
480 windows; the runs do not say which, so how many the six draws covered
together is not known.

What is still open
------------------

- The cell count against the planned 48,000, as before.
- The root wire is lifted by the ECO, not by the route stage, whose layers
  for the clock are M4 to M7 for every clock net; the tree stage's balance
  target, which moved by 40 ps between runs 017 and 018, is not fixed.
- The macros lead the mean register by 25.5 ps at SS, where the plan asked
  for 50 ps; the macro clock report has no negative slack at SS or FF.
- The ECO added 711 hold buffers at FF for a 12 ps margin, where 176 served
  8 ps; the router took 1,834 nets, in 51 minutes.
- ``make signoff`` has not been run from a clean checkout, and the release
  run has not been run.
