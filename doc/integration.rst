thistle-dir integration notes
=============================

thistle-dir is one slice of the sparse directory of the controller. It sits
between the coherence pipe, which sends it requests on the west, and the
fabric port, which takes its responses, multicasts and completions and
returns acknowledgments on the east. The controller places 16 slices,
interleaved by line address bits 3:0, and each slice must be told its number
in ``CONTROL.slice``.

The block is a flat hard macro, planned at 309 x 140 um with 18 SRAM macros
inside. The outline is fixed at RTL freeze and these figures are planned
until then. Signals use M1 to M7 inside, pins are on M4 to M6, and power is
on M8 and M9 with the supply pins on M9. The controller routes nothing over
the block, since M1 to M7 are full of its signals and M8 and M9 carry its
power mesh.

Field maps, the protocol, the registers and the port timing are given in the
interface specification. These notes cover what the integrator must provide
and what the hand-off package contains.

Pins
----

Pins are placed by the block's pin order, which is part of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 8 60 8 12

   * - side
     - pins
     - count
     - layers
   * - west
     - ``req_valid``, ``req_ready`` and ``req_data``, centered on the request
       register
     - 82
     - M4, M6
   * - east
     - ``rsp_*``, ``inv_*``, ``ack_*`` and ``cmp_*`` in groups
     - 406
     - M4, M6
   * - north
     - AHB-Lite (``hsel`` to ``hrdata``), toward the east end over the front
       end
     - 86
     - M5
   * - south
     - ``clk`` at the middle with ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` beside it, ``hclk`` and ``hresetn``
       toward the east end
     - 38
     - M5

Every output comes from a register at its edge, and every input is
registered near its pins, so the block asks little of the wiring outside.

=========================================  ============  ============
ports                                      input delay   output delay
=========================================  ============  ============
``req_valid``, ``req_data``                444 ps
``ack_*``, ``inv_ready``, ``cmp_ready``    556 ps
``req_ready``, ``rsp_*``, ``inv_*``,                     500 ps
``cmp_*``
AHB-Lite                                   1,111 ps      1,111 ps
=========================================  ============  ============

Clocks
------

=========  ==========  ======================================================
clock      frequency   notes
=========  ==========  ======================================================
``clk``    900 MHz     one tree inside, insertion delay at most 350 ps
                       including the macros, skew at the flops at most 80 ps
``hclk``   450 MHz     asynchronous to ``clk``, reaches the AHB front end and
                       one side of the register bridge only
scan       100 MHz     shift on both clock pins, 16 chains, chain 15 on
                       ``hclk``
=========  ==========  ======================================================

The Liberty model gives the insertion delay from each clock pin, so the
controller's tree can balance the block against its neighbours. The clock
report lists the arrival at every macro and the worst setup and hold slack
into and out of it at SS and FF.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside. Each must be held low for at least 20 ns (18 ``clk``
and 9 ``hclk`` cycles) with its clocks running.

===========  =================================================================
reset        what the controller sees
===========  =================================================================
``rst_n``    ``req_ready`` falls within 3 ``clk`` cycles of the pin. A request
             taken in those cycles is lost without a response, so the home
             agent is reset with the slice. No response, multicast or
             completion follows. ``req_ready`` rises 256 to 260 cycles after
             the pin rises, once the directory has been cleared. Register
             accesses get ERROR until then. The registers return to their
             reset values.
``hresetn``  Only the AHB side is reset. The directory keeps running. An
             access in progress is abandoned.
===========  =================================================================

A reset of the core clears every pending entry, so the fabric should drop
acknowledgments still on their way to the slice. Any that arrive are
ignored.

Obligations of the environment
------------------------------

The slice never waits after a request is accepted, and it frees pending
entries only when their completions are taken. The environment must keep
the following rules, or the slice will retry a line forever or lose
coherence.

- The home agent takes a response in every cycle without backpressure, and
  sends every RETRY request again.
- The fabric keeps taking multicasts and completions. A stalled
  ``inv_ready`` or ``cmp_ready`` fills the pending table, after which every
  request that needs an entry is retried.
- Each destination in a multicast mask acknowledges exactly once, with the
  acknowledgment kind allowed for the multicast kind.
- A destination acknowledges an INVALIDATE_WB only after its data has been
  written to memory, and a forward only after the data has been sent.
- An acknowledgment may not arrive in the same cycle as its multicast's
  handshake, so the path from ``inv_data`` to ``ack_data`` must take at
  least one cycle.
- The acknowledgment port takes one acknowledgment a cycle. The fabric must
  merge the acknowledgments of a wide multicast into that stream, so a
  coarse invalidation of 256 nodes takes at least 256 cycles to complete.
- The home agent holds back a writable grant (``DATA_MOD`` or ``UPGRADE``
  with acks not 0, ``DATA_AFTER``, and ``WRITE_OK`` with acks not 0) until
  the named pending entry completes.

Register programming
--------------------

The AHB-Lite slave decodes ``haddr[11:0]``, a 4 KB window, and takes only
word accesses. The fields are defined in the interface specification.

==============  =============================  ====  =============================================
offset          register                       type  integrator action
==============  =============================  ====  =============================================
0x000           ``CONTROL``                    RW    write the slice number, and the hash if used,
                                                     after every core reset and before the first
                                                     request
0x004           ``STATUS``                     RO    live flag, pending table full
0x008           ``POOL``                       RO    vectors in use and their peak
0x00C           ``PARITY_ERRORS``              RW    entry and request parity errors, a write
                                                     clears them
0x010           ``PARITY_WHERE``               RO    location of the last entry parity error
0x014           ``DROPPED_ACKS``               RW    dropped acknowledgments, a write clears it
0x020 to 0x03C  ``PRESENT0`` to ``PRESENT7``   RW    clear the bits of nodes that do not exist
                                                     before the first request
==============  =============================  ====  =============================================

The present-node mask resets to all ones. A system with fewer than 256
agents must clear the absent nodes, because a coarse invalidation would
otherwise wait for them forever. Every other offset answers ERROR.

Power
-----

The planned power is about 88 mW (58 mW in the macros and about 30 mW in the
logic). The block expects one VDD and one VSS bump per 40 x 40 um above it,
each on the M9 straps of the block. Its static IR drop of at most 2% per rail
is measured from those bump points, so the drop in the package and the bumps
adds to it and belongs to the chip's budget.

Hand-off package
----------------

``make handoff`` builds the package from the final routed database into the
``handoff`` folder of the build (``build/flow/handoff`` by default), and
``make check-handoff`` holds every file of it to that database. The check
fails when a file is missing or outside the list below, when a hash in the
manifest is wrong, or when the ports, pins or macros of a view differ from
the database. It also fails when a constraint file is not plain SDC on the
netlist's own port and pin names.

=============  ===========================  =====================================
view           file                         written by
=============  ===========================  =====================================
layout         ``thistle_dir.gds``          KLayout, from the routed DEF and the
                                            ASAP7 cell layouts
abstract       ``thistle_dir.lef``          OpenROAD, from the routed block,
                                            with every layer that the block uses
                                            blocked over the outline
timing model   ``thistle_dir_SS.lib``,      OpenSTA, from the routed netlist and
               ``thistle_dir_TT.lib``,      SPEF with the functional constraints,
               ``thistle_dir_FF.lib``       one session a corner
netlist        ``thistle_dir.v``            OpenROAD, routed, with scan, without
                                            fill and tap cells
parasitics     ``thistle_dir.spef``         OpenRCX on the routed block
constraints    ``thistle_dir_func.sdc``,    OpenSTA, from the block's own
               ``thistle_dir_shift.sdc``    constraints of each mode read on the
                                            routed block at SS
pin order      ``pin_order.txt``            the block's written pin order, which
                                            the pin placement reads
clock report   ``thistle_dir_clock.rpt``    the block's clock report script, SS
                                            and FF with OCV
manifest       ``manifest.sha256``          SHA-256 of every other file
=============  ===========================  =====================================

The constraint files are the block's constraints of each mode as OpenSTA
reads them once the clock tree is built, with propagated clocks. Times are in
ps and loads in fF. Every input keeps the BUFx4_ASAP7_75t_L driving cell that
the port budgets assume. Each input and output delay is given from the clock
arrival at one register pin (``-reference_pin``), the one nearest the mean
arrival of its clock at SS, so the budgets in the table above count from the
clock as the block's registers see it rather than from the clock pin. These
pins are names of the shipped netlist, so the files go with that netlist
only. The timing models are written without the driving cell, because
OpenSTA would add it to every arc from an input.

The SRAM macros in the GDS are empty cells with the names and outlines of
fakeram_256x64 and fakeram_256x128, since the kit has abstracts only for
them. The integrator's memory views replace them.
