# thistle-dir

thistle-dir is the sharer-vector compression slice of a multi-socket directory
controller. It holds 4,096 sparse-directory entries for up to 256 caching
agents in 16 SRAM macros, keeps 256 full sharer vectors in an overflow pool of
two more, answers every request from the home agent exactly eight cycles after
taking it, and sends invalidations and forwards as one multicast whose
acknowledgments it counts in a pending table. Its registers sit behind an
AHB-Lite port. The block is one flat level in ASAP7, aimed at 900 MHz at the
SS corner (0.63 V, 100 C).

Release 1.1 is release 1.0 with ECO 1: a patch to the frozen RTL
(`eco/eco1.patch`) and a functional ECO on the signed-off 1.0 database
(`flow/eco1.tcl`). It supersedes 1.0, whose bench now shows five faults
against the interface specification. A miss answered `RETRY` (or `ERROR`)
still advances its bank's victim pointer, so a later miss evicts another line
than the interface's rule names. In the first cycle of the synchronized core
reset a buffered word can still be written to a directory macro and an issued
read can still enable one. The invalidation of a coarse victim leaves out the
requester of the miss, whose copy of the evicted line then outlives the entry
(ECO1-S1, found while the change was reviewed). A `CONTROL` write of a new
hash or slice value performed in the cycle after the first request's
handshake is taken although the request used the old value. A request two
cycles behind one that makes an SM line SC coarse takes the line as SM, and
when retried passes that on, so a later read is forwarded to a node that
holds nothing. ECO 1 advances the pointer only for a response with the
victim flag, holds every macro enable low through the synchronized reset,
adds the requester to a coarse victim's destinations and ack count, sets
`STATUS.live` at the first handshake, and takes a two-cycle-older holder's
state from its commit register. The specification's RTL freeze section and
the integration notes give the changes, and the design review two readings
of the first three.

