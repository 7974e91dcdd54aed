thistle-dir release 1.0
=======================

Release 1.0 is the block of commit c6561e0, built by one ``make signoff``
from a clean checkout of that commit (run 023) and judged by the whole
sign-off run and by the release run, ``signoff run signoff/thistle_dir.toml
--release``, both of which ended SIGNOFF PASS on its final database (28 and
29 checks passing; ``runs/023/signoff.txt`` and ``release.txt``). The notes
were added in commit 750acc6, which from c6561e0 changes only documents, run
records, the empty open-items list and the documents check, so a clean
``make signoff`` of it builds the same design with the same flow. Every
figure below is from run 023.

Release 1.0 is superseded by release 1.1, which is 1.0 with ECO 1, for three
faults that bench tests now show on 1.0. A miss answered ``RETRY`` (or
``ERROR``) still advances its bank's victim pointer, so a later miss evicts
another line than the interface's rule names. In the first cycle of the
synchronized core reset a buffered word can still be written to a directory
macro and an issued read can still enable one. The invalidation of a coarse
victim leaves out the requester of the miss, whose copy of the evicted line
then outlives the entry (ECO1-S1 of the design review). The specification's
RTL freeze section lists the change. Release 1.1 has not yet been signed off
from a clean checkout.

The block
---------

thistle-dir is one slice of the sparse directory of a multi-socket directory
controller. It holds 4,096 directory entries for up to 256 caching agents in
16 SRAM macros (fakeram_256x64), keeps 256 full sharer vectors in an overflow
pool of two more (fakeram_256x128), answers every request from the home agent
exactly eight cycles after taking it, sends invalidations and forwards as
one multicast, and counts their acknowledgments in a pending table of 16
entries. Its policy, pool-occupancy and parity-error registers sit behind an
AHB-Lite port on its own 450 MHz clock. The controller places 16 slices,
interleaved by line address.

The block is one flat hard macro of 318.384 x 144.720 um in ASAP7, closed at
900 MHz at SS (0.63 V, 100 C), with full scan in 16 chains. Signals are
routed on M2 to M7, pins lie on M4 to M6, and power is an M8 and M9 mesh
brought to the rails by M5 straps every 5.4 um, with the supply pins on M9.

Figures
-------

The figures of the whole sign-off run (``runs/023/signoff.txt``) and of the
project's own checks on the same database, at SS (0.63 V, 100 C) with OCV
and 33 ps of setup uncertainty unless stated:

==============================  ==============================================
figure                          run 023
==============================  ==============================================
setup, worst slack              +8.6 ps at SS, +168.1 ps at TT, +228.4 ps at
                                FF, in both modes
hold, worst slack               +15.9 ps at SS, +13.3 ps at TT, +6.0 ps at FF
clock ``clk``                   skew 52.6 ps and insertion delay 342.5 ps at SS
                                (at most 80 and 350 ps), macro pins included
hashed request rate             0.951 a cycle (at least 0.75)
response latency                8 cycles for every response
cells                           72,274 at synthesis, 84,940 in the final
                                database; 18 macros
die                             318.384 x 144.720 um, 46,076.5 um2
utilization                     53.0% at the start, 56.5% in the final database
SLVT share, hold buffers        10.2% of cells; hold buffers 6.3% of cell area
routing                         0 violations, 855,620 um of wire on M2 to M7
slew                            0 pins over 320 ps, worst 298.7 ps
static IR drop                  VDD 1.67%, VSS 1.53% (at most 2% a rail)
power                           127.8 mW on the bench workload at TT, 104.2 mW
                                of it in the macros
DRC, LVS                        no marker outside the stock rules on the
                                default draw and seeds 11 to 15; no short
                                or open
coverage, mutants               99.5% of lines, 97.4% of branches; 29 of 30
                                and 19 of 20 mutants caught
==============================  ==============================================

Hand-off files
--------------

``make handoff`` writes the package from the final database into
``build/flow/handoff``, and ``make check-handoff`` holds every file to that
database through the SHA-256 manifest. The integration notes describe each
file and what the integrator must provide.

==========================================  ==========================================
file                                        contents
==========================================  ==========================================
``thistle_dir.gds``                         layout; the SRAM macros are empty cells
                                            with the names and outlines of the kit's
                                            abstracts
``thistle_dir.lef``                         abstract: pins on M4 to M6, M1 to M7
                                            blocked, supply pins on M9
``thistle_dir_func_SS.lib`` and the five    timing models of both modes at SS, TT and
other mode and corner views                 FF, one session each
``thistle_dir.v``, ``thistle_dir_pg.v``     gate netlist without and with supplies
``thistle_dir.spef``                        parasitics, one extraction corner
``thistle_dir_func.sdc``,                   plain SDC of each mode
``thistle_dir_shift.sdc``
``pin_order.txt``                           pin order by edge
``thistle_dir_clock.rpt``                   clock arrival and worst slack at each of
                                            the 18 macros, SS and FF
``thistle_dir_power.txt``                   power by group and rail, static IR drop
``manifest.sha256``                         SHA-256 of every other file and the name
                                            of the database
==========================================  ==========================================

Known weaknesses
----------------

- The cell count is 1.5 times the requirements' estimate of about 48,000.
  The pending table costs about 2,100 cells an entry where the plan allowed
  790, and its depth is at 16, the lowest allowed. The locked limit of
  96,000 cells is met.
- The bench predicts every response, but in three cases it accepts either
  of two outcomes, since its model cannot know the slice's choice: the way
  that a miss takes, the answer to a write-back from an absent node of a
  coarse group, and a request one cycle behind an older one on the same
  line whose entry was coarse only before the older request. A test of the
  whole controller must allow the same freedom.
- Two mutants of the sign-off's draw survive the bench: the read enable of
  the upper pool macro held at 1 (it costs power only), and the reset term
  of one write-buffer slot's valid held at 0 (undone by the next cycle of
  any legal reset).
- Two points were found by reading the RTL and have not been simulated: a
  miss that is later answered ``RETRY`` still advances its bank's victim
  pointer, and in the first cycle of the synchronized reset a directory
  macro can still be enabled. Since this release, bench tests have shown
  both, the first at the ports through the victim's line in the multicast,
  and release 1.1 fixes them.
- The macros are clocked 27 ps before the mean register at SS, where
  the plan asked for about 50 ps.
- Power and IR drop rest on the kit's generic memory views and on the
  requirements' estimates of 3 and 5 mW a macro, so they are estimates.
- The kit's extraction rules have one corner, so every corner is timed on
  the same parasitics.
- The DRC deck draws 96 of the die's 480 windows a run; five more draws
  (seeds 11 to 15) ran on the same GDS. A window that no draw took has not
  been checked.
- The SRAM macros are empty cells in the GDS, with the kit's abstracts'
  names and outlines; the integrator's memory views replace them.
