006 current-rtl
===============

This is the flow's own run (``make place``) with the repair of run 005 in
``flow/place.tcl``, on the committed RTL. The RTL had changed since the netlist
of runs 002 to 005 (the pending entry's mask match is now gated by its kind),
so synthesis and the floorplan ran again. Synthesis gave 71,425 cells and the
same core of 317.79 x 144.45 um.

The kind gate sits on the lookup path, and setup repair started 44 ps lower
than in run 005:

::

  [INFO RSZ-0094] Found 105 endpoints with setup violations.
        0* | ... |  -108.449 |  -1584.1 |  -3367.9 |  105 | pipeline.node7\[5\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 603 instances: 178 up, 0 up match, 0 down, 425 VT
  [INFO RSZ-0040] Inserted 39 buffers.
  worst slack max 16.4
  tns max 0.0
  place: 71371 cells, 8.4% SLVT

Repair met the 20 ps margin and detailed placement cost 4 ps of it. The
lookup path into commit now has +29.1 ps. The worst path is the same-set
forwarding of the commit stage's state into the update stage's vector, at
+16.4 ps: it runs from ``state7`` at x = 176 um east to the update logic at
x = 225 um, back to x = 184 um and down to ``vector6[212]``. Next come the ack
decode into the completion queue (``ack_data_q`` to ``cmp_used``, +27.0 ps),
which spans the height of the east region, and ``cmp_ready`` into the pending
table's ``alloc_index`` (+28.4 ps).

==================  ==========  ==========
figure              run 002     run 006
==================  ==========  ==========
WNS at SS           -72.1 ps    +16.4 ps
TNS at SS           -1.15 ns    0
hold (ideal clock)  +10.5 ps    +10.4 ps
overflowed tiles    0.27%       0.24%
cells               70,888      71,371
area                24,666 um2  24,716 um2
utilization         53.7%       53.8%
SLVT                8.8%        8.4%
place stage         13.1 min    13.4 min
==================  ==========  ==========

Electrical checks after placement show no slew, capacitance or fanout
violation, and ``make check-floorplan`` passes. Hold was not repaired, since
the clocks are still ideal. The layout is in ``placed.png``: the directory
field's west spine holds few cells, and the pending table fills the east
region from the pool pair to the east edge.

The lookup path needs 108 ps of repair at placement, which leaves the clock
tree and routing little to spend. Registering the decoded lookup node one
stage earlier, in the count-stage register, would remove the 280 ps of node
fan-out and decode from it without changing behaviour.
