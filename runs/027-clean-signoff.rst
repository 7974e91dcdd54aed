027 clean-signoff
=================

One ``make signoff`` from a clean checkout, in the release build's folder
of run 026: a clean clone of 0717e09 with an empty build folder, built with
``make final`` through detailed route in the session of 26 December, and
stopped there on purpose. The clone was then brought to ab3aa93, which
changes none of the 1.0 stages' inputs (``git diff 0717e09 ab3aa93`` of
``flow/`` and ``rtl/`` touches only ``flow/eco1.tcl`` and ``flow/eco1.mk``),
and ``make signoff`` went on from the saved stages at 03:47:51 UTC on
27 December. It rebuilt nothing that was saved: every stage through
detailed route printed "inputs unchanged".

The ECO 1 branch of that ``make signoff`` stopped in its route step with
one violation. The route step was changed in commit 4ed9c2e (below), and
``make signoff-eco1`` went on in the same folder at 07:45, redoing only
ECO 1's stage, whose script had changed, and what follows it.

1.0 stages
----------

==================  ==============  ==========================================
stage               ends (UTC)      time
==================  ==============  ==========================================
synthesis           26 Dec 21:37    4.0 min
floorplan           21:37           0.3 min
placement           21:54           17.2 min
clock tree          22:12           17.4 min
global route        23:05           52.8 min (repairs on one thread)
detailed route      01:33           2 h 27.9 min on 11 threads, 17.3 min of
                                    it held while run 026's trial routed
timing ECO, four    27 Dec 04:06    18.3 min
repair sessions
ECO route, try 1    04:43           stopped by DRT-1231 at 70% of round 0
ECO route, try 2    06:34           1 h 58.1 min, from guides, 0 violations
vt sessions         06:39           4.8 min
final               06:42:30        3.5 min
==================  ==============  ==========================================

The first six stages were made at 0717e09 (run 026), the rest at ab3aa93.
Every figure that the stages print equals run 023's: placement's
26,004 mirrored cells, the global route's +12.8 ps at SS after repair and
5.9% hold buffers, the detailed route's violations after each round
(37,017, 7,414, 6,282, 254, 14, 6, 6 and 0), the timing ECO's sessions
(-12.6 ps to +15.2 ps at SS with 28 new and 82 resized cells, -3.5 ps to
+12.0 ps at FF with 704 hold buffers, 6.3% of cell area), the first route
try's stop with DRT-1231 on ``dir_array.bank[0].slot[2].word_q[16]``'s SE
pin, the second try's violations after each round (37,474, 7,480, 6,523,
230, 3, 2, 2 and 0), the 41 threshold-voltage swaps, and the final stage's
worst slacks (setup +8.6 ps at SS and +221.3 ps at FF, hold +15.9 ps at SS
and +6.0 ps at FF). The second route try took 1 h 58 min here against
82 min in run 023, with the ECO 1 stages of the other branch not yet
started; its peak was 35.1 GB.

1.0 sign-off
------------

``make signoff``'s 1.0 branch ran ``signoff run signoff/thistle_dir.toml``
on the final database from 06:42 to 07:25 (2,469 s for the slowest check).
It ended SIGNOFF FAIL: 20 checks passed; bench, coverage, mutants and goals
were open, all on items listed in ``tb/pending``; gatesim, power, ir and
record failed. Each failure comes from the runs that the new tests make
fail on 1.0:

- gatesim: 13 of 24 items; the workload, victim_retry and stress,
  reset_enables and coarse_victim runs fail on both netlists as on the
  RTL, and from some random power-up states the victims run (both
  netlists) and the resets run (final netlist, seed 3) show the victim
  pointer fault too, although they pass on the RTL;
- power and ir: the workload run that gives their activity fails on the
  final netlist;
- record: 13 of 14 items; the hashed rate, the response latency and the
  power that run 023 recorded come from that run and were not measured.
  Every figure that was measured lies within 2% of run 023's
  (``runs/signoff.csv``): setup +8.6 ps, hold +6.0 ps, 855,620 um of wire,
  11,800 um2 of cells.

These items are now in ``tb/pending`` as faults of 1.0 fixed by ECO 1
(commit 4ed9c2e). ``signoff run signoff/thistle_dir.toml --only
gatesim,power,ir,goals,record`` on the same database, from the project's
checkout with those rows, read gatesim, power and ir OPEN, each failing
item on its row. Goals and record read ERROR there, since a run of those
checks alone measures no die area and none of the record's figures; in the
whole run above every failing item of the two is on a row now.