Release 1.1 is not signed off. ECO 1's patch and layout ECO (commit
dea598c and later) carry all five changes, and the layout ECO of the five
has not yet run on a 1.0 final database. Run 029
(`runs/029-eco1-mends.rst`) proved the gate change of the last two on
1.0's synthesized netlist with sign-off's equivalence check. Run 030
(`runs/030-eco1-route-rule.rst`) ran the bench on both synthesized
netlists (1.1's passes all twelve runs; 1.0's fails the six that
`tb/pending` lists). Run 031 (`runs/031-stage-archive.rst`) rebuilt 1.0
from a clean checkout through detailed route (0 violations, but with other
counts after each round than run 027's) and keeps that build in a stage
archive (below), so that the timing ECO, the final database and ECO 1 can
go on from it on another machine; no session has reached 1.0's final
database since run 027. Run 032 (`runs/032-timing-eco.rst`) ran the
timing ECO on that build, and its route was still in its second try when
the session had to end. The last
ECO 1 database, run 027's, carried the first three changes: its sign-off
run passed setup, hold, clocks, power, IR drop, the gate-level bench, the
frozen ports, pins, pin order, outline and clock tree and the ECO's goals,
and failed on its route, whose changed nets had 89 violations by
sign-off's routing check. Run 028 (`runs/028-eco1-route.rst`) found why
(the router's checks do not see corner spacings and via-enclosure shorts
against nets held as special wiring) and rebuilt the route step, which
now checks each try's wires in the database with the router's own check
and draws the held wires near the change as obstructions; three tries
left 10 markers, all between changed nets, and rerouting their nets left
8, at the A2 and B pins of two new AO21 gates. Since commit 2a6de2b the
route step takes up the held nets over the pins where two changed nets
meet, and moves the cell only if there are none; no routed database has
tried that yet. No `--record`
or `--release` run has been made for 1.1.

Sign-off's equivalence check leaves the parity bits of a few write-buffer
words undecided on ECO 1's netlist, which the signoff command's SAT engine
cannot settle for XOR trees that the two syntheses shaped differently.
That item is open in `tb/pending` with a reason that starts with 'tool:',
and our own check, `make check-equiv-points-eco1`, stands in for it after
the ECO's sign-off run. `checks/equiv_points.py` fails unless every point
that sign-off's equivalence check left unproved is an undecided next state
of one of the 24 write-buffer parity registers (a register that differs, any
other register, a missing or unread points file all fail), and
`checks/cone_equiv.py` proves those 24 equal to the patched RTL's netlist by
BDD. Their broken variants fail on a copy of the final database with one
other register made to differ, and on a copy with one XOR turned into an
XNOR. With that item open, the ECO's
release run cannot end SIGNOFF PASS.

Release 1.0 is the block of commit c6561e0, built by one `make signoff`
from a clean checkout (run 023). On its final database the whole sign-off
run ended SIGNOFF PASS (28 checks passing), and so did the run with
`--record` (28) and the release run with `--release` (29, the record check
among them); their outputs are in `runs/023/`, and the project's own checks
passed, with every broken variant failing as it should. Its release notes
are in `doc/release_notes.rst`. The targets table below is release 1.0's.

![Routed layout of run 023: M5 to M7 above, M2 to M4 below, with the 16 directory macros in facing pairs along the north and south edges and the pool pair east of them](runs/routed.png)

![Floorplan: macros named, keep-outs, pins by edge, M5 straps and the M8 and M9 mesh](runs/floorplan.png)

![Placement density of run 023's final database, 5 x 5 um bins](runs/density.png)

## Targets

These are release 1.0's figures. Every figure comes from run 023: commit c6561e0, built by one `make signoff`
from a clean checkout, judged by its whole sign-off run
(`runs/023/signoff.txt`) and by our own checks on the same database. Times
are at SS with OCV and 33 ps of uncertainty unless stated.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 900 MHz (1,111 ps) | setup +8.6 ps at SS, +168.1 ps at TT, +228.4 ps at FF, met in both modes (signoff slack, extracted) | runs/023 |
| hold | not negative at every corner | +15.9 ps at SS, +13.3 ps at TT, +6.0 ps at FF, in both modes (signoff slack) | runs/023 |
| hashed request rate | at least 0.75 a cycle | 0.951 served a cycle at PEND_DEPTH 16 | signoff bench, goals |
| response latency | 8 cycles | every response at exactly 8, max 8 | signoff bench, goals |
| coverage | 90% of lines and branches | 99.5% of lines, 97.4% of branches | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | signoff mutants |
| one request a cycle on alternating banks | 1.0 | 1.0, same-set requests back to back | bench bank_alternate |
| cells | about 48,000, an estimate; the locked limits give 96,000 | 72,274 synthesized at PEND_DEPTH 16, the lowest depth allowed and the nearest to the estimate, 1.5 times it: pending table 33,625 (about 2,100 an entry for the per-bit mask update, two mask reads and the multicast select, where the plan allowed 790), directory array 10,666, pool 5,009; 84,940 in the final database, 65,019 logic cells by sign-off's count (buffers and ties aside) against the locked 96,000. The specification now plans the measured count | unit-cells, signoff size |
| die area | at most 46,077 um2 | 46,076.5 um2 (318.384 x 144.720 um, frozen) | signoff goals |
| outline, starting utilization | frozen at RTL freeze: 318.384 x 144.720 um (2.2:1) from 53% | die and core 318.384 x 144.720 um, which check-floorplan and check-layout hold exactly in database units; 53.0% starting, 56.5% in the final database | check-floorplan, check-layout |
| SLVT share | at most 28% | 10.2% (8,623 of 84,940 cells) | check-layout |
| skew, insertion delay | 80 ps, 350 ps | clk 52.6 and 342.5 ps at SS, 46.2 and 275.5 ps at TT, 47.9 and 240.6 ps at FF; hclk 3.1 and 116.5 ps at SS; macro pins included, extracted, no derates | check-clock |
| hold buffers | under 10% of cell area | 6.3% (739.9 of 11,799.8 um2) | check-layout |
| routing, layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, 0 violations (route stage after 8 rounds; the ECO's second route try, every signal net from its guides, after 8); power on the M8 and M9 mesh, brought to the rails by M5 straps every 5.4 um | signoff routing |
| pins | M4 to M6, sides by the pin order | 612 pins on their sides and layers | check-layout |
| scan | 16 chains, 15 on clk and 1 on hclk | shift simulation through all 16 chains on the final netlist: 759 or 760 flops on chains 0 to 14, 80 on 15 | check-scan |
| port budgets, uncertainty | 444/556/500/1,111 ps, 33/8 ps | signoff sdc, constrained and exceptions pass | runs/023 |
| slew | within Liberty's limits | 0 pins over 320 ps at every corner, worst 298.7 ps at FF and 298.6 ps at SS | signoff electrical |
| static IR drop | 2% a rail | VDD 1.67% (11.7 mV), VSS 1.53% (10.7 mV) | signoff ir |
| DRC, LVS | clean | no marker outside the stock rules on the default draw of 96 of 480 windows and on seeds 11 to 15 (runs/023/drc_seeds.txt); LVS: no short or open of 86,396 nets, 614 ports labelled | signoff drc and lvs |
| power | recorded | 127.8 mW on the workload at TT, 104.2 mW of it in the macros (generic memory views) | signoff power |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbench and behavioural macro models |
| `model/` | Python reference model, and the Murphi protocol models in `model/murphi/` |
| `flow/` | constraints by mode, ORFS synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table, models, release notes |
| `runs/` | run records and the layout picture |
| `archive/` | stage archive of a 1.0 build through detailed route, with its manifest (written by `flow/archive.py`) |
| `tests/cases/` | inputs that the project's own checks use |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog (`iverilog`, for the scan shift and four-state checks), KLayout, Python 3 with docutils, tar and zstd (for the stage archive), and `rumur` for the
protocol models (`apt-get install rumur`, outside CI).

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs `make function` (the signoff lock, design, bench, mutant and coverage checks
of release 1.0), the check that ECO 1's design file follows `design.json` (and its
broken variant), `make bench-eco1` (the lock, design and bench checks of release 1.1
on the patched RTL), `make place` (ORFS synthesis, floorplan, power grid, pins, scan and placement),
`make early` (signoff's early check of constraints and taps on the placed
database), `make check-floorplan` on the placed database and on a damaged copy
that it must reject, `make check-archive` and `make check-archive-broken`
(the stage archive against its manifest, and a restore that must fail), and
`make check-docs`. Other targets:

| target | what it does |
|---|---|
| `make bench` | signoff lock, design and bench checks only |
| `make model` | both Murphi models, each under five minutes |
| `make lint` | Verilator lint of the RTL |
| `make eco` | clock tree, global and detailed routing, then the timing ECO: slew, setup and hold repaired on the extracted layout one corner a session, the clock's root wire lifted to M6 and M7, the changes routed, and setup again by threshold-voltage swaps on the routed result |
| `make final` | everything to the ECO, then fill, extraction and the GDS |
| `make eco1-rtl` | the patched RTL of release 1.1 in `build/eco1/rtl` |
| `make eco1-synth` | synthesis of the patched RTL with the 1.0 settings; the netlist that sign-off's equivalence check compares ECO 1 with |
| `make eco1` | ECO 1 on the 1.0 final database: the new cells placed beside their pins, the changed nets routed beside the wires of the rest, repairs in place, threshold-voltage swaps on the routed result, fill and the GDS, in `build/eco1/flow` |
| `make function-eco1` | lock, design, bench, mutant and coverage checks of release 1.1 |
| `make handoff` | release 1.1's hand-off views from ECO 1's database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order, clock report (`make handoff-1.0` for 1.0's) |
| `make signoff` | every stage of 1.0 to GDS, then 1.0's whole sign-off run and own checks beside ECO 1's stages, then ECO 1's sign-off run and own checks, the equivalence stand-in after its run, its hand-off package and DRC on five more draws of windows (outside CI; run 027 ran it from a clean checkout, with ECO 1's stages redone after two fixes) |
| `make pictures` | the floorplan, the placement density of the final database and the routed layout, as in `runs/` |
| `make risks` | the known-risk figures of the integration notes, from the final database |
| `make unit-cells` | the synthesized cells by RTL unit |
| `make own-checks` | our own checks: bumps, skew and insertion, clock report, layout, scan shift, four-state, hand-off, risks, cells by unit (`make own-checks-eco1` on ECO 1's database, with the equivalence stand-in) |

Each flow stage saves a database under `build/flow/` and is redone only when
the content of its inputs changes.

From an empty build folder the 1.0 stages take about seven hours on this
machine to the final database (run 027), so `archive/` keeps a stage
archive of them, `archive/1.0-final.tar.zst` with its manifest
`archive/1.0-final.txt`: the stamps of every stage through the final
stage, the logs and reports, the synthesized netlist, the floorplan
database and the final folder (database, netlist, DEF, parasitics and GDS)
of one build, made through detailed route from a clean checkout (run 031)
and from there through the timing ECO and the final stage (run 033),
written by `flow/archive.py`. `make restore-archive` unpacks the newest archive into
an empty `build/flow`, checks every file against the manifest, and marks
the stages whose databases it leaves out; `make final` then goes on from
the stage after it, and redoes every stage whose inputs have changed, or
stops where a changed stage's earlier database is not there (then `make
clean` and build from the start). `make check-archive` checks the archive
against its manifest, and `make check-archive-broken` shows the restore
failing on a manifest with one file's hash changed. `make archive-STAGE
ARCHIVE_COMMIT=HASH` (global_route, route or final) packs a build folder's
stages through STAGE. `make archive-eco1 ARCHIVE_COMMIT=HASH` packs ECO 1's
stages through its finish (its synthesized netlist and final folder) as
`archive/1.1-final`, which needs the 1.0 final archive beside it; where it
is there, `make restore-archive` also restores it into an empty
`build/eco1/flow` and `make check-archive` checks it. The patched RTL copy
is not in it: `make eco1-rtl` applies the patch again, and the synthesis
stamp then matches, since it hashes the RTL's content.

## Open items

`tb/pending` holds the open items. Run 023's sign-off run had none. Since
then the bench checks the victim pointer, the macro enables in reset and
the coarse victim's requester, which release 1.0 gets wrong and ECO 1
fixes, so against 1.0 the runs that show those faults are open, and with the
workload run the goals, gate-level runs, power, IR drop and record figures
that depend on it (run 027). Against 1.1 the equivalence check's
undecided parity registers are open, as a fault of the signoff command (see
above).
The cell count is 1.5 times the requirements' estimate of about
48,000; the requirements give that figure as an estimate and the pending
table's depth as the way to approach it, the depth is at the lowest allowed,
and sign-off's size check meets the locked 96,000 cells with 65,019 logic cells, so the specification's size
section now plans the measured count and it is no longer listed as open.

What the sign-off does not judge, and what is known to be weak, is listed in
the release notes: the bench's three freedoms, the two surviving mutants,
two RTL points found by reading and not simulated, the macros clocked about
27 ps before the registers where the plan asked for 50, power from
the kit's generic memory views, one extraction corner, and a DRC deck that
draws 96 of the die's 480 windows a run (seeds 11 to 15 drew more on the
same GDS, `runs/023/drc_seeds.txt`).

Two builds of one commit did not always give the same database. Run 024
found where they part: `optimize_mirroring`, at the end of the placement and
clock-tree sessions, now and then flipped a few cells differently, and now
runs in a session of its own, after which placement and the clock tree
repeat byte for byte. The repairs in the global-route stage took another
course in one run of four from the same input on eight threads, and now run
on one. The mirroring change makes a build of this commit part from run
023's database at the clock tree, so release 1.0's figures above are those
of commit c6561e0's flow.

The signoff command's own `record` figures are in `runs/signoff.csv`,
written by the `--record` run on run 023's database.
