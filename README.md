# thistle-dir

thistle-dir is the sharer-vector compression slice of a multi-socket directory
controller. It holds 4,096 sparse-directory entries for up to 256 caching
agents in 16 SRAM macros, keeps 256 full sharer vectors in an overflow pool of
two more, answers every request from the home agent exactly eight cycles after
taking it, and sends invalidations and forwards as one multicast whose
acknowledgments it counts in a pending table. Its registers sit behind an
AHB-Lite port. The block is one flat level in ASAP7, aimed at 900 MHz at the
SS corner (0.63 V, 100 C).

The design is **not signed off**. It stands at the trial netlist: full-size RTL
and testbench, constraints, and the flow through placement on the designed
floorplan. Clock tree, routing and the whole sign-off run come next.

![Placed layout: 16 directory macros in facing pairs along the north and south edges, the pool pair east of them, the pending table in the east region](runs/placed.png)

## Targets

Figures come from commit 67b6abc (placement, run 007 in `runs/`) and from the
bench of the following commits on the same RTL, at seed 1. "Not measured" means that the stage that
gives the figure has not run yet.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 900 MHz (1,111 ps) | setup WNS +20.1 ps, TNS 0 after placement, ideal clocks, OCV and 33 ps uncertainty in | runs/007 |
| hashed request rate | at least 0.75 a cycle | 0.951 served a cycle at PEND_DEPTH 16 | bench workload |
| response latency | 8 cycles | every response at exactly 8, max 8 | every bench run |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 80% (16 of 20) | signoff mutants, 7121d8b |
| one request a cycle on alternating banks | 1.0 | 1.0, same-set requests back to back | bench bank_alternate |
| cells | about 48,000 | 72,764 synthesized, 72,394 placed at PEND_DEPTH 16, the lowest allowed (86,597 at the planned 24) | runs/001, runs/007 |
| starting utilization, aspect | 53%, 2.2:1 | 53.2%, 2.200 (core 318.384 x 144.720 um) | runs/007 |
| SLVT share | at most 28% | 8.6% | runs/007 |
| pins | M4 to M6, sides by the pin order | 612 pins on their sides and layers | check-floorplan |
| scan | 16 chains, 15 on clk and 1 on hclk | 758 or 759 flops on chains 0 to 14, 80 on chain 15 | check-floorplan |
| port budgets, uncertainty | 444/556/500/1,111 ps, 33/8 ps | in the SDC; signoff's early sdc check passes | signoff --early |
| skew, insertion delay | 80 ps, 350 ps | not measured | |
| hold buffers | under 10% of cell area | not measured | |
| routing layers | signals M1 to M7, power M8 and M9 | not measured | |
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
`read_slang`, Verilator, KLayout, Python 3 with docutils, and `rumur` for the
protocol models (`apt-get install rumur`, outside CI).

## Use

The test command, which CI runs, is:

    bash .ci/run

It runs `make function` (the signoff lock, design, bench and mutant checks),
`make place` (ORFS synthesis, floorplan, power grid, pins, scan and placement),
`make early` (signoff's early check of constraints and taps on the placed
database), `make check-floorplan` on the placed database and on a damaged copy
that it must reject, and `make check-docs`. Other targets:

| target | what it does |
|---|---|
| `make bench` | signoff lock, design and bench checks only |
| `make model` | both Murphi models, each under five minutes |
| `make lint` | Verilator lint of the RTL |
| `make signoff` | the whole sign-off run (open until the back end exists) |

Each flow stage saves a database under `build/flow/` and is redone only when
the content of its inputs changes.

## Open items

Everything not yet met is listed in `signoff/pending`, with its figure and
cause. The main ones are the cell count (above the planned 48,000 at the
lowest allowed pending-table depth, because each entry costs about 2,100
cells), the back end from clock tree to GDS, and the sign-off checks that need
it.
