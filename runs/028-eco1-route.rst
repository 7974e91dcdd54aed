028 eco1-route
==============

ECO 1's route made again in run 027's release build folder, after the
route step learned to check its own wires. The folder's 1.0 stages, 1.0
sign-off and the patched RTL's synthesis are run 027's: between 199c710
and d547c55 only ``flow/eco1.tcl`` changed (``git diff --stat 199c710
d547c55`` over ``flow``, ``rtl``, ``eco``, ``signoff``, ``checks``, ``tb``
and the Makefile), so ``make signoff-eco1`` redid ECO 1's stage and what
follows it, and nothing of 1.0.

Why run 027's route failed sign-off
-----------------------------------

Run 027's ECO 1 database failed sign-off's routing check with 89 markers,
each between a changed net and a held one, after a scratch route that
reported none. Probes on that database, each a session of ``openroad`` on
4 threads:

- ``drt::check_drc`` in two windows, (160, 84) to (176, 96) um and (240,
  50) to (256, 95) um, found 12 and 48 markers on the database as it is,
  among them the 4 shorts and the corner spacings that sign-off listed.
- On a copy with every net but the 705 routed ones turned into special
  wiring, as the scratch session does, it found 0 and 0; with those nets
  also of type POWER, 0 and 0. The router's checks do not see these
  faults against special wiring.
- With the held nets' wires kept as regular wires of type FIXED it found
  12 and 48; with the held wires drawn as obstructions instead, 12 and 97,
  the corner spacings and end-of-line keep-outs but none of the shorts.
- ``drt::check_drc`` over the whole die was killed by the kernel at 32.8 GB
  after 6 min; a window check of the two windows took 47 s and 4.0 GB.
- A scratch route with every held net kept as FIXED regular wires reached
  30.2 GB at 40% of its first round in 5 min and was stopped. With only
  the 17,412 held nets with a wire or via in a 1 um square within 0.5 um of
  a changed net's guide on the same layer kept so, its first round took 14.1 min and ended with 6,600
  violations over 367,879 um of wire: the router takes such nets in as its
  own. It was stopped too.

The route step now
------------------

Commits 791d0cb, 6c123f2 and d547c55 change ECO 1's route step
(``flow/eco1.tcl``):

- each try's wires are built in the database and checked there by
  ``drt::check_drc``, the check of sign-off's routing, in windows of 20 um
  around the routed nets' shapes, in a session of its own
  (``route_check``); markers between two nets, one of them routed, decide;
- held nets in those markers, or in the scratch route's violations, are
  taken up and routed with the changed nets in the next try; a clock net
  is never taken up, and where a marker names one its wires in the
  marker's window are drawn as obstructions in the scratch session from
  then on; a new cell with a pin in a marker against a clock wire or
  between two changed nets moves one cell width east;
- the scratch session draws again as an obstruction every held wire or
  via that lies, on its layer, in a 1 um square within 0.5 um of a guide
  of a changed net on that layer;
- there are five tries; markers of a routed net alone are written and
  counted but do not decide.

Tries
-----

The first version (791d0cb, the check with taking up and clock
obstructions) ran by hand on a copy of run 027's repaired database
(``eco1_repair.odb``), on 11 threads:

=====  =====  =================  ============  ===============================
try    nets   scratch route      markers       then
=====  =====  =================  ============  ===============================
1      692    15 violations,     118           80 held nets taken up, 13 clock
              18.5 min, 19.4 GB                windows, 6 new cells moved
2      772    10 violations      99            46 more held nets named; the
                                               run was stopped
=====  =====  =================  ============  ===============================

None of try 2's markers was at try 1's clock windows, but the nets taken up
were routed as blind to their own held neighbours. ``make signoff-eco1``
at 791d0cb, begun beside it, was stopped before its route.

``make signoff-eco1`` at 6c123f2 (the obstructions near the change) from
12:18 UTC printed the logic, setup and hold sessions of run 027 and then:

=====  =====  =========================  =============  ========================
try    nets   scratch route              markers        then
=====  =====  =========================  =============  ========================
1      692    469,670 obstructions over  69: 48         8 held nets taken up,
              17,412 nets; 48 after 12   between two    1 clock window,
              rounds, 23.0 min, 30.1 GB  nets, 21 of    15 new cells moved
                                         one net
