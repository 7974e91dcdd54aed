026 eco1-coarse-victim
======================

ECO 1 now also fixes ECO1-S1 of the design review: a coarse victim's
invalidation and ack count include the requester of the miss. The patch ORs
the requester's bit into ``destinations7`` (the ``alloc_mask`` registers)
and into the has-destinations test at the count stage, when the victim is
coarse and the update stage found the requester in its vector, and stops
subtracting the requester from a victim's ack count. It reads only
count-stage registers, so the layout ECO needs no new register and leaves
the update logic alone. This record covers the bench on the patched RTL,
three versions of the layout ECO tried on build A's routed database (the
stand-in of run 025), and sign-off's equivalence check on the first one's
netlist. The versions were working copies of ``flow/eco1.tcl``: A loaded
the ``lookup_node`` registers with the decoder, B (as in commit 1273951 but
for its dont_touch rule) drove the decoder through buffers, and C is that of
commit e44c6a2, with 20 rounds a route try.

Bench
-----

``make function-eco1`` on the patched copy: bench 16 of 16 runs, coverage
99.47% of lines and 97.44% of branches, mutants 30 of 30 and 19 of 20 in
control. The survivor is mutant 95, the reset term of a write-buffer slot's
valid held at 0, which the integration notes explain. ``coarse_victim``
prints on 1.0 (``make function``) and on the patched copy:

.. code-block:: text

   1.0   coarse_victim: ECO1-S1, requester holds the victim's line: RDS from 106 took
         coarse line 001c040510 as its victim, 7 of its 8 present nodes invalidated
         with 7 acks, the requester not invalidated
         BENCH FAIL in coarse_victim: ... invalidation to 7 nodes, 7 acks, expected 8;
         left out: 106
   1.1   coarse_victim: ECO1-S1, requester holds the victim's line: RDS from 106 took
         coarse line 001c040510 as its victim, 8 of its 8 present nodes invalidated
         with 8 acks, the requester invalidated

Logic and repairs
-----------------

The logic session adds 308 cells for the change: an inverter and an OR2 on
the ack count's ``ack_less_requester6``, the condition (NOR3 of
``victim_multicast6``, ``ack_less_requester6`` and ``requester_in_old6``), a
buffer and an inverter beside each of the eight ``lookup_node`` registers
(``request6.node``), 16 low and 16 high decoder gates, one OA31 at a leaf of
the has-destinations reduction, and an AO21 at the D pin of each of the 256
``alloc_mask`` registers. With the pointer and enable changes, 356 cells are
added and 28 removed.

==========================================  ==========  ==========  ==========
setup session at SS                         A           B           C
==========================================  ==========  ==========  ==========
worst slack through the new cells, before   -380.7 ps   +22.1 ps    +4.0 ps
worst slack through the new cells, after    +21.9 ps    +22.1 ps    +22.1 ps
cells added                                 845         8           14
cells resized                               465         3           3
nets routed again                           1,621       17          27
==========================================  ==========  ==========  ==========

Version A loaded the ``lookup_node`` registers with the decoder
itself; they also drive the pending table's line lookup, and their slew
rose to 485 ps. Its worst path on the global-route estimate read:

.. code-block:: text

   pipeline.lookup_node[6]$_DFF_P_/QN   fanout 16, 51.2 fF, slew 485.3 ps
   eco1_victim_58/Y (INVx1)              fanout 8, 39.6 fF, slew 591.8 ps
   eco1_victim_87/Y (AND5x1)             fanout 16
   eco1_victim_306/Y (AO21x1)            43.9 fF
   pipeline.alloc_mask[212]$_DFF_P_/D    slack -287.2 ps

In B and C a buffer and an inverter beside each register drive the
decoder, the decoder gates are x2, and the AO21 sits at the D pin. At FF the
new paths keep +18.0 ps of hold in both, and the repair added nothing. The stand-in's own worst
slacks (-18.9 ps setup at SS, -7.2 ps hold at SS and -9.1 ps at FF) are
those of 1.0 before its timing ECO and did not change.

Holding every 1.0 cell dont_touch in the repairs (commit 1273951) stopped
repair_design with RSZ-3006 (no buffer before the loads of the reset-tree net ``net11650``), so
1.0 cells on changed nets stay free. Setup repair now only swaps threshold
voltages and inserts buffers, a 1.0 cell that comes out at another width
gets its old master back (none did in the second trial), and every 1.0
cell stays locked in legalization.

Routing
-------

