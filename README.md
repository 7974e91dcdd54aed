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
full-size block has been placed, given its clock tree and routed globally with
no overflow, and its detailed routing was in progress at the last commit.
No routed GDS or whole sign-off run exists yet, so the layout targets below
rest on the global-route estimate.

![Placed layout: 16 directory macros in facing pairs along the north and south edges, the pool pair east of them, the pending table in the east region](runs/placed.png)

## Targets

Figures come from commit 4297382 for the bench, coverage and mutants, and from
run 015 (the frozen RTL of 5cc80f3) for the layout, at SS with OCV and 33 ps of
uncertainty unless stated. "Estimate" marks a figure from the global-route
estimate, not from an extracted layout.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 900 MHz (1,111 ps) | placement WNS +19.3 ps, TNS 0; global route after repair WNS -21.4 ps, TNS -191.5 ps (estimate) | runs/015 |
| hold | not negative at every corner | -10.4 ps, TNS -60.7 ps at FF after repair (estimate) | runs/015 |
| hashed request rate | at least 0.75 a cycle | 0.951 served a cycle at PEND_DEPTH 16 | bench workload |
| response latency | 8 cycles | every response at exactly 8, max 8 | every bench run |
| coverage | 90% of lines and branches | 99.5% of lines, 97.4% of branches | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 80% (16 of 20) | signoff mutants |
| one request a cycle on alternating banks | 1.0 | 1.0, same-set requests back to back | bench bank_alternate |
| cells | about 48,000 | 72,274 synthesized, 72,005 placed at PEND_DEPTH 16, the lowest allowed | runs/015 |
| starting utilization, aspect | 53%, 2.2:1 | 53.2%, 2.200 (core 318.384 x 144.720 um, frozen) | runs/015 |
| SLVT share | at most 28% | 7.9% placed, 9.9% after the tree | runs/015 |
| skew, insertion delay | 80 ps, 350 ps | 91.2 ps and 404.7 ps for clk at SS without derates (estimate), both over | runs/015 |
| hold buffers | under 10% of cell area | 4.9% | runs/015 |
| routing overflow, layers | signals M1 to M7, power M8 and M9 | 0 overflow, signals on M2 to M7 | runs/015 |
| pins | M4 to M6, sides by the pin order | 612 pins on their sides and layers | check-floorplan |
| scan | 16 chains, 15 on clk and 1 on hclk | 759 or 760 flops on chains 0 to 14, 80 on chain 15; shift simulation passes on the placed and globally routed netlists | check-scan |
| port budgets, uncertainty | 444/556/500/1,111 ps, 33/8 ps | in the SDC; signoff's early sdc check passes | signoff --early |
| static IR drop | 2% a rail | not measured | |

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
| `make own-checks` | our own checks: bumps, skew and insertion, clock report, layout, scan shift, four-state, hand-off |

Each flow stage saves a database under `build/flow/` and is redone only when
the content of its inputs changes.

## Open items

Everything not yet met is listed in `signoff/pending`, with its figure and
cause: the cell count, above the planned 48,000 at the lowest allowed
pending-table depth because each entry costs about 2,100 cells. The clock
tree misses its skew and insertion targets on the global-route estimate
(runs/014 and 015), and detailed routing, the GDS and the whole sign-off run
are still to finish. Our own checks that need the final database (clock,
layout, hand-off) have run only on earlier globally routed databases.