The 1.0 own checks (``make signoff``'s 1.0 branch) exited 0: clk skew
52.6 ps and insertion delay 342.5 ps at SS with the macro pins (46.2 and
275.5 ps at TT, 47.9 and 240.6 ps at FF), hold buffers 6.3% of cell area,
SLVT 10.2% of cells, the scan shift through all 16 chains, the four-state
run, and every broken variant failing as it should: run 023's figures. The
1.0 hand-off stopped on an unset variable in ``flow/handoff.tcl``: the
power summary takes its figures from the sign-off record when the record
names the database, and 1.0's record now has no power total. Commit
cc2070d falls back to OpenSTA's power at TT with a stated activity in that
case; the hand-off then ran again in the same folder (``make -k
handoff-package check-handoff check-handoff-broken``): the match check
passed with 0 failed items, and failed on the damaged copy with 13.

ECO 1, first attempt
--------------------

Beside the 1.0 sign-off run: the patched RTL, its synthesis (69,786 cells,
4.4 min), and ECO 1's sessions on the final database, as in run 026's
trial: 356 cells added and 28 removed in the logic session; setup at SS
through the new cells +21.9 ps, unchanged by the repair, which added 17
cells, resized 5 and sent 34 nets to the router; hold at FF +22.4 ps
through them, nothing to do. The session's own worst setup slack at SS,
-6.7 ps (TNS -46.0 ps) on its mix of extracted and estimated nets, is not
on the new paths and was not changed by the repair.

The route step (11 threads) routed 692 changed nets against 86,046 held
ones. Try 1 ended at 15 violations after 12 rounds (640, 171, 164, 36, 26,
26 and 15 from round 6 on; 22.8 min, 19.5 GB at most), with 13 held nets
in them, which were taken up. Try 2 (705 nets, 11.5 min, 18.1 GB) ended at
one violation:

.. code-block:: text

   violation type: Short
           srcs: net:eco1_victim_net_70 net:pipeline.destinations6\[177\]
           bbox = (250.9510, 64.3680) - (250.9790, 64.3860) on Layer M2

at the A2 pin of ``eco1_mask_278``, an alloc_mask AO21 placed at
(250.83, 64.26) um, between two of the changed nets themselves. No held
net was in it and no clock wire, so the step had nothing to take up or
move, and stopped the stage ("the changed nets keep 1 violations after 2
tries"). Commit 4ed9c2e moves a new cell with a pin in such a short as it
moves one under a clock wire: one cell width east, its old site blocked,
every other cell locked in legalization.

ECO 1, second attempt
---------------------

``make signoff-eco1`` at 4ed9c2e, in the same folder from 07:42:04, kept
the patched RTL and its synthesis ("inputs unchanged") and redid ECO 1's
stage, whose script had changed. Its logic, setup and hold sessions printed
the first attempt's figures (07:44, 07:48 and 07:53). The route step:

=====  =====  ===========  ===============  ==================================
try    nets   violations   time, memory     what the step did next
=====  =====  ===========  ===============  ==================================
1      692    15 after 12  18.6 min,        took up the 13 held nets named in
              rounds       19.4 GB          them, and moved ``eco1_mask_278``
                                            0.8 um east off the short at its
                                            A2 pin, which try 1 had too
2      705    0 after 7    10.1 min,        built the 705 nets' wires in the
              rounds       17.7 GB          database from the scratch route
=====  =====  ===========  ===============  ==================================

Try 2's violations after each round were 693, 154, 125, 14, 3, 3 and 0. The
stage wrote its database at 08:28:24, and the finish stage (08:32:29) read:

=============  =========  ========
worst slack    setup      hold
=============  =========  ========
SS             -12.8 ps   +11.7 ps
FF             +220.6 ps  +4.7 ps
=============  =========  ========

with TNS -289.1 ps at SS. The repair had read +21.9 ps through the new
cells on its view, and the worst path does not pass through them:
``pending.ack_data_q[5]`` to ``pending.cmp_queue[14][3]``, whose
``wire23608`` (BUFx24) drives ``net23603`` to 30 loads, and the AND2x4
behind it took 151.7 ps for 0.7 fF. ``net23603`` is one of the 13 held nets
that the route step took up and routed again beside the held wiring. The
sign-off run that ``make signoff-eco1`` had begun on that database was
stopped, as were the ECO's own checks.

Commit 199c710 adds a stage between the route and the finish: the 1.0
timing ECO's ``vt`` and ``vt_apply`` sessions (``flow/eco.tcl``), in a
folder of their own that starts from a copy of ECO 1's routed database.
``make signoff-eco1`` from 08:39:45 then kept ECO 1's stage ("inputs
unchanged") and ran it:

.. code-block:: text

   eco: vt at SS, 86738 nets extracted, 3 estimated or special
   eco: start SS max worst slack -12.8 ps, total -289.1 ps
   eco: vt pass 1, extracted SS max worst slack -1.1 ps
   eco: vt pass 2, extracted SS max worst slack 10.2 ps
   eco: vt: 104 cells to swap in place
   eco: vt_apply: 104 cells swapped, 86738 nets keep their wires

The finish stage (08:48:43) read setup +4.8 ps at SS and +220.6 ps at FF,
hold +11.7 ps at SS and +4.7 ps at FF, with the clock's registers at 306.7
to 363.9 ps at SS with derates (1.0: 304.4 to 359.6 ps) and the macros at
285.9 to 312.7 ps, as in 1.0. No clock cell or clock wire changed; the
latest register's arrival rose by 4.3 ps.

ECO 1 sign-off
--------------

``make signoff-eco1`` then ran ``signoff run signoff/thistle_dir_eco1.toml
-j 8`` on ECO 1's final database from 08:48 to 09:32 (``027/signoff_eco1.txt``).
It ended **SIGNOFF FAIL**: 24 checks passed; equiv was open on its 'tool:'
row; routing, drc, lvs and record failed.

- setup: +10.2 ps at SS, +165.8 ps at TT, +228.2 ps at FF in func
  (1.0: +8.6, +168.1 and +228.4 ps); hold +11.7, +10.1 and +4.7 ps
  (1.0: +15.9, +13.3 and +6.0 ps); slack, corners, electrical, clocks,
  sdc, constrained and exceptions passed.
- frozen: ports, pins, pin order, outline and clock tree as in 1.0's final
  database; goals met: 373 cells added (at most 400), 28 removed (30), 0
  moved (0), 733 nets routed again (850); 109 cells resized (5 in the
  setup repair, 104 threshold-voltage swaps).
- bench 16 of 16, coverage 99.47% of lines and 97.44% of branches, mutants
  30 of 30 and 19 of 20 (survivor 95), gatesim 24 of 24 (1.0: 13 of 24),
  rtl 7 of 7, power 127.9 mW on the workload at TT (104.2 mW in the
  macros), IR drop 1.67% (11.7 mV); hashed rate 0.952, response latency 8.
- equiv: 11,473 of 11,478 registers proved, the five write-buffer parity
  registers of bank 0 (``word_q[63]`` of slots 0 to 4) undecided, as on run
  026's trial; open on its 'tool:' row.
- routing: 89 violations of the routed database (0 in 1.0): 22 corner
  spacings on M2, 62 on M3 and one on M4, between changed nets and held
  ones (``eco1_victim_net_93`` beside ``_009357_`` at (250.1, 78.1) um, for
  one), and four shorts on M2 and V2;
- lvs: the same four shorts, each between a changed net and a held one at
  a via of the changed net: ``_011322_`` to ``eco1_pointer_net_7`` and
  ``_000215_`` to ``net21408`` at (169.2, 90.8) um, ``clknet_leaf_14_clk_regs``
  to ``eco1_pointer_net_28`` at (167.4, 87.9) um, and ``net24345`` to
  ``net7646`` at (227.9, 53.4) um. A probe of the database found the first
  and third as a VIA23 of the changed net whose M2 enclosure lies on the
  held net's M2 wire;
- drc: 24 markers outside the stock rules on the default draw (6 of M2.S.6
  and 18 of M3.S.6, corner-to-corner spacing, at the same places);
- record: no row for thistle_dir_eco1 in ``runs/signoff.csv`` yet.

The scratch route that made these wires ended try 2 with 0 violations, so
the router, with every other net held as special wiring, did not see what
sign-off's routing check sees on the spliced database. Why is not yet
known: the held wires' shapes in the scratch session, the router's rules
against special wiring, and the splice of the wires are the places to look.
The ECO's route is therefore not done, and no ``--record`` or
``--release`` run was made on this database (a ``--record`` run begun
beside the sign-off run was stopped).

ECO 1 own checks
----------------

Beside the sign-off run, on ECO 1's final database: clk skew 54.5 ps and
insertion delay 346.6 ps at SS with the macro pins (47.9 and 278.7 ps at
TT, 49.5 and 243.4 ps at FF), hold buffers 6.3% of 11,836.0 um2 of cells,
SLVT 10.2% (8,731 of 85,285 cells), the floorplan, pin and macro checks,
the scan shift through all 16 chains and the four-state run passed, and
their broken variants failed as they should. The insertion delay at SS
rose 4.1 ps from 1.0's 342.5 ps with no clock cell changed, which leaves
3.4 ps of margin.

``make signoff-eco1`` then began ECO 1's hand-off package and DRC on
seeds 11 to 15; their results were not in when this record was written,
and are not claimed here.

Not done
--------

ECO 1's route is not clean, so release 1.1 is not signed off, and
``--record`` and ``--release`` were not run on it. Two clean builds
giving the same database is still shown only through global route; this
rebuild printed run 023's figures at every 1.0 stage.