2      700    531,766 over 18,668 nets;  22: 7 and 15   1 held net, 2 cells;
              5 after 11 rounds,                        stopped
              12.6 min, 24.8 GB
=====  =====  =========================  =============  ========================

Try 1's scratch rounds went 1,650, 337, 273, 88, 71, 71, 49, 49 and 48
thereafter; try 2's 1,707, 273, 196, 23, 21, 21 and 5 thereafter. The 15
markers of one net in try 2 fall on three routed nets,
``pipeline.destinations6[53]`` and ``[63]`` at (251.0, 39.9) and (251.3,
39.9) um in both tries; no held net or cell move can change them, so the
run was stopped and d547c55 leaves them out of the decision.

``make signoff-eco1`` at d547c55 from 13:30:55 UTC, in the same folder,
printed run 027's logic, setup and hold sessions again (setup at SS +21.9 ps
through the new cells, hold at FF +22.4 ps, 356 cells added and 28 removed,
17 added and 5 resized by the setup repair) and began the route at 13:41.
Its tries 1 and 2 printed those of 6c123f2 exactly:

=====  =====  =========================  =============  ========================
try    nets   scratch route              markers        then
=====  =====  =========================  =============  ========================
1      692    48 after 12 rounds,        48 between     8 held nets taken up,
              23.8 min, 29.9 GB          two nets, 21   1 clock window,
                                         of one         15 new cells moved
2      700    5 after 11 rounds,         7 and 15       ``net13181`` taken up,
              13.9 min, 25.1 GB                         2 cells moved
3      701    8 after 11 rounds (1,738,  10 and 17      no held net; 3 cells
              324, 229, 35, 21, 21, 8),                 moved
              9.3 min, 24.5 GB
=====  =====  =========================  =============  ========================

Each check took about 6 min with the database's copy. Try 3's ten markers
between two nets are all between two changed nets, which the scratch route
sees as well: end-of-line spacing and keep-outs between
``eco1_victim_net_92`` and ``pipeline.destinations6[124]`` on M2 at (241.2,
28.5) um and between ``eco1_victim_net_76`` and
``pipeline.destinations6[228]`` at (262.4, 91.7) um, one between
``eco1_victim_net_85`` and ``pipeline.destinations6[131]`` on M3, and a
corner spacing between ``eco1_mask_net_246`` and ``eco1_victim_net_87`` on
M4 at (252.5, 55.9) um, at the same place in tries 2 and 3. The four
shorts of run 027 are gone from try 2 on, and no marker of try 3 names a
held net or a clock net.

Try 3 moved three new cells, so the run went on to try 4, and was stopped
at 15:05 during it: routing every changed net again in each try had left
markers between the same changed nets (three of try 3's four pairs of
nets were in try 2's markers).

A probe then took the database that try 3 had spliced and checked, took
the wires off only the 8 changed nets in try 3's markers, and ran the
step's own scratch and check sessions on it with every other net held
(59,703 obstructions over 2,425 nets near them). The scratch route ended
at 8 violations after 7 rounds (96, 11, 8, ...), and the check found the
same 8 markers between two nets: end-of-line spacing and keep-outs on M2
between the A2 and B nets of two new alloc_mask gates, ``eco1_mask_225``
(``eco1_victim_net_92`` and ``pipeline.destinations6[124]``, at (241.2,
28.5) um) and ``eco1_mask_329`` (``eco1_victim_net_76`` and
``pipeline.destinations6[228]``, at (262.4, 91.7) um). Both gates had
been moved one cell width in tries 2 and 3 without a change, and a second
probe that also mirrored both gates in place (MX to R180) and rerouted
their 12 nets found the same 8 markers at the same coordinates. Those
coordinates lie between each gate's A2 and B pins, which the flip swaps,
so the probe could not tell whether the conflict is at the pins (run 029
reads them so). A first version of the rule that keeps the wires of
the changed nets that no marker names, tried by hand in the same folder,
stopped with a Tcl error after its first scratch route because its
script file was replaced while the session ran; it was not run again and
is not committed.

Not done
--------

ECO 1's route has not passed its own check, so its threshold-voltage
stage, finish, sign-off run, own checks, hand-off package and DRC seeds
were not run again in this folder; run 027's ECO 1 figures stand as that
run's. No ``--record`` or ``--release`` run was made.
