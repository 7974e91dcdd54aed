thistle-dir runs
================

Each run that decided something has a short record beside this file. Figures
are at SS (0.63 V, 100 C) with the sign-off margins in: 33 ps of setup
uncertainty, 5% derate on cells and nets and 10% on the macros. Before the
clock tree the clocks are ideal and the macro clock pins are shown at their
planned 50 ps early arrival, so hold here is only a first look. Overflow is
the share of routing tiles that global placement's congestion estimate finds
overflowed, DRC is the legality check of detailed placement, utilization is
cell and macro area over the core, and the SLVT share counts every cell but
the macros and taps.

.. list-table::
   :header-rows: 1

   * - run
     - label
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - cells
     - utilization
     - SLVT
     - commit
   * - 001
     - pending-24
     - synthesis, placement
     - -67.8 ps
     - -2.98 ns
     - not kept
     - not kept
     - not kept
     - not kept
     - 88,284 (synthesis)
     - not kept
     - not kept
     - uncommitted
   * - 002
     - pending-16
     - placement
     - -72.1 ps
     - -1.15 ns
     - +10.5 ps
     - 0.27%
     - legal
     - 24,666 um2
     - 70,888
     - 53.7%
     - 8.8%
     - 268daf8
   * - 003
     - fanout-limit
     - placement
     - +13.1 ps
     - 0
     - +9.2 ps
     - 0.26%
     - legal
     - 24,728 um2
     - 71,659
     - 53.9%
     - 8.8%
     - uncommitted
   * - 004
     - scan-held-placement
     - placement
     - +14.2 ps
     - 0
     - +8.2 ps
     - 0.29%
     - legal
     - 24,729 um2
     - 71,698
     - 53.9%
     - 9.0%
     - uncommitted
   * - 005
     - setup-repair
     - placement
     - +19.1 ps
     - 0
     - +10.4 ps
     - 0.26%
     - legal
     - 24,674 um2
     - 70,925
     - 53.7%
     - 8.8%
     - uncommitted
   * - 006
     - current-rtl
     - synthesis, placement
     - +16.4 ps
     - 0
     - +10.4 ps
     - 0.24%
     - legal
     - 24,716 um2
     - 71,371
     - 53.8%
     - 8.4%
     - 612178d
   * - 007
     - kept-way
     - synthesis, placement
     - +20.1 ps
     - 0
     - +10.3 ps
     - not read
     - legal
     - 24,835 um2
     - 72,394
     - 54%
     - 8.6%
     - 67b6abc

   * - 010
     - clock-tree
     - clock tree
     - -9.1 ps
     - -34.2 ps
     - -0.5 ps (FF)
     - not run
     - legal
     - 11,486 um2 cells
     - 81,627
     - not kept
     - 10.8%
     - uncommitted
   * - 011
     - route-derate
     - global route
     - not kept
     - not kept
     - not kept
     - 0 after derates
     - not run
     - not kept
     - not kept
     - not kept
     - not kept
     - uncommitted
   * - 012
     - gate-roots
     - clock tree
     - +0.7 ps
     - 0
     - +7.8 ps (FF)
     - not run
     - legal
     - 11,348 um2 cells
     - 79,586
     - not kept
     - 10.3%
     - 1aeaedb
   * - 013
     - global-route
     - global route
     - -0.5 ps
     - -1.4 ps
     - -4.2 ps (FF)
     - 0
     - not run
     - 11,384 um2 cells
     - not kept
     - not kept
     - not kept
     - 1aeaedb
   * - 014
     - routed-balance
     - global route, detailed route stopped
     - -28.0 ps
     - -967.6 ps
     - -1.9 ps (FF)
     - 0
     - 46,216 after round 1
     - 11,745 um2 cells
     - not kept
     - 56%
     - not kept
     - 5cc80f3
   * - 015
     - frozen-rtl
     - global route, detailed route stopped
     - -21.4 ps
     - -191.5 ps
     - -10.4 ps (FF)
     - 0
     - 5 to 27 in late rounds
     - 11,552 um2 cells
     - 81,690 (tree stage)
     - not read
     - 9.9%
     - 5cc80f3
   * - 016
     - leaf-split
     - global route
     - -0.3 ps
     - -0.3 ps
     - +5.0 ps (FF)
     - 0
     - not run
     - 11,548 um2 cells
     - not kept
     - not read
     - not kept
     - 0749f9d (before the derates)
   * - 017
     - pin-layer-derate
     - GDS, whole sign-off run
     - -52.4 ps (extracted)
     - -3,675 ps
     - -11.4 ps (FF)
     - 0
     - 35 (M6)
     - 11,466 um2 cells
     - 80,739 (final)
     - 56%
     - 10.0%
     - 0749f9d
   * - 018
     - grid-stacks
     - GDS, whole sign-off run
     - -21.6 ps (extracted)
     - -649 ps
     - -11.9 ps (FF)
     - 0
     - 0
     - 11,741 um2 cells
     - 84,206 (final)
     - 56%
     - 10.1%
     - b3fbecd
   * - 019
     - eco-route
     - ECO on run 018's routed block, GDS, whole sign-off run
     - +7.6 ps (extracted)
     - 0
     - -2.2 ps (FF)
     - 0
     - 0
     - 11,762 um2 cells
     - 84,413 (final)
     - 56%
     - 10.3%
     - 72584a3
   * - 020
     - clock-root
     - ECO again on run 018's routed block: root wire on M6 and M7, FF hold margin 12 ps; GDS, whole sign-off run
     - +8.4 ps (extracted)
     - 0
     - +3.1 ps (FF)
     - 0
     - 0
     - 11,801 um2 cells
     - 84,948 (final)
     - 56%
     - 10.2%
     - 6de33f1
   * - 021
     - clean-attempt
     - ``make signoff`` from a clean checkout; stopped in the ECO route by DRT-1231, then by the machine
     - +5.1 ps (global route, repaired)
     - 0
     - +10.8 ps (FF, global route)
     - 0
     - 0 (route stage)
     - 11,702 um2 cells (global route)
     - 72,140 (placed)
     - not kept
     - 7.8% (placed)
     - d71fa4c
   * - 022
     - clean-rebuild
     - ``make signoff`` from a clean checkout; the ECO route stopped by DRT-1231 in four tries, then by hand
     - +5.1 ps (global route, repaired)
     - 0
     - +10.8 ps (FF, global route)
     - 0
     - 0 (route stage)
     - 11,752 um2 cells (ECO, before its route)
     - 72,140 (placed)
     - not kept
     - 7.8% (placed)
     - ae9cece
   * - 023
     - clean-release
     - ``make signoff`` from a clean checkout, end to end: GDS, whole sign-off run, own checks; then the ``--record`` and ``--release`` runs on its database
     - +8.6 ps (extracted)
     - 0
     - +6.0 ps (FF)
     - 0
     - 0
     - 11,800 um2 cells
     - 84,940 (final)
     - 56.5%
     - 10.2%
     - c6561e0
   * - 024
     - repeatability
     - a clean build of 750acc6 to the ECO's route, and each stage run again from its saved input
     - +5.1 ps (global route estimate)
     - 0
     - +10.8 ps (FF, estimate)
     - 0
     - 0 (detailed route)
     - 11,702 um2 cells
     - 90,685 (global route)
     - not kept
     - not kept
     - 750acc6, then ab1adcd
   * - 025
     - eco1-trial
     - ECO 1 on build A's routed database: logic change, repairs, route of the changed nets, finish
     - +21.5 ps through the new cells (extracted)
     - not kept
     - +42.7 ps through the new cells
     - 0
     - 0
     - 54 cells added, 28 removed
     - not kept
     - not kept
     - not kept
     - 8a35838
   * - 026
     - eco1-coarse-victim
     - ECO 1 with the coarse-victim change on build A's routed database and on the release build's: logic change, repairs and route tries; global route repeated from the release build's clock tree
     - +22.1 ps through the new cells (SS, extracted and estimated)
     - not kept
     - +18.0 ps through the new cells (FF)
     - 0
     - 41 and 45 on build A's; 26, 6, 1 and 0 in four tries on the release build's
     - 356 cells added, 28 removed
     - not kept
     - not kept
     - not kept
     - 1273951 to 5dbcbd2
   * - 027
     - clean-signoff
     - one ``make signoff`` from a clean checkout: 1.0 rebuilt and signed off, then ECO 1 on its final database with a route-step move and threshold-voltage swaps after the route
     - +10.2 ps (ECO 1, sign-off)
     - 0
     - +4.7 ps at FF
     - 0
     - 89 by sign-off's routing check on ECO 1's database (its scratch route: 15 and 0 in two tries)
     - 11,836.0 um2
     - 85,285
     - 56.6%
     - 10.2%
     - ab3aa93 (1.0), 4ed9c2e to 199c710 (ECO 1)
   * - 028
     - eco1-route
     - ECO 1's route made again in run 027's folder, each try's wires checked on the database by the router's own check, with the held wires near the change drawn as obstructions in the scratch route
     - not reached
     - not reached
     - not reached
     - 0
     - 10 markers between two changed nets after try 3 (try 1: 48; run 027: 89 by sign-off)
     - not reached
     - not reached
     - not reached
     - not reached
     - d547c55 (ECO 1's route), run 027's 1.0 stages
   * - 029
     - eco1-mends
     - the two new mends' gate change on 1.0's synthesized netlist, proved by sign-off's equiv against a synthesis of the frozen RTL with only those mends; 1.0 rebuilt from a clean checkout through global route
     - +12.8 ps (1.0 at global route)
     - 0
     - +8.3 ps at FF (1.0 at global route)
     - 0
     - not reached
     - not kept
     - 72,140 placed, 82,166 after the tree
     - not kept
     - 10.0% after the tree
     - e79baaf (1.0 stages), dea598c (ECO 1)
   * - 030
     - eco1-route-rule
     - the new tests on both synthesized netlists; the route step's take-up of held nets over a new cell's pins; 1.0 rebuilt from a clean checkout through global route (detailed route not finished)
     - +12.8 ps (1.0 at global route)
     - 0
     - +8.3 ps at FF (1.0 at global route)
     - 0
     - not reached
     - not kept
     - 72,140 placed, 82,166 after the tree
     - not kept
     - 10.0% after the tree
     - cb77794 (1.0 stages), 2a6de2b (route step)
   * - 031
     - stage-archive
     - 1.0 rebuilt from a clean checkout through detailed route (0 violations, other counts per round than run 027's) and kept in a stage archive
     - +12.8 ps (1.0 at global route)
     - 0
     - +8.3 ps at FF (1.0 at global route)
     - 0
     - 0 after detailed route
     - not kept
     - 72,140 placed, 82,166 after the tree
     - not kept
     - 10.0% after the tree
     - d7a409b (1.0 stages), fa675f4 (archive)
   * - 032
     - timing-eco
     - 1.0's timing ECO on run 031's build: four repair sessions, route try 1 stopped by DRT-1231, try 2 from guides stopped at landing in its fourth round
     - -3.5 ps before the route (1.0, clock-root session)
     - -12.0 ps before the route
     - +12.0 ps at FF before the route (1.0)
     - 0 (run 031's global route)
     - 6,359 router violations after try 2's third round
     - 11,801.0 um2 of cells before the route
     - not kept
     - not kept
     - not kept
     - 72ce1bd (1.0 stages as d7a409b)
   * - 033
     - final-and-eco1
     - 1.0's timing ECO and final stage on run 031's build from the route archive, its sign-off, and ECO 1's five changes on that final database (the session ended in ECO 1's sign-off run)
     - +8.4 ps (1.0, sign-off); ECO 1's finish -0.3 ps
     - 0 (1.0, sign-off)
     - +3.1 ps at FF (1.0, sign-off)
     - 0 (run 031's global route)
     - 0 by sign-off's routing check (1.0); ECO 1's route 0 after five tries
     - 11,801.0 um2 (1.0)
     - 84,948 (1.0), 85,301 (ECO 1)
     - not kept
     - 10.2% (1.0), 10.3% (ECO 1)
     - 57654a0 (1.0 stages to detailed route as d7a409b)
   * - 034
     - eco1-signoff
     - ECO 1's five changes laid out on the 1.0 final database of archive/1.0-final by one make signoff, routed clean in five tries, and signed off: 27 checks passed, record failed for want of a row, equivalence open on its 'tool:' row
     - +5.7 ps (ECO 1, sign-off)
     - 0
     - +0.5 ps at FF (ECO 1, sign-off)
     - 0 (run 031's global route)
     - 0 by sign-off's routing check on ECO 1's database
     - 11,837.7 um2
     - 85,301
     - 56.6%
     - 10.3%
     - 5839790 (1.0 stages to detailed route as d7a409b, to final as 57654a0)
   * - 035
     - random-starts
     - the gate-level bench of 1.0 and ECO 1 from 64 random starts (1.0's resets run fails from 14 on the archived final netlist, ECO 1 passes every run tried from all 64), the pointer moves traced on the RTL, and make signoff from a clean clone starting from both stage archives: 1.0 SIGNOFF OPEN, ECO 1 SIGNOFF OPEN with 28 passed and only equivalence open on its 'tool:' row
     - +5.7 ps (ECO 1, sign-off)
     - 0
     - +0.5 ps at FF (ECO 1, sign-off)
     - 0 (run 031's global route)
     - 0 by sign-off's routing check on ECO 1's database
     - 11,837.7 um2
     - 85,301
     - 56.6%
     - 10.3%
     - 74e485e (databases of archive/1.0-final and archive/1.1-final)

Runs 002 to 005 used the netlist synthesized before the kind gate on the
pending mask match, run 006 the RTL of 47b4792, and run 007 the RTL with the
kept-way hold of 67b6abc. The layout after run 006 is
shown below.

.. image:: placed.png

The floorplan, the placement density and the routed layout of run 023, made
by ``make pictures`` in its build folder (the floorplan picture is the same
file as run 018's):

.. image:: floorplan.png

.. image:: density.png

.. image:: routed.png
