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

Release 1.1 is the block of commit 5839790, laid out by one `make signoff`
(run 034, `runs/034-eco1-signoff.rst`): the 1.0 stages through the final
database came from `archive/1.0-final` (one clean build of the 1.0 flow,
made through detailed route in run 031 and through the timing ECO and final
stage in run 033), and ECO 1 laid its five changes out on that final
database, routed clean in five tries; `archive/1.1-final` keeps ECO 1's
stages. The latest `make signoff` (run 035, `runs/035-random-starts.rst`,
a clean clone of commit 74e485e, which restored both archives and printed
run 034's figures at every stage) ran ECO 1's whole sign-off run
(`signoff run signoff/thistle_dir_eco1.toml`, `runs/035/signoff_eco1.txt`)
to SIGNOFF OPEN: 28 checks passed, among them routing (0 violations,
shorts or opens), lvs, drc, slack at every corner in both modes, the
frozen ports, pins, pin order, outline and clock tree, the ECO's goals, the
bench, coverage, mutants, the gate-level bench on the final netlist (24 of
24 runs, `coarse_handover` and `control_lock` among them), `rtl` (7 of 7)
and `record` (17 of 17, against the rows that run 034's `--record` run
wrote in `runs/signoff.csv`). Only the equivalence check is open, on its
'tool:' row (below). In run 034 the `--record` run, run beside the
sign-off run, had failed its `rtl` check on an empty first read of the RTL;
that did not recur in run 035, and its cause was not found. The project's
own checks on ECO 1's database passed, with every broken variant failing,
and so did the equivalence stand-in; ECO 1's hand-off package matched its
database (0 failed, its damaged copy 13 failed), and DRC on five more draws
of its GDS passed.
Release 1.1 is therefore not signed off: only SIGNOFF PASS is, and while
the equivalence row is open neither the sign-off run nor the release run
can end with it. No `--release` run was made.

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
are in `doc/release_notes.rst`, with its figures. Its database, and the
1.0 final database in `archive/1.0-final` that ECO 1 starts from, carry
the five faults above.

![Routed layout of run 023: M5 to M7 above, M2 to M4 below, with the 16 directory macros in facing pairs along the north and south edges and the pool pair east of them](runs/routed.png)

![Floorplan: macros named, keep-outs, pins by edge, M5 straps and the M8 and M9 mesh](runs/floorplan.png)

![Placement density of run 023's final database, 5 x 5 um bins](runs/density.png)

## Targets

These are release 1.1's figures. Every figure comes from run 034: commit
5839790, ECO 1 laid out by one `make signoff` on the final database of
`archive/1.0-final`, judged by ECO 1's whole sign-off run
(`runs/034/signoff_eco1.txt`) and by our own checks on the same database.
Run 035's sign-off runs, on the same databases restored from the archives
at commit 74e485e, printed the same figures.
Times are at SS with OCV and 33 ps of uncertainty unless stated. Release
1.0's figures (run 023) are in the release notes.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 900 MHz (1,111 ps) | setup +5.7 ps at SS, +163.2 ps at TT, +226.7 ps at FF, met in both modes (signoff slack, extracted) | runs/034 |
| hold | not negative at every corner | +9.6 ps at SS, +8.0 ps at TT, +0.5 ps at FF, in both modes (signoff slack) | runs/034 |
| hashed request rate | at least 0.75 a cycle | 0.952 served a cycle at PEND_DEPTH 16 | signoff bench, goals |
| response latency | 8 cycles | every response at exactly 8, max 8 | signoff bench, goals |
| coverage | 90% of lines and branches | 99.6% of lines (1,124 of 1,128), 97.7% of branches (382 of 391), on the patched RTL | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 100% (30 of 30), 95% (19 of 20; mutant 95 survives) | signoff mutants |
| one request a cycle on alternating banks | 1.0 | 1.0, same-set requests back to back | bench bank_alternate |
| cells | about 48,000, an estimate; the locked limits give 96,000 | 71,964 synthesized from the patched RTL at PEND_DEPTH 16, the lowest depth allowed and the nearest to the estimate, 1.5 times it (the specification's size section plans the measured count); 85,301 in the final database, 64,763 logic cells by sign-off's count (buffers and ties aside) against the locked 96,000 | unit-cells, signoff size |
| die area | at most 46,077 um2 | 46,076.5 um2 (318.384 x 144.720 um, frozen) | signoff goals |
| outline, starting utilization | frozen at RTL freeze: 318.384 x 144.720 um (2.2:1) from 53% | die and core 318.384 x 144.720 um, which check-floorplan and check-layout hold exactly in database units, and sign-off's frozen outline; 53.0% starting, 56.6% in the final database | check-floorplan, check-layout, signoff frozen |
| SLVT share | at most 28% | 10.3% (8,760 of 85,301 cells) | check-layout |
| skew, insertion delay | 80 ps, 350 ps | clk 56.6 and 348.6 ps at SS, 50.6 and 280.4 ps at TT, 52.1 and 244.8 ps at FF; hclk 3.2 and 117.4 ps at SS; macro pins included, extracted, no derates | check-clock |
| hold buffers | under 10% of cell area | 6.3% (740.3 of 11,837.7 um2) | check-layout |
| routing, layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, 0 violations, 0 shorts and 0 opens by sign-off's routing check, 861,102 um of wire; the ECO's changed nets in five route tries, the last with 0 violations in its scratch route and 0 markers by the router's check on the database; power on the M8 and M9 mesh, brought to the rails by M5 straps every 5.4 um | signoff routing |
| pins | M4 to M6, sides by the pin order | 612 pins on their sides and layers; sign-off's frozen ports, pins and pin order | check-layout, signoff frozen |
| scan | 16 chains, 15 on clk and 1 on hclk | shift simulation through all 16 chains on the final netlist: 759 or 760 flops on chains 0 to 14, 80 on 15 | check-scan |
| port budgets, uncertainty | 444/556/500/1,111 ps, 33/8 ps | signoff sdc, constrained and exceptions pass | runs/034 |
| slew | within Liberty's limits | 0 pins over 320 ps at every corner, worst 291.9 ps at SS and 288.8 ps at FF | signoff electrical |
| static IR drop | 2% a rail | VDD 1.67% (11.7 mV), VSS 1.52% (10.6 mV) | signoff ir |
| DRC, LVS | clean | no marker outside the stock rules on the default draw of 96 of 480 windows, and on five more draws (seeds 11 to 15, run 035); LVS: no short or open of 86,757 nets, 614 ports labelled | signoff drc and lvs |
| power | recorded | 127.9 mW on the workload at TT, 104.2 mW of it in the macros (generic memory views) | signoff power |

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
| `archive/` | stage archives of a 1.0 build through its final database and of ECO 1 on it through its finish (run 034), with their manifests (written by `flow/archive.py`) |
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
| `make signoff` | in an empty build folder, first the stage archives (`archive/1.0-final`, and `archive/1.1-final` where ECO 1's folder holds no stage; `SIGNOFF_FROM=scratch` builds every stage instead); then every stage of 1.0 to GDS that is not up to date, 1.0's whole sign-off run and own checks beside ECO 1's stages, then ECO 1's sign-off run and own checks, the equivalence stand-in after its run, its hand-off package and DRC on five more draws of windows (outside CI; run 035) |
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
clean` and build from the start). `make signoff` restores both archives
itself into an empty build folder. `make check-archive` checks the archive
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

`tb/pending` holds the open items. Against 1.1 (runs 034 and 035) the only one is
the equivalence check's undecided parity registers, a fault of the signoff
command (see above). Against 1.0 the bench runs that show the five faults
that ECO 1 fixes are open, and with the workload run the goals, gate-level
runs, power, IR drop and record figures that depend on it; run 035's 1.0
sign-off run ended SIGNOFF OPEN on them (`runs/035/signoff_1.0.txt`).
The cell count is 1.5 times the requirements' estimate of about
48,000; the requirements give that figure as an estimate and the pending
table's depth as the way to approach it, the depth is at the lowest allowed,
and sign-off's size check meets the locked 96,000 cells with 64,763 logic cells (run 034), so the specification's size
section now plans the measured count and it is no longer listed as open.

What the sign-off does not judge, and what is known to be weak, is listed in
the release notes: hold at FF of 0.5 ps and the clock's insertion delay at
SS 1.4 ps under its limit on 1.1's database, the bench's three freedoms,
the surviving mutants, the macros clocked about
27 ps before the registers where the plan asked for 50, power from
the kit's generic memory views, one extraction corner, and a DRC deck that
draws 96 of the die's 480 windows a run (seeds 11 to 15 drew more on 1.0's
GDS, `runs/023/drc_seeds.txt`, and on ECO 1's, `runs/035/drc_seeds_eco1.txt`).

Two builds of one commit did not always give the same database. Run 024
found where they part: `optimize_mirroring`, at the end of the placement and
clock-tree sessions, now and then flipped a few cells differently, and now
runs in a session of its own, after which placement and the clock tree
repeat byte for byte. The repairs in the global-route stage took another
course in one run of four from the same input on eight threads, and now run
on one. The mirroring change makes a build of this commit part from run
023's database at the clock tree, so release 1.0's figures are those
of commit c6561e0's flow, and the 1.0 database that ECO 1 starts from is
this flow's (run 031's build).

Release 1.0 is the database of `archive/1.0-final`, and `make signoff`
judges that one. A clean build of every stage gives another (the 1.0
detailed route took other courses on another machine, run 031), and the
gate-level bench's random starts, which give each netlist other
acknowledgment timing, then meet 1.0's victim pointer fault in other runs:
a `make signoff` of 71a4455 that built every stage failed the resets run
on its final netlist from sign-off's third start, an item that `tb/pending`
cannot list while it passes on the archived netlist. From 64 random starts
(run 035, `runs/035/random_starts.txt`) the resets run fails from 14 on
the archived 1.0 final netlist and 13 on its synthesized one, and the
victims run from 5 on the final one, none of them among sign-off's four
starts; on ECO 1's final netlist those runs and five others pass from all
64. Traced on the RTL, each failure follows moves of a bank's victim
pointer by misses answered `RETRY`, the fault that ECO 1 fixes.

The signoff command's own `record` figures are in `runs/signoff.csv`:
release 1.0's written by the `--record` run on run 023's database, and release 1.1's by the `--record` run of run 034 (whose own verdict
was SIGNOFF FAIL on its `rtl` check, above); run 035's ECO 1 sign-off run
passed its `record` check against them.
