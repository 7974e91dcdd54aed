024 repeatability
=================

Why two builds of the same commit, with the thread counts pinned (8, and 11
for routing), did not always give the same database. Runs 018 and 023 took
one course from global route on and runs 021 and 022 another, and run 023's
placement mirrored one cell more than run 022's. Here one build of 750acc6
(build A, ``make signoff`` in a clean clone) was taken as the reference, and
each stage was run again from A's saved database of the stage before, in
other folders, with the same scripts and thread counts. The stages' own
databases are compared byte for byte, and where they differ, cell by cell
(master, place, orientation), net by net (pins, guides) and by object ids.

A second clean build (B) was started beside A and stopped after placement.

What differed
-------------

================  ====================  =====================================
stage             runs from the same    result
                  input
================  ====================  =====================================
synthesis         A, B                  same netlist
floorplan         A, B                  same database
placement         A, B, and two more    A and both others the same; B has one
                  from A's floorplan    cell (``_092197_``) in R180 where the
                  with a database       rest have MX, and nothing else differs
                  written after each    (3 bytes of the file)
                  step
clock tree        A and one more from   three cells in other orientations
                  A's placement         (``clock_delay_286``, ``clock_delay_86``,
                                        ``hold19740``), nothing else
global route      A and three more      two the same as A in every cell, place,
                  from A's tree         orientation, pin and guide; one with
                                        511 setup endpoints failing before
                                        ``repair_timing`` where the rest had
                                        510, and +5.8 ps after repair where
                                        the rest had +5.1 ps
================  ====================  =====================================

The placement runs that wrote a database after each step were the same after
global placement, the scan chains, port buffers and electrical repair, setup
repair and detailed placement, and after ``optimize_mirroring``. Build B's
placement log equals A's line for line but for the mirroring count (26,003
against 26,004), and its database differs only in that one cell's
orientation, so B parted from A in ``optimize_mirroring``. The clock tree's
three cells are again orientations, which only its ``optimize_mirroring``
sets.

``optimize_mirroring`` run alone, in a session that reads A's database from
just before it, gave A's orientations in 30 sessions of 30, and detailed
placement and mirroring together from the database before detailed
placement in 8 of 8. So the step gives one answer from a freshly read
database, and another now and then at the end of a stage's session, after
the multi-threaded steps before it. We did not find what in the session it
reads.

In global route, the two runs that agreed with A wrote databases that differ
from A's and from each other in a few bytes (36 after setup repair, 44 after
hold repair) although every cell, place, orientation, pin, guide and object
id is the same, so ``repair_timing`` leaves some internal table in another
state from run to run. The run that parted had the same slack as the others
after global routing, and read one setup endpoint more after the electrical
repair and the incremental reroute.

Fix
---

``optimize_mirroring`` now runs in a session of its own (``flow/mirroring.tcl``):
the stage writes its database, a fresh OpenROAD reads it, mirrors it and
lists every cell's orientation, and the stage sets those orientations and
goes on. With this change:

- the placement stage, run from A's floorplan, gave A's placement database
  byte for byte (26,004 cells mirrored);
- the clock-tree stage, run twice from A's placement, gave two databases
  equal byte for byte (32,523 cells mirrored). They differ from A's in the
  orientation of five cells, ``_092197_`` among them, and in nothing else,
  and print the same figures as A (setup +3.9 ps at SS, clk registers 307.9
  to 366.1 ps). So a build of this commit parts from build A, and from runs
  021 to 023, at the clock tree, and its sign-off is that of a new database.

Global route's repairs run on one thread (``flow/route.tcl``). Two runs of
the stage from A's tree, each with a database written after every step and
with the repairs (electrical, setup and hold, with the incremental reroutes
between them) on one thread, gave the same databases byte for byte at every
step, where two runs with the same steps on eight threads differed from the
setup repair on. The one-thread runs give A's design: every cell, place,
orientation, pin and guide the same, and the same figures (+5.1 ps at SS
after repair, 5.6% hold buffers). The repairs took 37 minutes against 28 on
eight threads, both beside other jobs at low priority.

Not shown yet
-------------

That two clean builds of this commit give the same database from synthesis
to the GDS. The stages after global route (detailed route on 11 threads,
the timing ECO's sessions) were not run twice here; build A was stopped in
the ECO's second route try to free the machine. Its stage times, beside the
experiments above: synthesis 3.5 min, floorplan under 1, placement 13,
clock tree 16.5, global route 28, detailed route 138 (0 violations after 8
rounds), the ECO's four repair sessions 12, and the ECO's first route try
stopped by DRT-1231 on the SE pin of ``dir_array.bypass_word[227]`` after
16 minutes, as in the clean build of 750acc6 that took the same course.
