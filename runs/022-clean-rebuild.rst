022 clean-rebuild
=================

``make signoff`` from a clean checkout: a fresh clone of ae9cece with an
empty build folder, started at 19:12:59 UTC by a script that runs
``make signoff`` and prints its exit status and elapsed time. The commit's
design, constraints and flow are those of run 020's database but for the
ECO's route session, which now runs pin access on the changed placement
before it routes and retries up to eight times after DRT-1231 (run 021).
For the first 25 minutes a CI run of 55d8380 ran beside it on eight
threads, so synthesis and placement took a few minutes longer than alone.

Stages
------

==================  =========  ==========================================
stage               ends       minutes
==================  =========  ==========================================
synthesis           19:16:48   4
floorplan           19:17:04   less than 1
placement           19:33:22   16
clock tree          19:47:35   14
global route        20:13:19   26
detailed route      21:43:53   90
ECO, four repair    21:54:54   11
sessions
ECO route           stopped    tries 1 to 4 stopped with DRT-1231, the
                               fifth stopped by hand at 00:00
==================  =========  ==========================================

The times are those of each stage's log in the build folder.

Up to the ECO's route session every stage printed the figures of run 021,
which had the same inputs: placement +21.4 ps, 72,140 cells and 7.8% SLVT;
the tree's routed balance to 387.4 ps; global route with no overflow,
repaired setup +5.1 ps and FF hold +10.8 ps, hold buffers 5.6% and the
clock's registers at 330.7 to 390.0 ps on the routed estimate; detailed
route 37,169, 7,119, 6,202, 205, 4, 2, 2 and 0 violations over its
eight rounds (87 minutes on 11 threads, 36.0 GB at most); and the ECO's
four repair sessions as run 021 gave them (setup at SS from -19.0 ps to
+15.0 ps on the estimate with 20 new and 44 resized cells; 628 hold
buffers at FF, 5.9% of cell area; nothing at TT; the clock's root guides
lifted to M6 and M7). Two clean runs of the same inputs thus agree, where
run 018 and run 021 did not from global route on.

ECO route
---------

The route session's new pin access check ran before each try, took about
2.5 minutes on 11 threads, and found no cell pin left without a preferred
access point, so it took up no wire. The router stopped with DRT-1231 all
the same, each time on a pin of an SDFHx1 flop on a net that the ECO had not
touched, three times on the SE pin and once on the D pin:

===  ==========================================  ===============================
try  pin named (``.../SE``)                      where the router was
===  ==========================================  ===============================
1    ``dir_array.bypass_word[227]``              round 0, between 30 and 40%
2    ``dir_array.bank[0].slot[2].word_q[16]``    round 0, between 50 and 60%
3    ``pending.entry[12].slot.requester[2]``     round 2, after rounds of 3,943
                                                 and 742 violations
4    ``dir_array.bank[1].slot[3].word_q[8]``,    round 2, after rounds of 3,972
     its D pin                                   and 737 violations
===  ==========================================  ===============================

Try 1 stopped on the same pin as run 021's first try and try 2 on the same
pin as its second, so the stop repeats exactly. Each later try took up the
wires of the five nets of every flop named before it (the flop's clock leaf
among them), and no named pin stopped the router again.

Reading the database before the route session (``eco_clock.odb``) showed
what the pins share. Each has one preferred access point, and a piece of
it without that point lies 20 to 40 nm past a gcell edge: 38 nm for the
first SE pin, 23 nm for the second, 20 nm for the third, and 22 nm for the
D pin. An SE pin is 1.04 um long, with its access point near one end, and
its other end runs past the edge of a routing worker. The workers are squares of 7 gcells of
0.57 um (3.99 um), shifted from round to round: the first two pins cross
the worker edges of round 0 at x = 95.76 and 127.68 um; the third and
fourth stopped round 2, whose workers are shifted (the shift was not read
from the log). The worker on the short side would thus hold a piece of the pin but
not its access point, which fits the message; the router's source was not
read. A net routed from the start took such a pin without trouble, while a
net with its wires kept stopped the router. The placement
near the first two pins gave no other cause: no cell that the ECO added or
resized or moved lies within one site of either flop, in its row or the
rows beside it.

Such pins are common: of the pins on nets that keep their wires, 52,255 (on
36,338 nets) have a piece under 50 nm past a gcell edge without their
access point, while four stopped the router in four tries. They cannot be
picked out beforehand, and a try that stops in round 2 costs about 40
minutes. The run was therefore stopped by hand in its fifth try, at
00:00 UTC, 4 h 47 min after it started, without a GDS.

What changed
------------

The route session, in the commit that adds this record, drops the pin access check, which
found nothing, and the list of named nets. When the first try stops with
DRT-1231, the second, in a fresh session, takes up the wires of every
signal net and routes all of them from their guides, as the route stage
does, which has never met DRT-1231 on this block. Every one of the 85,773
nets with two or more pins in the database before the route session has
guides: the routed guides of the untouched nets and global route's new
guides for the changed ones.

That second try was started by hand on a copy of this run's
``eco_clock.odb`` in a folder of its own: it took up the wires of 84,335
nets. At 00:05 UTC it had passed 10% of round 0 without a stop;
how far it went before it was stopped is given in the closing lines of
this record.

Results
-------

No final database, sign-off run, own checks or release run came from this
run. Its figures up to the ECO's route session are those above; the
block's signed-off figures are still those of run 020.

Second try, by hand
-------------------

The second try ended round 0 after 19 min 52 s on 11 threads (31.8 GB at
most) with 37,351 violations and no stop, past the points at which tries 1
and 2 had stopped. The route stage's round 0 had ended at 37,169. At
00:31 UTC the second try was 20% into round 1, also with no stop. It was
stopped there and not run to its end, so rounds 1 and later, the time it
takes and the timing it leaves are still to be seen, in the next clean run.
