# thistle-dir

thistle-dir is the sharer-vector compression slice of a multi-socket directory
controller. It holds 4,096 sparse-directory entries for up to 256 caching
agents in 16 SRAM macros, keeps 256 full sharer vectors in an overflow pool of
two more, answers every request from the home agent exactly eight cycles after
taking it, and sends invalidations and forwards as one multicast whose
acknowledgments it counts in a pending table. Its registers sit behind an
AHB-Lite port. The block is one flat level in ASAP7, aimed at 900 MHz at the
SS corner (0.63 V, 100 C).

Run 020's final database passed the whole sign-off run: SIGNOFF PASS, with
28 checks passing. Run 020 took run 018's routed block through the timing
ECO stage of 6de33f1, which repairs it on its extracted parasitics one
corner a session, lifts the clock's root wire from M5 to M6 and M7, routes
the changes and swaps threshold voltages for the last setup misses. Setup
and hold pass at SS, TT and FF in both modes, and the project's own checks
pass, the clock's insertion delay among them (342.0 ps at SS against
350 ps). That database was built stage by stage in one build folder, not
by one `make signoff` from a clean checkout. Two clean runs of
`make signoff` have been started since (runs 021 and 022): both rebuilt
every stage to the routed block with the same figures, and both were
stopped in the ECO's route session by the router's DRT-1231 on pins of
nets that the ECO had not touched; neither reached the GDS. Release 1.0 is not tagged: the release bars
are to be judged on the database of a clean run, which does not exist yet.

![Routed layout of run 020: M5 to M7 above, M2 to M4 below, with the 16 directory macros in facing pairs along the north and south edges and the pool pair east of them](runs/routed.png)

![Floorplan: macros named, keep-outs, pins by edge, M5 straps and the M8 and M9 mesh](runs/floorplan.png)

