# thistle-dir

thistle-dir is the sharer-vector compression slice of a multi-socket directory
controller. It holds 4,096 sparse-directory entries for up to 256 caching
agents in 16 SRAM macros, keeps 256 full sharer vectors in an overflow pool of
two more, answers every request from the home agent exactly eight cycles after
taking it, and sends invalidations and forwards as one multicast whose
acknowledgments it counts in a pending table. Its registers sit behind an
AHB-Lite port. The block is one flat level in ASAP7, aimed at 900 MHz at the
SS corner (0.63 V, 100 C).

The design is **not signed off**. The RTL is frozen with its outline. The
full-size block has been routed to a GDS (run 017) and has been through one
whole sign-off run, which failed on setup and hold slack, clock-pin slew, 35
router violations on M6, a cut-off VSS rail on the die's south edge and
power-grid DRC markers. Each miss is a row of `signoff/pending`, and with
those rows the verdict is SIGNOFF OPEN (22 checks passing, 7 open).

![Routed layout of run 017, signal layers M2 to M7: 16 directory macros in facing pairs along the north and south edges, the pool pair east of them, the pending table in the east region](runs/routed.png)

## Targets

Figures come from commit 4297382 for the bench, coverage and mutants, and from
run 017 for the layout: the frozen RTL of 5cc80f3 built with the flow scripts
of 0749f9d, extracted, and judged by the whole sign-off run and our own checks
at 24fa791. Times are at SS with OCV and 33 ps of uncertainty unless stated.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 900 MHz (1,111 ps) | setup -52.4 ps, 175 endpoints, TNS -3.68 ns (signoff slack, extracted), **missed** | runs/017 |
| hold | not negative at every corner | -11.4 ps at FF, -3.8 ps at TT (signoff slack), **missed** | runs/017 |
| hashed request rate | at least 0.75 a cycle | 0.951 served a cycle at PEND_DEPTH 16 | bench workload |
| response latency | 8 cycles | every response at exactly 8, max 8 | every bench run |
| coverage | 90% of lines and branches | 99.5% of lines, 97.4% of branches | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 80% (16 of 20) | signoff mutants |
| one request a cycle on alternating banks | 1.0 | 1.0, same-set requests back to back | bench bank_alternate |
| cells | about 48,000 | 72,274 synthesized at PEND_DEPTH 16, the lowest allowed; 80,739 in the final database | runs/017 |
| starting utilization, aspect | 53%, 2.2:1 | 53.0%, 2.200 (core 318.384 x 144.720 um, frozen) | check-layout |
| SLVT share | at most 28% | 10.0% | check-layout |
| skew, insertion delay | 80 ps, 350 ps at SS | clk 49.8 ps and 332.6 ps at SS, 47.6 ps and 238.9 ps at FF, extracted, no derates | check-clock |
| hold buffers | under 10% of cell area | 4.1% | check-layout |
| routing, layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7; 35 M6 violations left after 8 router rounds, **missed** | runs/017 |
| pins | M4 to M6, sides by the pin order | 612 pins on their sides and layers | check-layout |
| scan | 16 chains, 15 on clk and 1 on hclk | shift simulation through all 16 chains on the final netlist: 759 or 760 flops on chains 0 to 14, 80 on 15 | check-scan |
| port budgets, uncertainty | 444/556/500/1,111 ps, 33/8 ps | signoff sdc, constrained and exceptions pass | runs/017 |
| slew | within Liberty's limits | 109 pins over 320 ps at SS, worst 389 ps, **missed** | runs/017 |
| static IR drop | 2% a rail | not measured: VSS is not in one piece (row 0 rail cut off) | runs/017 |
| DRC, LVS | clean | 342 M6.W.2 and 45 V7.M7.EN.1 markers in the grid, 4 M6.AUX.3; 6 shorts and the VSS open, **missed** | runs/017 |
| power | recorded | 127.3 mW on the workload | runs/017 |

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
| `make final` | clock tree, global and detailed routing, fill, extraction and the GDS |
| `make handoff` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order, clock report |
| `make signoff` | every stage to GDS, the whole sign-off run, then our own checks (outside CI, hours) |
| `make picture` | the layout picture of the final GDS, signal layers M2 to M7 |
| `make own-checks` | our own checks: bumps, skew and insertion, clock report, layout, scan shift, four-state, hand-off |

Each flow stage saves a database under `build/flow/` and is redone only when
the content of its inputs changes.

## Open items

Everything not yet met is listed in `signoff/pending`, with its figure and
cause. Besides the cell count, which is above the planned 48,000 at the lowest
allowed pending-table depth, they are the misses of run 017's sign-off run
above. The next steps are a timing and slew repair on the extracted layout, a
router cleanup pass for the M6 violations over the pool pair, and the power
grid's row-0 VSS rail and east-region M6/M7 straps.

The signoff command's own `record` figures are in `runs/signoff.csv`, written
by the run of 24fa791.
