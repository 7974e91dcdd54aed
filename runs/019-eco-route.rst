019 eco-route
=============

This run puts the timing ECO between the routed database of run 018 and the
final stage, in ``build/flow3``. Synthesis to detailed routing are run 018's
databases, whose inputs are unchanged (every stage up to ``route`` reported
"inputs unchanged"). It had two tries: the first added repeaters on the clock
root and was dropped; the second is the ECO that the flow now runs.

Why the ECO's router took up every net
--------------------------------------

In run 018 the ECO's route step, a session of its own on the saved database,
was stopped in round 0 at 1,587,865 violations. Two probes on that layout,
each the router alone on 4 or 8 threads, found the cause:

=====================================================  ==========================
database given to the router                           round 0 at 30%
=====================================================  ==========================
run 018's ECO database, as saved                       1,587,865 violations
the same, with the routed guides of 9,868 nets back    1,587,865 violations
run 018's routed database, extracted in the session    1,602,096 violations
that then wrote it, and nothing else changed
=====================================================  ==========================

The guides were a real difference but not the cause. Global route's
incremental mode, with timing loaded, gives new guides to nets it finds
critical (9,868 of them here, most with one pin gcell more), and the ECO
now gives every net that keeps its wires its routed guides back. The cause
is the extraction: ``extract_parasitics`` changes the wires of the database in
memory (the final stage's comment already said that it drops the router's
patches), and a database written after it is no longer the routed one. The
ECO now extracts in a session of its own (``flow/extract.tcl``) and never
writes a database that was extracted. The final stage and the ECO give the
cut layers the platform's via resistances (17.2, 11.8, 8.2 and 6.3 ohms),
which the technology LEF lacks and sign-off's extraction sets.

The sessions are now one corner each, since the port budgets' reference
register is chosen for all loaded corners at once: with three corners loaded
the ECO read -4.7 ps of hold at FF where sign-off read -11.9 ps. ``setup``
repairs slew, capacitance, setup and hold at SS, ``hold_FF`` and ``hold_TT``
repair hold, and ``route`` routes what they changed.

First try: clock root repeaters
-------------------------------

run 018's latest register was 3.3 ps over the 350 ps insertion target. At SS
the pin buffer reached the root buffer of 10,809 registers 73.7 ps after its
own output, over a 125 um wire, so the first try put a BUFx16f halfway along
each wire from the pin buffer longer than 60 um (two of them) before the
repairs. It made the clock later, not earlier:

::

  final: slow max worst slack -27.6 ps, total -634.4 ps
  final: fast min worst slack -4.1 ps, total -22.5 ps
  final: clk registers 325.4 to 381.9 ps at SS, macros 286.7 to 313.6 ps
  (run 018: clk registers 314.6 to 371.0 ps at SS, derates included)

Global route's incremental mode had routed the repeaters' new nets as
signals: 29 um of the wire to the root buffer was on M3. Narrowing the layers
in that session put it on M5 to M7, but the wire itself does not need a
repeater: 125 um of M4 and M5 at about 20 ohm/um and 0.19 fF/um has an Elmore
delay of about 29 ps, and halving it saves about 14 ps, which the repeater's
own delay takes back. The repeaters were dropped, and the clock insertion
stays open.

Its router run showed that the ECO's route works: 373 nets to route, 2,964
violations after round 0, 636, 576 and 0 after round 3, in 1 h 0 min on 11
threads, 36.6 GB at most, and no antenna violation. The repair's setup figure
of +8.1 ps became -27.6 ps once extracted, at pending.ack_data_q[5] to
pending.cmp_queue[14][3], launched 40 ps after capture.

Second try
----------

Without the repeaters, with the route stage's fitted layer capacitance for
the changed nets' estimate, and with 15 ps of setup margin and 8 ps of hold
margin, the sessions read:

::

  eco: start SS max worst slack -21.6 ps, total -648.5 ps
  eco: start SS min worst slack -11.2 ps, total -16.4 ps
  eco: start 124 pins over the slew limit at SS
  eco: repaired SS max worst slack 15.0 ps, total 0.0 ps
  eco: repaired SS min worst slack 12.4 ps, total 0.0 ps
  eco: repaired 0 pins over the slew limit at SS
  eco: setup: 31 new, 129 resized and 0 removed cells
  eco: setup: 403 nets routed again
  eco: start FF min worst slack -1.7 ps, total -3.6 ps
  eco: repaired FF min worst slack 8.0 ps, total 0.0 ps
  eco: hold_FF: 176 new, 0 resized and 0 removed cells
  eco: hold_FF: 352 nets routed again
  eco: start TT min worst slack 14.9 ps, total 0.0 ps
  eco: hold_TT: 0 new, 0 resized and 0 removed cells

Each session took 2 to 4 minutes. The router had 763 nets to route and ended
with no violation after round 3, in 53 minutes on 11 threads (36.0 GB at
most):

=====  ============  =============  =============
round  run 018       run 019, 1st   run 019, 2nd
       (full route)  (373 nets)     (763 nets)
=====  ============  =============  =============
0      37,795        2,964          5,421
1      7,307         636            806
2      6,439         576            649
3      184           0              0
=====  ============  =============  =============

Each round still visits the whole die (18, 17, 7 and 6 minutes), so the
ECO's route costs about as much as the last half of a full one.

Extracted, the routed result read -38.4 ps of setup at SS (TNS -0.309 ns),
where the repair had read +15.0 ps. The worst path, pipeline.lookup_node[2]
to pipeline.node7[3], runs through place9721, which the repair had made a
BUFx6f from a BUFx5 and the legalizer had moved a row: the router gave its
16-pin net 44.7 fF, and the next stage took 115.6 ps. The estimate of a
rerouted net among kept wires is the weak part of the ECO, so its last
sessions repair setup on the routed result's own extraction with
threshold-voltage swaps alone. A cell and its twin in the other threshold
voltage have the same LEF but for the implant layers, so a swap keeps every
wire. ``vt`` finds the swaps and stops with an error on any other change,
and ``vt_apply`` makes them on the routed database by odb and checks that
every net keeps its wires.

That took three tries within the session:

- The swaps made under the repair's session, with global route's incremental
  mode on, took the wires off the 104 nets of the 34 swapped cells. The
  final stage then read +11.6 ps, and sign-off's lvs and parasitics checks
  found the 104 nets open. That database was dropped.
- The same 34 swaps made by odb alone kept every wire, but the final stage
  read -16.2 ps: the repair had timed the swapped cells' nets on their
  global-route estimate, not their extraction.
- The repair now reads the extracted SPEF again after each pass and goes on
  until the extracted slack keeps 5 ps:

::

  eco: vt at SS, 85866 nets extracted, 3 estimated or special
  eco: start SS max worst slack -38.4 ps, total -308.8 ps
  eco: vt pass 1, extracted SS max worst slack -16.2 ps
  eco: vt pass 2, extracted SS max worst slack -10.1 ps
  eco: vt pass 3, extracted SS max worst slack -7.0 ps
  eco: vt pass 4, extracted SS max worst slack -0.1 ps
  eco: vt pass 5, extracted SS max worst slack 7.6 ps
  eco: vt: 52 cells to swap in place
  eco: vt_apply: 52 cells swapped, 85866 nets keep their wires

The final stage on that database:

::

  final: slow max worst slack 7.6 ps, total 0.0 ps
  final: slow min worst slack 16.5 ps, total 0.0 ps
  final: fast min worst slack -2.2 ps, total -2.2 ps
  final: clk registers 315.3 to 371.6 ps at SS, macros 286.8 to 313.8 ps

The one FF hold miss is pipeline.request5[60] to pipeline.request6[60],
through a hold buffer that the FF session added (hold23674) and one
inverter, both in LVT already: the FF session had read +8.0 ps on its
estimate of the buffer's nets. A threshold-voltage swap cannot slow it
further, since the flow uses LVT and SLVT only, and a buffer more needs
another routing round.

The sessions of the second try were run one by one with the commands of the
``eco`` recipe in ``flow/backend.mk``. The ``vt`` and ``vt_apply`` sessions
were written after the others had run; since then the others' code changed
only in the name of the route session's database (``eco_routed.odb``, which
the first four wrote as ``eco.odb`` and was renamed); the stage's log is the sessions' logs joined, and its stamp is the
hash that the recipe computes from the committed files. A rebuild runs the
whole recipe at once.