![Placement density of run 020's final database, 5 x 5 um bins](runs/density.png)

## Targets

Figures come from commit 55d8380 for the bench, coverage and mutants (its
`make function`, run by `.ci/run` on a clean clone on this machine), and from run 020 for the
layout: the frozen RTL of 5cc80f3, routed by run 018 with the flow of
b3fbecd, then repaired by the ECO stage of 6de33f1, extracted, and judged by
the whole sign-off run and our own checks; its records were committed
after 6de33f1, and the flow is that commit's. Times are at SS with OCV and
33 ps of uncertainty unless stated.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 900 MHz (1,111 ps) | setup +8.4 ps at SS, +166.5 ps at TT, +227.4 ps at FF, met in both modes (signoff slack, extracted) | runs/020 |
| hold | not negative at every corner | +17.0 ps at SS, +13.8 ps at TT, +3.1 ps at FF, in both modes (signoff slack) | runs/020 |
| hashed request rate | at least 0.75 a cycle | 0.951 served a cycle at PEND_DEPTH 16 | bench workload |
| response latency | 8 cycles | every response at exactly 8, max 8 | every bench run |
| coverage | 90% of lines and branches | 99.5% of lines, 97.4% of branches | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20) | signoff mutants |
| one request a cycle on alternating banks | 1.0 | 1.0, same-set requests back to back | bench bank_alternate |
| cells | about 48,000 (the plan's unit table gives 45,200 at 16 entries) | 72,274 synthesized at PEND_DEPTH 16, the lowest allowed: pending table 33,625 (about 2,100 an entry for the per-bit mask update, two mask reads and the multicast select, not 790), directory array 10,666, pool 5,009; 84,948 in the final database, **missed** | unit-cells, runs/020 |
| die area | at most 46,077 um2 | 46,076.5 um2 (318.384 x 144.720 um, frozen) | signoff goals |
| starting utilization, aspect | 53%, 2.2:1 | 53.0%, 2.200 | check-layout |
| SLVT share | at most 28% | 10.2% | check-layout |
| skew, insertion delay | 80 ps, 350 ps | clk 53.7 and 342.0 ps at SS, 48.0 and 275.3 ps at TT, 49.7 and 240.5 ps at FF, macro pins included, extracted, no derates | check-clock, runs/020 |
| hold buffers | under 10% of cell area | 6.3% | check-layout |
| routing, layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, 0 violations (route stage after 7 rounds, ECO route of 1,834 nets after 4); power on the M8 and M9 mesh, brought to the rails by M5 straps every 5.4 um | runs/020, signoff routing |
| pins | M4 to M6, sides by the pin order | 612 pins on their sides and layers | check-layout |
| scan | 16 chains, 15 on clk and 1 on hclk | shift simulation through all 16 chains on the final netlist: 759 or 760 flops on chains 0 to 14, 80 on 15 | check-scan |
| port budgets, uncertainty | 444/556/500/1,111 ps, 33/8 ps | signoff sdc, constrained and exceptions pass | runs/020 |
| slew | within Liberty's limits | 0 pins over 320 ps at every corner, worst 292.2 ps at SS | runs/020 |
| static IR drop | 2% a rail | VDD 1.67%, VSS 1.52% | signoff ir, runs/020 |
| DRC, LVS | clean | no marker outside the stock rules on the default draw of 96 of 480 windows and on seeds 11 to 15, no short or open | signoff drc and lvs, runs/020 |
| power | recorded | 127.8 mW on the workload | signoff power, runs/020 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `tb/` | self-checking testbench and behavioural macro models |
| `model/` | Python reference model, and the Murphi protocol models in `model/murphi/` |
| `flow/` | constraints by mode, ORFS synthesis settings and the Tcl stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table, models |
| `runs/` | run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks use |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog (`iverilog`, for the scan shift and four-state checks), KLayout, Python 3 with docutils, and `rumur` for the
protocol models (`apt-get install rumur`, outside CI).

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs `make function` (the signoff lock, design, bench, mutant and coverage checks),
`make place` (ORFS synthesis, floorplan, power grid, pins, scan and placement),
`make early` (signoff's early check of constraints and taps on the placed
database), `make check-floorplan` on the placed database and on a damaged copy
that it must reject, and `make check-docs`. Other targets:

| target | what it does |
|---|---|
| `make bench` | signoff lock, design and bench checks only |
| `make model` | both Murphi models, each under five minutes |
| `make lint` | Verilator lint of the RTL |
| `make eco` | clock tree, global and detailed routing, then the timing ECO: slew, setup and hold repaired on the extracted layout one corner a session, the clock's root wire lifted to M6 and M7, the changes routed, and setup again by threshold-voltage swaps on the routed result |
| `make final` | everything to the ECO, then fill, extraction and the GDS |
| `make handoff` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order, clock report |
| `make signoff` | every stage to GDS, the whole sign-off run, then our own checks (outside CI, hours) |
| `make pictures` | the floorplan, the placement density of the final database and the routed layout, as in `runs/` |
| `make risks` | the known-risk figures of the integration notes, from the final database |
| `make unit-cells` | the synthesized cells by RTL unit |
| `make own-checks` | our own checks: bumps, skew and insertion, clock report, layout, scan shift, four-state, hand-off, risks, cells by unit |

Each flow stage saves a database under `build/flow/` and is redone only when
the content of its inputs changes.

## Open items

`signoff/pending` lists what is not yet met, with its figure and cause: the
cell count, which is above the planned 48,000 at the lowest allowed
pending-table depth. It is the project's own row, which sign-off does not
judge.

`make signoff` has not yet run end to end from a clean checkout. Run 021
(d71fa4c) and run 022 (ae9cece) each rebuilt every stage to the routed
block, in 2 h 19 min and 2 h 31 min, with the same figures, and each was stopped in
the ECO's route session: the router ends with DRT-1231 on a pin of a flop
on a net that the ECO did not touch, one pin a try (four in run 022, two of
them in round 2, 40 minutes in). The route session now routes every signal
net again from its guides when its first try stops so, as the route stage
does; that second try has been run only in part (runs/022). The release run
(`signoff run signoff/thistle_dir.toml --release`) is therefore still to be
run on a clean run's database, and release 1.0 is not tagged. Run 020's
database passed the release bars when they were tried on it (SIGNOFF PASS,
29 checks; that run's report was not kept), but it was not built by one
clean run, so it is not the release. Run 020 ran `make eco` on run 018's
routed database, whose stages `make` found unchanged; its first route was
stopped by DRT-1231 and tried again in the same session, which left 808
violations, and the route and the sessions after it were then run by hand
with the recipe's commands as they stood in 6de33f1. Its run record says how.

The signoff command's own `record` figures are in `runs/signoff.csv`, written
by the whole run of run 020.