B's scratch route, 670 changed nets against 84,780 held ones,
went from 666 violations after round 0 to between 18 and 22 from round 9
on, and ended at 41 after round 20 (37 min, 16.1 GB): 21 end-of-line
keep-outs, 6 end-of-line spacings, 13 shorts and one spacing, between the
decoder's nets and held nets (``pipeline.destinations6[118]``, ``net9783``
and 14 more), the first of them on M2 around x = 242 to 246 um, y = 23 to
29 um. The placement loop had stopped
after a new cell's first connected pin, so the 16 high decoder gates sat
together beside the condition gate at (197, 26) um and the 16 low ones at
(226, 65) um, away from their loads. The session's last line failed on a
script edited while it ran, after it had written its wires.

In C, with every pin counted, the decoder gates sit among their loads (the
farthest load 88.1 um away, against 150.4 um in B). C's scratch route
(687 nets) read 682, 171, 153, 66, 53, 48 and 45 violations after rounds 0
to 6, at 20.8 GB, when it was stopped: the release build's detailed route
had been held for 17 min meanwhile, and the two would not fit in memory
together. No route try has taken up the held nets named in violations on
this change, so the route step now stops a try after 12 rounds, makes four,
and stops the stage if violations remain.

The release build's detailed route (below) then gave a stand-in from the
flow of this commit, and C ran on it with the route step of commit 01bb946
(11 threads). Logic as before (356 cells, 28 removed); setup repair added 22
cells, resized 3 and sent 39 nets to the router, with +9.0 ps through the
new cells before it and +18.5 ps after; hold at FF kept +19.9 ps through
them and needed nothing. The route tries went:

=====  ==========  ===========  =============================================
try    nets        violations   held nets named, taken up for the next try
=====  ==========  ===========  =============================================
1      695         26 (shorts,  21 (``_009502_``, ``net12449``,
                   25 on M2)    ``pipeline.destinations6[118]`` and more)
2      716         6            1 (``_048755_``); the sixth, a short on M2
                                between the decoder net ``eco1_victim_net_99``
                                and the clock leaf of pending entry 11's
                                mask, was also in try 1
3      717         1            none; the short of try 2 against the clock
                                leaf, again
=====  ==========  ===========  =============================================

The three tries took 26.5, 13.5 and 12.3 min, and their scratch sessions
peaked at 19.4, 17.2 and 17.3 GB. With no held net left to take up, that script stopped the stage
("the changed nets keep 1 violations after 3 tries"), 22 held nets having
been taken up. Clock nets are never taken up, so a short against a clock
wire at a new cell's pin stays. The route step now moves such a cell one
cell width east, with its old site blocked and every other cell locked,
before the next try; on that database it moved ``eco1_victim_99`` by 2.0 um
east and one row up. A fourth try, run by a test script that takes the
same nets up, applies the route step's move (from commit 5dbcbd2) to try
3's report and starts the same scratch session, routed the 717 nets with 0
violations after 7 rounds (10.6 min, 17.0 GB at most). The route step
itself, with its splice of the wires and antenna check, has not yet run
with the move.

Equivalence
-----------

``make eco1-synth`` of the patched RTL: 69,786 cells. Sign-off's
equivalence check of A's logic netlist against it proved the
ports, outputs, clocks, resets, macro inputs and 11,473 of 11,478
registers, the new logic among them, and left five undecided:
``dir_array.bank[0].slot[0]`` to ``slot[4].word_q[63]``, write-buffer parity
bits that the change does not touch. With the item in ``tb/pending`` as a
fault of the tool, the check reads OPEN. ``make check-cone-equiv-eco1``
proved all 24 parity registers of that netlist equal to the synthesized
ones in 10.7 s, and its broken variant (one XNOR of the cone made an XOR)
failed on them.

Repeatability
-------------

The release build started in a clean clone of 0717e09. Its placement equals
build A's (run 024) byte for byte, and its clock tree equals both clock
trees of run 024's reruns byte for byte. Global route run a second time from
its clock tree, in a folder of its own, gave the same cells, masters,
places, orientations, connections, pin order and guides; the two databases
differ in 1,107 bytes of their files. Both took the course of runs 018 and
023: -255.5 ps at SS before repair, +12.8 ps after it, 5.9% hold buffers.
Its detailed route ended with 0 violations after 8 rounds, and the build
was then stopped before its timing ECO, which could not have ended within
the session. Detailed route was not run twice. The stage times, with other
work beside them (the bench, synthesis of the patched RTL, the trials and a
CI rehearsal):

=============  ==========================================================
stage          time
=============  ==========================================================
synthesis      4.0 min
floorplan      0.3 min
placement      17.2 min
clock tree     17.4 min
global route   52.8 min (repairs on one thread)
detailed       2 h 27.9 min, of which 17.3 min held while a trial routed,
route          on 11 threads
=============  ==========================================================

Not run
-------

The route step from start to end with the move, the ECO on a real 1.0
final database, and the ECO's sign-off run.
