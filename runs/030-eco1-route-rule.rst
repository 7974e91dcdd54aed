030 eco1-route-rule
===================

A third clean rebuild of 1.0 toward its final database, the new tests'
gate-level runs on both synthesized netlists, and a new rule in ECO 1's
route step for markers between two changed nets at a new cell's pins,
tried on the rebuild's routed database.

Rebuild of 1.0
--------------

The machine's build folders were gone again at the start of the session.
A clean clone of cb77794 ran ``make final`` in an empty build folder from
02:55 UTC on 28 December, with the gate-level runs below and a CI
rehearsal beside it.

==================  ==============  ==========================================
stage               ends (UTC)      time
==================  ==============  ==========================================
synthesis           03:02           6.7 min
floorplan           03:02           0.4 min
placement           03:20           17.5 min, beside 1.0's gate-level runs
clock tree          03:45           25.6 min, beside 1.1's and the CI's
global route        04:48           62.8 min, beside the CI rehearsal
detailed route      not reached     in its third round at 08:01, on 11 threads
==================  ==============  ==========================================

Each stage printed run 023's figures again: 72,274 synthesized cells;
placement +21.4 ps at SS, 72,140 cells, 7.8% SLVT; the clock tree 82,166
cells, 4.8% hold buffers, 10.0% SLVT, registers 307.9 to 366.1 ps; global
route +12.8 ps at SS and +8.3 ps of hold at FF after repair, 5.9% hold
buffers. Detailed route, started at 04:48 on 11 threads, ran
far slower than in runs 023 and 027 (2 h 11 min to 2 h 28 min for the
whole stage on the same threads): round 0 ended between 05:49 and 06:14 with 37,017
violations, round 1 at about 07:19 with 7,414, and round 2 stood at 80%
with 6,248 after 47 min at 08:01 UTC. It could not end before the
session's time to land, so there is still no 1.0 routed or final database,
and run 023's route took 8 rounds.

Gate-level runs of the new tests
--------------------------------

``tb/pending`` lists the runs that hold ``control_lock`` and
``coarse_handover`` as faults of 1.0 on the gate netlists too, which run
029 had not run. Sign-off's gatesim check alone, on 4 threads, on each
configuration's synthesized netlist (its final-netlist item fails for want
of a final database):

===========================  =========================================  ======
netlist                      synthesized-netlist runs                   time
===========================  =========================================  ======
1.0 (72,274 cells)           6 of 12 pass; the 6 that fail are those    354 s
                             that ``tb/pending`` lists, five from all
                             four starts, ``victims`` from two
1.1, five changes (71,964)   12 of 12 pass                              377 s
===========================  =========================================  ======

On 1.0 the registers run stops where the RTL run does:

::

  fail synth/test=registers+control_lock,seed=1: fails from seed1, seed2, seed3, ones:
  BENCH FAIL in control_lock pass 0 (hclk 0.10 ns after clk), hash write, request at spacing 8:
  edge 5977: RDS from 10 on 0000554255 (state 1 format 0): DATA_EXCL, expected DATA_OWNER

and the coarse victim run stops at ``coarse_victim`` (ECO1-S1), before
``coarse_handover``. The final-netlist rows were not run.

ECO 1's route rule
------------------

Run 028's last 8 markers lay between the A2 and B pins of two new AO21
gates, on M2, between two changed nets. Such a marker names no held net,
so the route step took none up, and its move of one cell width east kept
the pins on the same tracks. Commit 2a6de2b takes up instead the held nets,
clocks aside, with wires or vias on M1 to M3 over the pins that the marker
meets and 1.5 M1 pitches to either side, and moves the cell only when there
are none; a marker against a clock wire still moves the cell. The new
procedure, ``held_over``, walks only the nets whose guides touch a box.

It was run on a copy of the rebuild's clock-tree database with a mock
AO21 at ``eco1_mask_225``'s old site and a marker between its A2 and B
nets: the pins' box came out as (241.074, 28.420) to (241.254, 28.514) um,
no held net was found (the database has no wires), and the cell went to the
move, in 0.5 s. The take-up path has not run on a routed database: a script outside the repository was set to run the ECO's logic, setup,
hold and route sessions on a copy of the rebuild's routed database as soon
as its route stage ended, and never started.


CI rehearsal
------------

``bash .ci/run`` on a clean clone of cb77794 with an empty ``HOME``: 9
passed, 0 failed, 42.5 min beside the rebuild. ``make function`` ends
SIGNOFF PARTIAL with the five 1.0 runs open; ``make bench-eco1`` passes 16
of 16 (0.952 a cycle, latency 8); the floorplan check prints ``PASS die and
core 0 0 318384 144720 database units`` and its broken variant fails. The
later commits of this run change no file that CI runs but the documents,
which ``make check-docs`` parses without warnings.

Not run
-------

The 1.0 rebuild's detailed route to its end, its timing ECO and final
database; ECO 1 with five changes on any routed database, so the new route
rule, the route, the sign-off run, the equivalence stand-in, our own checks
and the hand-off on it; the final-netlist gate-level runs; ``--record`` and
``--release`` runs. From an empty build folder on this machine, synthesis
to the end of detailed route alone takes longer than a session's time to
land, so 1.0's final database and ECO 1's route can only come from build
folders kept from one session to the next.
