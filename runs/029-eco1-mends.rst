029 eco1-mends
==============

Two more faults of the frozen RTL, found by simulation with ECO 1's patch,
go into ECO 1: ``STATUS.live`` is now set at the first request's handshake,
and a request two cycles behind the holder of its line takes the holder's
state from its commit register. This run covers the mends, their bench
tests, their gate change tried on 1.0's netlist, the stronger equivalence
stand-in and outline check, and a clean rebuild of 1.0 that the session
ended before its final database.

The faults
----------

``thistle_issue`` set ``live`` from ``issue_valid``, one cycle after the
handshake, while the issue cycle reads ``CONTROL.hash`` and
``CONTROL.slice``. A policy write performed in that cycle passed the lock,
and the request had been indexed with the old value. The new test
``control_lock`` offers the first request at 16 spacings after a
``CONTROL`` write in each of four ``hclk`` phases, for the hash and for the
slice. On the frozen RTL and on the previous patch it failed where the write
met the request's issue cycle:

::

  BENCH FAIL in control_lock pass 0 (hclk 0.10 ns after clk), hash write, request at spacing 8:
  edge 5973: RDS from 10 on 0000554255 (state 1 format 0): DATA_EXCL, expected DATA_OWNER

The update stage took a holder two cycles older's format, payload and
coarse vector from its commit registers but its state from ``state6``,
before count turns an SM line made coarse into SC. A request retried on the
busy line handed that entry on, and a read five cycles behind took the
coarse vector's low byte as the owner. ``coarse_handover`` builds the SM
line with the pool full, makes it coarse, and follows it with two retried
requests and a read or NCR at every spacing that ``req_ready`` allows (194
cases, 52 spacings skipped for the pool-writer bubble). On the previous
patch it failed in 40 cases, each with the first retried request two cycles
after the change and the second three or four after it:

::

  BENCH FAIL in coarse_handover case 62 (EVC 2 after the change, EVC 3 after it, RDS 3 after that):
  RDS from 60 on 00204fabe0 (state 2 format 2): DATA_OWNER, expected DATA_SHARED

Both pass with the mended patch. On the frozen RTL the run that holds
``coarse_handover`` stops first at ``coarse_victim`` (ECO1-S1), so
``tb/pending`` lists both runs, and their gate-level runs, as faults of
1.0. The gate-level rows were not run here.

Function checks
---------------

=========================  ==================================  ==================================
check                      1.0 (``make function``)             1.1 (``make function-eco1``)
=========================  ==================================  ==================================
bench                      11 of 16 items, OPEN on the five    16 of 16, 243 s
                           runs listed in ``tb/pending``
coverage                   not taken (a run fails)             99.6% of lines, 97.7% of branches
mutants                    not drawn                           30 of 30, 19 of 20 (survivor 95)
hashed rate, latency       not measured                        0.952 a cycle, 8
=========================  ==================================  ==================================

The gate change on 1.0's netlist
--------------------------------

``flow/eco1.tcl`` makes the mends on the 1.0 database with eight cells: a
NOR2 of ``live`` with the reset and an OR2 with ``issue_valid``'s next
state in front of ``live`` (its old AOI21 is swept), and an AO22 on each
``old_state5`` load choosing ``state7`` behind a decode of
``vector_source5``. A 1.0 final database was not available, so the new
block and the sweep were run alone, by a driver outside the repository, on
the floorplan database of the rebuild below, which holds 1.0's
synthesized netlist: 8 cells added, 1 removed (``_126890_``). Sign-off's
equivalence check compared the result with a synthesis of the frozen RTL
with only these two mends (69,825 cells):

::

  ERROR equiv        5 of 6 items passed, 240 s
        error registers: 5 of 11478 registers' next states are undecided:
        dir_array.bank[0].slot[0].word_q[63], ... dir_array.bank[0].slot[4].word_q[63]

Every other register, ``live`` and the registers behind the update stage
among them, was proved; the five undecided parity bits are those of the
'tool:' row. The whole ECO on a final database, its timing and its route
were not run.

