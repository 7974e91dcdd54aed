032 timing-eco
==============

Run 031's build of 1.0 carried on from its detailed route into the timing
ECO, toward a final database to keep in a stage archive for ECO 1, and the
archive taught to carry ECO 1's stages too. The timing ECO's route did not
end before the session's time to land, so there is still no final
database.

Timing ECO and final stage
--------------------------

The build folder of run 031 (a clean clone of d7a409b, built through
detailed route) was still on the machine. The clone was brought to
72ce1bd, whose 1.0 stage inputs are d7a409b's (the later commits change
the archive scripts, the stage macro's handling of restored stages, which
is not hashed, and documents), and ``make final`` ran from 21:28 UTC on
28 December. Every stage through detailed route printed ``inputs
unchanged`` and run 031's figures. ``make eco1-synth`` ran beside the
timing ECO's first session, in ECO 1's folder of the same clone: 71,964
cells, as in run 030.

The timing ECO's sessions, each on the extraction of the routed database:

===========  =================================  =================================
session      start                              repaired
===========  =================================  =================================
setup, SS    -21.6 ps (total -648.5 ps), hold   +15.0 ps; 31 new and 129 resized
             -11.2 ps, 124 pins over the slew   cells, 403 nets to route again
             limit
hold, FF     -1.7 ps (total -3.6 ps)            +12.0 ps; 711 hold buffers,
                                                1,422 nets; 6.3% of cell area in
                                                hold buffers
hold, TT     +16.2 ps                           no change
clock root   setup -3.5 ps at SS (total         no change; the clock root's
             -12.0 ps), hold +12.1 ps           guides on M6 and M7
===========  =================================  =================================

Run 027's setup session started at -12.6 ps with 28 new and 82 resized
cells; this build's routed database is another one (run 031), so its timing
ECO differs too. The route of the 1,833 changed nets, on 11 threads:

- try 1 (incremental) began at about 21:47; round 0 ended with 6,334
  violations (33 min), round 1 with 903 (37 min), and at 90% of round 2,
  at about 23:25, the router stopped with ``DRT-1231`` on
  ``pipeline.lookup_line[17]``'s SI pin (run 027's try 1 stopped in round
  0, on another pin);
- try 2 took up the wires of all 84,568 routed signal nets and routed every
  net from its guides: 37,225 violations after round 0 (43 min), 7,517
  after round 1 (1 h 18 min), 6,359 after round 2 (1 h 5 min, at about
  02:41), and round 3 was still running at 03:00 (peak 35.8 GB; try 1's
  36.6 GB). Run 027's try 2 had
  37,474, 7,480 and 6,523 after its first three rounds and ended at 0
  after eight.

The session had to land at 03:28, and the route could not end, with the
threshold-voltage sessions and the final stage after it, before then, so
the run was ended at landing with it. Try 1 cost about 1 h 40 min before
its stop, and try 2 would have taken about as long as the detailed route
stage itself (3 h 22 min in run 031), so from the route archive the timing
ECO alone fills a session's time to land. ``signoff help closing`` gives
the way out of such a stop that the eco stage does not take: destroy the
wires of the nets at the pin without access and route again, in place of
taking up every net. That is not yet written.

The ECO 1 archive chain
-----------------------

Commit b62d96a gives ``flow/archive.py`` a second chain, ECO 1's stages in
``build/eco1/flow`` (its synthesis, layout ECO, threshold-voltage stage and
finish), and ``make archive-eco1``, which packs the synthesized netlist and
the final folder as ``archive/1.1-final``; ``make restore-archive`` and
``make check-archive`` take it where it is there. On a mock ECO 1 folder
the pack left out the ECO and swap stages and marked them on restore, and
the restore refused a used folder. On a clean clone with an empty ``HOME``,
``make check-archive`` and ``make check-archive-broken`` passed and failed
as before on the route archive, and with the mock ECO 1 archive added
``make restore-archive`` restored both.

Not run
-------

The timing ECO's route to its end, its threshold-voltage sessions and the
final stage; a 1.0 final database, its sign-off run and its archive; ECO 1
on any final database, so its route rule of commit 2a6de2b, its sign-off
run, the equivalence check (whose 'tool:' row the signoff command's version
1.6d might now decide), our own checks and hand-off; ``--record`` and
``--release`` runs; a CI rehearsal of the whole ``.ci/run`` (b62d96a
changes only the archive targets, whose two CI checks were run alone on a
clean clone, above).