Own checks
----------

``make -k own-checks own-checks-broken`` on the final database: every check
passed but the clock insertion at SS. The clock check on the extracted
layout (``019/clock_tree_*.txt``):

======  ==============  ====================  ================================
corner  clk skew        clk insertion         macros before the mean register
======  ==============  ====================  ================================
SS      53.7 ps         353.9 ps, **over**    36.9 ps
TT      48.0 ps         286.8 ps              25.9 ps
FF      49.7 ps         251.8 ps              20.9 ps
======  ==============  ====================  ================================

The tree is run 018's, and the latest register is again
pipeline.vector6[179]; the ECO changed no clock net. Insertion reads 0.6 ps
more than in run 018, where the extraction had no via resistance. hclk has
3.2 ps of skew and 117.2 ps of insertion at SS. Hold buffers are 6.0% of
cell area and SLVT 10.3% of cells (8,656 of 84,413). The scan shift through
all 16 chains and the four-state run passed on the final netlist, and the
hand-off package's match check passed.

Whole sign-off run
------------------

``signoff run signoff/thistle_dir.toml -j 8 -D build=build/flow3 --record``
took 28 minutes (``019/signoff.txt``). It ended SIGNOFF FAIL with 26 checks
passing, because six pending rows had nothing left under them: setup at SS,
hold at SS and TT, and slew at SS, TT and FF. The rows were removed. Of what
run 018 failed:

- setup: +7.6 ps at SS (pipeline.lookup_node[2] to pipeline.node7[3]),
  +165.0 ps at TT, +225.9 ps at FF in func; +242.5 ps and more in shift;
- hold: +16.5 ps at SS, +12.9 ps at TT, and -2.2 ps at FF on one endpoint in
  both modes, pipeline.request5[60] to pipeline.request6[60];
- slew: 0 pins over 320 ps at any corner, worst 295.8 ps at SS; capacitance
  at most 19.1 of 23.0 fF.

grid, routing (0 violations, shorts or opens of 85,867 signal nets), lvs
(0 opens of 85,869 nets, 0 shorts), parasitics, drc and ir pass. IR drop is
VDD 1.67% (11.7 mV at directory macro bank 1 way 0, 67.3, 122.7 um) and VSS
1.53% (10.7 mV at 167.3, 1.1 um). Power on the workload is 127.8 mW.
``runs/signoff.csv`` holds the run's record.

After this run, ``make handoff check-handoff`` was run again, so that the
package's power summary comes from the sign-off run's record of the same
database (by its SHA-256) rather than from OpenSTA; the match check passed
with 0 failures.

The run was repeated with the pending list as it now stands
(``019/signoff_open.txt``, notes left out): SIGNOFF OPEN, 28 checks passing,
record among them against ``signoff.csv``, and slack open on the one FF hold
endpoint.

DRC on other windows
--------------------

The deck checks 96 of the die's 480 windows of 10 um a run. Besides the
whole run's default draw, ``--only drc --seed S`` ran on the same final GDS
with seeds 11 to 15 (2 to 5 cores each, 13 to 31 minutes each,
``019/drc_seeds.txt``):

=============  =======  ====================================
draw           result   markers in rules that stock blocks
                        break too, not judged
=============  =======  ====================================
default        pass     45,086 in 14 rules
seed 11        pass     46,788 in 15 rules
seed 12        pass     47,448 in 15 rules
seed 13        pass     45,806 in 14 rules
seed 14        pass     45,128 in 14 rules
seed 15        pass     46,729 in 14 rules
=============  =======  ====================================

No draw found a marker outside the stock rules. The runs do not say which
windows they drew, so how many of the 480 the six draws covered together is
not known.

What is still open
------------------

- Hold at FF: -2.2 ps on pipeline.request5[60] to pipeline.request6[60]. The
  path has a hold buffer that the FF session added and one inverter, both
  LVT already; a buffer more needs another routing round of the ECO.
- Clock insertion at SS: 353.9 ps against 350 ps. The tree's balance target
  moves between runs of the tree stage; the fix belongs there.
- The cell count against the planned 48,000, as before.