Equivalence stand-in and outline
--------------------------------

``make check-equiv-points-eco1`` now reads the sign-off run's
``equiv/points.txt`` and report, and fails on any unproved point but an
undecided next state of the 24 write-buffer parity registers. It was shown
on databases made from synthesized netlists, with sign-off's equiv on 2
threads:

==============================================  ======================================  =====
case                                            sign-off equiv, then our check          time
==============================================  ======================================  =====
1.0 netlist against itself                      6 of 6 passed, empty points file        61 s
patched netlist against itself                  6 of 6 passed; check PASS, 0 points     45 s
copy with ``word_q[0]`` of bank 0, slot 0       OPEN on the 'tool:' row; check FAIL     94 s
ANDed with ``req_valid``                        "register ... word_q[0] differs"
1.0 netlist against the patched synthesis       845 registers differ, 28 undecided      94 s
==============================================  ======================================  =====

A missing points file, an unparsed line, a report without the equiv check
or its registers item, a points file short of a counted line, and a points
file older than the database each made the check fail. The 28 undecided
points of the last case are the 24 parity registers and
``dir_array.bypass_word[63]``, ``[127]``, ``[191]`` and ``[255]``; the
check fails on those four, and ``checks/cone_equiv.py`` proved 27 of the 28
but found no proof of ``bypass_word[191]`` within 300 s. The check has not
run on a routed ECO database.

The floorplan and layout checks now hold die and core to exactly 318.384 x
144.720 um in database units. On the rebuild's placed database:
``PASS die and core 0 0 318384 144720 database units``. On copies one site
wider and one row taller they fail (``make check-outline-broken``), where
the earlier check printed ``PASS outline 318.438 x 144.720 um, aspect
2.200`` and ``PASS outline 318.384 x 144.990 um, aspect 2.196``.

Rebuild of 1.0
--------------

The machine's build folders were gone at the start of the session, so a
clean clone of e79baaf (whose 1.0 stage inputs are those of the later
commits of this run) ran ``make final`` in an empty build folder from
00:47 UTC on 28 December.

==================  ==============  ==========================================
stage               ends (UTC)      time
==================  ==============  ==========================================
synthesis           00:53           6.4 min, beside ECO 1's synthesis
floorplan           00:54           0.3 min
placement           01:10           16.3 min
clock tree          01:29           19.0 min
global route        02:23           53.9 min (repairs on one thread)
==================  ==============  ==========================================

Each printed run 023's figures: placement +21.4 ps at SS, 72,140 cells,
7.8% SLVT, 26,004 mirrored cells; the clock tree 82,166 cells and 4.8% hold
buffers; global route +12.8 ps at SS after repair and 5.9% hold buffers.

ECO 1's route markers
---------------------

Run 028's last 8 markers lay at (241.15 to 241.18, 28.53 to 28.55) um in
``eco1_mask_225``, placed at (241.002, 28.350) um, and at (262.37 to
262.40, 91.67 to 91.69) um in ``eco1_mask_329``, placed at (262.224,
91.530) um: both 0.15 to 0.18 um from the cell's west edge and 0.18 to
0.20 um above its south edge, in rows flipped in y. AO21x1's A2 and B pins
are M1 bars at x 0.126 to 0.144 and 0.180 to 0.198 um, symmetric about
the cell's middle, so each marker sits between the A2 and B pins, and the
flip of run 028's second probe swapped the pins and kept the markers
where they were. The route step's move of one cell width east kept each
pin where it was against every routing track: the cell is 0.324 um wide,
nine pitches of the M1 and M3 tracks (0.036 um), and the M2 tracks repeat
in every row. Only the wires around the cell changed. How to give the two
pins other access was not worked out, and the route step is unchanged.

Not run
-------

The ECO on a 1.0 final database, its route, its sign-off, our own checks on
it, its hand-off and the DRC seeds; gate-level runs of the new tests; a
``--record`` or ``--release`` run.
