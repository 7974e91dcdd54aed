025 eco1-trial
==============

ECO 1 (``flow/eco1.tcl``) run on stand-ins for the 1.0 final database, taken
from build A of run 024: first its global-route database (guides, no wires),
then its routed database (``route.odb``, 0 violations after 8 rounds, before
the timing ECO and fill). Build A was stopped before its final database, so
the chain has not run on a real 1.0 final database, and no sign-off run of
the ECO's configuration was made but its frozen check. The patch is
``eco/eco1.patch`` of this commit.

The change
----------

The logic session finds what it changes by register name in the frozen
netlist and by the core reset's buffer tree: the eight victim-pointer
registers, ``valid7``, ``victim_alloc7`` and the two registers that hold
``bank7`` (merged by synthesis into ``alloc_bank``), and the 18 macro enable
pins. It adds 31 cells of new next-state logic for the pointers and 17
enable gates (one for each directory macro; the pool pair shares one buffered
enable, and one gate ahead of that buffer read +0.6 ps at SS on the
estimate where a gate at each pin read -30.5 ps), and sweeps the 28 cells
that only the old pointer logic used. A SAT check of the 26 changed cones
(8 pointer D pins, 18 enable pins) against the patched RTL's netlist passed
on the logic, repaired and final netlists, and failed on the 1.0 netlist, as
it should.

Repairs run with every unchanged net and every 1.0 cell off the change
marked dont_touch, so that they act on the change alone. At SS they added 6
buffers on two reset-tree nets; at FF they changed nothing.

Routing
-------

The route session writes the DEF, and a scratch session reads it with every
routed net held as special wiring (85,051 nets, 2,133,476 shapes), routes
only the nets without wires, and writes their wires back, which the route
session splices into the database. The first try routed the 100 changed
nets and left one short on M2, between the output of the repair buffer
``wire23062`` and the held ``net9904``; the second try took ``net9904`` up
as well and ended with 0 violations. The session took 1,290 s, 13.0 GB at
most. No DRT-1231 stop was met.

=========================  ==================================
figure                     on build A's routed database
=========================  ==================================
cells added                54 (48 of the change, 6 buffers)
cells removed              28
cells resized, moved       0, 0
nets rerouted              129 (sign-off's frozen figure)
clock tree                 0 changes (2,480 clock nets)
ports, pins, pin order,    0 changes
outline
worst setup through the    +21.5 ps at SS (the pool enable)
new cells, extracted
worst hold through them    +42.7 ps (a pointer D pin)
=========================  ==================================

The frozen figures are those of ``signoff run
signoff/thistle_dir_eco1.toml --only frozen`` with ``route.odb`` as the
start, which passed its five items. The design's own worst slacks on this
stand-in (-18.9 ps setup at SS, -0.9 ps hold at FF) are 1.0's before its
timing ECO, and the ECO left them alone by design.

Equivalence
-----------

``make eco1-synth`` synthesized the patched RTL with the 1.0 settings
(72,448 cells). Sign-off's equivalence check of the ECO's final netlist
against it (``--only equiv``, on the stand-in) proved 11,476 of 11,478
registers' next states, the ports, outputs, clocks, resets and macro inputs,
and left two undecided: ``dir_array.bank[0].slot[0].word_q[63]`` and
``slot[1].word_q[63]``, the parity bit of two write-buffer words, whose cone
the change does not touch. An undecided point fails the check. ABC stops at
50,000 conflicts, and a run with patience raised from 4 to 10 did not decide
them either (6 min each). The parity bit is an XOR of the entry's 63 bits,
which synthesis built differently in the two netlists, and such cones are
hard for SAT. This is open.

Not run
-------

The chain on a real 1.0 final database, with fill taken out and put back;
the ECO's whole sign-off run (equivalence, timing, DRC on five seeds more);
the own checks on its database; and the hand-off package from it.
