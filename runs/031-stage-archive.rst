031 stage-archive
=================

A fourth clean rebuild of 1.0 toward its final database, kept this time
through detailed route in a stage archive so that the next build goes on
from its timing ECO, and a CI rehearsal of the archive's flow change.

Why an archive
--------------

The machine's build folders were gone again at the start of the session.
From an empty build folder the 1.0 stages to the final database took about
seven hours in run 027 (4.0 + 0.3 + 17.2 + 17.4 + 52.8 min to global
route, 2 h 28 min of detailed route, 3 h of timing ECO and final), and ECO
1's stages and sign-off come on top, so no working day on this machine
reaches ECO 1's sign-off from an empty folder. Commit fa675f4 adds
``flow/archive.py`` and ``flow/archive.mk``: a stage archive holds the
stamps of every stage through one stage, the logs and reports, the
synthesized netlist, the floorplan database and that stage's database, as
a zstd tar with a manifest of hashes; ``make restore-archive`` unpacks it
into an empty build folder and checks every file, and the stage macro
skips a restored stage whose stamp equals the hash of its present inputs.
On a mock build folder the pack, restore, check and refusal to restore
into a used folder ran as meant, and ``make check-archive-broken`` failed
the restore on a manifest with one hash changed (``archive: FAIL 1
restored files differ``). On the rebuild's real synth, floorplan and place
stamps in another clone, ``make place`` printed ``inputs unchanged`` for all
three with ``place.odb`` left out, and with one line added to
``flow/place.tcl`` it stopped: ``place: restored from a stage archive
without its output, and its inputs have changed since``.

Rebuild of 1.0
--------------

A clean clone of d7a409b (whose 1.0 stage inputs are those of the later
commits of this run) ran ``make final`` in an empty build folder from
15:01 UTC on 28 December, with ``make eco1-synth``, ``make
function-eco1`` and a CI rehearsal beside it.

==================  ==============  ==========================================
stage               ends (UTC)      time
==================  ==============  ==========================================
synthesis           15:07           6 min
floorplan           15:07           0.3 min
placement           15:27           20 min, beside 1.1's synthesis and
                                    function checks
clock tree          15:54           27 min
global route        16:53           59 min
detailed route      20:15           3 h 22 min on 11 threads, beside the
                                    CI rehearsal from 18:26 to 19:06
==================  ==============  ==========================================

Synthesis, placement, the clock tree and global route printed run 023's
figures again: 72,274 synthesized cells; placement +21.4 ps at SS, 72,140
cells, 7.8% SLVT; the clock tree 82,166 cells, 4.8% hold buffers, 10.0%
SLVT, registers 307.9 to 366.1 ps; global route +12.8 ps at SS and +8.3 ps
of hold at FF after repair, 5.9% hold buffers, and the global route's
total of 6,150,111 resources with 1,466,779 used (23.85%), as in run 018's
record. Detailed route ended
with 0 violations after 8 rounds, as in runs 023 and 027, but through
other counts: 37,795, 7,307, 6,439, 184, 4, 2, 2 and 0 (the first three
rounds ending 17:50, 18:48 and 19:45), where runs 023 and 027 had 37,017,
7,414, 6,282, 254, 14, 6, 6 and 0. The cause of the difference was
not looked for; this machine's processor reads as an Intel Xeon at
2.0 GHz, and the global route before it printed the same figures. This
build's routed database is therefore not run 027's, and the timing ECO
and final database made from it must be judged again by 1.0's sign-off.

At 17:15, while detailed route ran, the build was archived through global
route as a fallback (19,576,332 bytes, 27 files, 67 s), and that archive
was committed in e650cf1 while the route's end was still uncertain. Once
the route stage ended, ``make final`` was stopped at the start of its
timing ECO, and the build was archived through detailed route by
``python3 flow/archive.py pack --stage route --commit d7a409b``:
28,590,583 bytes, 31 files (the stamps of the six stages, the logs and
reports, the netlist and its report, the floorplan database and the
routed database of 154,531,059 bytes), packed in 81 s; placement, the
clock tree and global route are left out and marked on restore. Its logs
hold the first lines of the stopped timing ECO's log, which the eco stage
writes again. It is committed as ``archive/1.0-route.tar.zst`` with its
manifest, in place of the global route's. ``make check-archive`` passes on
it, and ``make check-archive-broken`` fails the restore as it should
(``archive: FAIL 1 restored files differ ..., first cts.stamp``).

Function checks and CI rehearsal
--------------------------------

``make function-eco1`` at 607a4a8 (the RTL and patch of d7a409b): lock,
design, bench (16 of 16, hashed rate 0.952, latency 8), coverage and
mutants (2 of 2, survivor 95 in the control set, as before) passed, 18 min.

``bash .ci/run`` on a clean clone of fa675f4 with an empty ``HOME``: 9
passed, 0 failed, 39.7 min beside the detailed route; ``make place`` in it
printed the same placement figures through the changed stage macro. The
two archive checks that CI now runs were added after it and were run on
a clean clone of e650cf1 with an empty ``HOME``: both passed, the broken
variant failing the restore at ``cts.stamp``. In the same clone ``make
restore-archive`` and then ``make global-route`` printed ``inputs
unchanged`` for synthesis, floorplan, placement, clock tree and global
route, and the global route's figures above from the restored log. On a
clean clone of 144a483, with the route archive, the same two checks
passed and failed as meant, and ``make restore-archive`` then ``make
route`` printed ``inputs unchanged`` for all six stages and ``route: 0
violations after detailed route``.

Not run
-------

The 1.0 timing ECO and final stage on this build; ECO 1 with five
changes on any routed database, so its route rule of commit 2a6de2b, its
route, sign-off run, equivalence check, our own checks and hand-off;
``--record`` and ``--release`` runs. A restore of the route archive
followed by ``make final`` was not run.
