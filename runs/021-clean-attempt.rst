021 clean-attempt
=================

The first ``make signoff`` from a clean checkout: a fresh clone of d71fa4c,
whose flow is that of 6de33f1, with its build folder empty. It did not end.
The ECO stage's route session stopped with DRT-1231 in its first two tries,
and the machine stopped during the third, which ended the run. Nothing of
it was kept but the figures that its logs printed while it ran, which are
given here. It decided the change to the ECO's route session in run 022.

Stages
------

=================  ===========  ==========================================
stage              minutes      figures printed
=================  ===========  ==========================================
synthesis          3            72,274 cells
floorplan          4
placement          13           +21.4 ps at SS, 72,140 cells, 7.8% SLVT
clock tree         14           registers at 307.9 to 366.1 ps on the
                                tree's estimate
global route       24           no overflow; repaired setup +5.1 ps, FF hold
                                +10.8 ps, hold buffers 5.6%
detailed route     84           0 violations after 8 rounds
ECO, before route  about 20     see below
ECO route          stopped      DRT-1231 in round 0 of tries 1 and 2
=================  ===========  ==========================================

Synthesis, placement and the clock tree printed the same figures as run 018
(placement +21.4 ps, 72,140 cells, 7.8% SLVT; the tree's register arrivals
307.9 to 366.1 ps). Global route did not: run 018's gave setup +12.8 ps and
FF hold +8.3 ps after repair, with 5.9% hold buffers, and the clock's
registers at 330.7 to 390.0 ps and the macros at 284.8 to 330.0 ps on the
routed estimate, where run 018's macros were at 306.6 to 358.5 ps. Its pin
vias numbered 634,812 against run 018's 634,863. The stages up to global
route had the same inputs in content in both runs, since b3fbecd and
d71fa4c differ only in the files of the ECO, extraction and final stages,
and the clock tree's printed figures agree, yet global route's do not. The
flow therefore did not repeat exactly from global route on, for a cause
not found here. Run 022, a second clean run with the same inputs up to the
ECO's route session, printed this run's figures at every stage up to it, so
two clean runs agree where run 018, built stage by stage, did not.

Detailed route went 37,169, 7,119, 6,202, 205, 4, 2, 2 and 0 violations
over its rounds.

ECO
---

=========================  ==============================================
session                    printed
=========================  ==============================================
setup at SS                extracted -19.0 ps, TNS -220.6 ps; 60 pins over
                           the slew limit repaired; +15.0 ps on the
                           estimate; 20 new and 44 resized cells,
                           184 nets routed again
hold at FF                 628 hold buffers, 1,255 nets routed again,
                           hold buffers 5.9% of cell area
hold at TT                 nothing to repair
clock root                 guides of the root net lifted: M6 70.7 um,
                           M7 91.2 um
route                      1,438 nets to route
=========================  ==============================================

Try 1 of the route session stopped about five minutes in, at about 35% of
round 0, with DRT-1231 (no access point) on the SE pin of
``dir_array.bypass_word[227]`` (net13026), and try 2 at the same point on
the SE pin of ``dir_array.bank[0].slot[2].word_q[16]`` (net13056). Neither
net had been changed by the ECO. Each try had taken up the wires of the
nets that the tries before it named, as the route session then did, so
each try found one more pin, and the recipe allowed three.

What changed
------------

The route session now runs pin access on the changed placement before it
routes, and takes up the wires of every net that has a cell pin left
without a preferred access point (ae9cece; macro pins, which pin access
leaves without a preferred point on the placed database too, are left
out). A pin named by DRT-1231 later brings every net of its cell, and the
recipe allows eight tries. Run 022 is the clean run of that commit; its
record says what the check found (no such pin) and where the router
stopped instead.
