033 final-and-eco1
===================

Release 1.0 rebuilt from the route stage archive through its final
database and signed off, and ECO 1's five changes laid out on that
database, on a new machine whose build folder started empty.

1.0: from the route archive to the final database
-------------------------------------------------

A clean clone of 57654a0, on a new machine, with ``build`` a link to an
empty folder under /var/cache. ``make restore-archive`` (07:26 UTC on
29 December) unpacked ``archive/1.0-route`` (run 031's clean build of
d7a409b through detailed route) in under a second, and ``make final`` went
on from it: every stage through detailed route printed ``inputs
unchanged`` and run 031's figures (0 violations after detailed route).
``make eco1-synth`` ran beside the timing ECO's first sessions in ECO 1's
folder of the same clone (71,964 cells, as in runs 030 and 032).

57654a0 changed the ECO stage's route session against run 032: a stop
with DRT-1231 takes up the wires of the nets at the pins named, in a
fresh session, up to four tries, in place of a second try that took up
every signal net; and the pin of run 032's first-try stop
(``pipeline.lookup_line[17]``'s SI pin, net ``_009016_``) is listed in
``flow/eco_access_pins.txt``, so its net is taken up from the first try.

==========================  ==========  ====================================
stage                       ends (UTC,  what it printed
                            about)
==========================  ==========  ====================================
setup, SS                   07:30       -21.6 ps (total -648.5 ps) to
                                        +15.0 ps on the estimate; 31 new and
                                        129 resized cells, 403 nets
hold, FF                    07:32       -1.7 ps to +12.0 ps; 711 hold
                                        buffers, 1,422 nets, 6.3% of cell
                                        area
hold, TT                    07:34       +16.2 ps, no change
clock root                  07:35       root guides on M6 (67.8 um) and M7
                                        (83.2 um)
route                       08:28       1,833 nets, one try, 48 min 50 s on
                                        11 threads, peak 35.5 GB; 6,039,
                                        903, 779, 3 and 0 violations after
                                        rounds 0 to 4; no DRT-1231
threshold-voltage swaps     08:33       routed SS -38.3 ps (total
                                        -318.3 ps) to +8.4 ps after five
                                        passes; 59 cells swapped
final                       08:35:31    setup +6.4 ps SS, +219.2 ps FF;
                                        hold +17.0 ps SS, +3.1 ps FF
==========================  ==========  ====================================

The sessions up to the route printed run 032's figures on the same
routed database: the ECO repeats exactly. The times are those of the
logs and stamps in the build folder.

``make archive-final ARCHIVE_COMMIT=57654a0`` packed the build through the
final stage (61 files, 119.0 MB) as ``archive/1.0-final``, which replaces
the route archive (commit 881dbcc); ``make check-archive`` and
``check-archive-broken`` passed and failed on it as they should.

1.0 sign-off
------------

``make signoff`` then ran from 08:35 in the same clone. Its 1.0 branch ran
``signoff run signoff/thistle_dir.toml`` on the final database (1,663 s for
the slowest check, routing). It ended SIGNOFF FAIL: 20 checks passed;
bench, coverage, mutants, power, ir, goals and record open, every failing
item on a row of ``tb/pending``; gatesim failed on one item alone, the row
of the final netlist's resets run, under which nothing failed: on this
database that run passes from every power-up state drawn (run 027's
database showed the victim pointer fault there from seed 3). The row was
removed (commit 5839790). Sign-off's figures on this database:

===========================  ====================================  ==========
figure                       run 033                               run 023
===========================  ====================================  ==========
setup, worst slack (func)    +8.4 ps SS, +166.5 ps TT, +227.4 ps   +8.6, +168.1,
                             FF                                    +228.4 ps
hold, worst slack            +17.0 ps SS, +13.8 ps TT, +3.1 ps FF  +15.9,
                                                                   +13.3,
                                                                   +6.0 ps
cells, cell area             84,948, 11,801.0 um2                  84,940,
                                                                   11,799.8 um2
wire                         855,588 um, 0 routing violations      855,620 um
clk skew at SS               53.6 ps                               52.6 ps
===========================  ====================================  ==========

The 1.0 own checks exited 0: clk skew 53.7 ps and insertion delay
342.0 ps at SS with the macro pins (48.0 and 275.3 ps at TT, 49.7 and
240.5 ps at FF), hold buffers 6.3% of cell area, SLVT 10.2% of cells, the
scan shift through all 16 chains, and every broken variant failing as it
should. The 1.0 hand-off matched its database (0 failed) and its damaged
copy failed with 13.

ECO 1 on the final database
---------------------------

The same ``make signoff`` ran ECO 1's stages of commit 57654a0 beside the
1.0 sign-off, in ECO 1's folder of the same clone. What their logs
printed:

==========================  ================================================
stage                       what it printed
==========================  ================================================
synthesis of the patched    71,964 cells
RTL
logic change                364 cells added, 29 removed, 690 nets changed
setup, SS                   -4.9 ps, not through the new cells (through
                            them 14.6 ps, then 16.6 ps); 18 cells added,
                            5 resized, 35 nets
hold, FF                    no change (3.1 ps; 22.5 ps through the new
                            cells)
route                       five tries on 11 threads, 12 to 17 min each,
                            the first from scratch at about 23 GB: 143
                            violations in the scratch session and 87
                            markers by the router's check in the database,
                            then 19 and 8, 0 and 1 (a corner spacing on
                            ``_010218_``), 15 and 4 (M2, ``_009516_`` and
                            ``_009517_``), 0 and 0; 70 held nets taken up
threshold-voltage swaps     routed SS -12.9 ps (total -82.6 ps), then
                            +3.8 ps and +5.7 ps after two passes; 93 cells
                            swapped
finish                      setup -0.3 ps at SS on the finish stage's own
                            view, hold +0.5 ps at FF; clk registers 306.6
                            to 366.0 ps at SS
==========================  ================================================

ECO 1's sign-off run (``signoff/thistle_dir_eco1.toml``) had printed these
checks when the session ended: size, structure, design, crossings, bench
(16 of 16), coverage, frozen (5 of 5), grid, lvs, placement, macros,
power, electrical, parasitics, slack (36 of 36), corners, gatesim (24 of
24), exceptions, constrained, clocks, sdc, drc, rtl and mutants passed;
equiv was open on its 'tool:' row, with three registers undecided
(``dir_array.bank[0].slot[0].word_q[63]``, ``bank[0].slot[1]`` and
``bank[1].slot[2]``). Routing, goals, record and the verdict had not
printed. The ECO 1 own checks had printed clk skew 56.6 ps and insertion
delay 348.6 ps at SS (50.6 and 280.4 ps at TT, 52.1 and 244.8 ps at FF),
hold buffers 6.3% of cell area and SLVT 10.3% (8,760 of 85,301 cells);
their exit status, the hand-off match, the equivalence stand-in and the
DRC seeds had not. The session's end stopped every run, and the machine
was replaced before the next session, so the build folder of this run is
gone; run 034 made ECO 1 again from ``archive/1.0-final``.
