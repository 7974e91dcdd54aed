include = ["signoff/thistle_dir.limits.toml", "signoff/thistle_dir.bumps.toml", "signoff/thistle_dir.common.toml"]
# eco/thistle_dir_eco1.json is written by eco/design_eco1.py from design.json
design = "eco/thistle_dir_eco1.json"
patience = 4

# ECO 1's build folder and the 1.0 build that it starts from, as ECO1_BUILD and FLOW_BUILD in the
# Makefile
[vars]
build = "build/eco1/flow"
base = "build/flow"

[files]
synth = "$build/synth/thistle_dir.v"
odb = "$build/final/thistle_dir.odb"
gds = "$build/final/thistle_dir.gds"

[frozen]
start = "$base/final/thistle_dir.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 changes logic inside the signed-off 1.0 layout: the controller's floorplan holds the block's outline, pins and pin order, and its clock tree keeps the insertion delay and skew that 1.0 measured"

# Bounds on the ECO's size, set from the patch. The pointer's new next-state logic is 31
# cells (a served-victim gate, two bank inverters and seven cells a bank) and the enable
# gates 17 (one for each directory macro and one for the pool pair's shared enable). The
# coarse victim's requester takes 308: two cells for the ack count, the condition, a buffer
# and an inverter beside each of the eight lookup_node registers, 16 low and 16 high decoder
# gates, one leaf gate in the has-destinations reduction and one gate in front of each of the
# 256 alloc_mask registers. live's next state takes two (a NOR with the reset and an OR with
# issue_valid's next state), and update_state5's choice of state7 six (three for the decode of
# vector_source5 and an AO22 for each of the three state bits). That is 364, and the repairs
# of the changed paths may add up to 46 buffers (14 at SS in run 026's last trial). The old
# next-state logic of the eight pointer registers is swept, 28 cells in build A's routed
# database, and so is live's old AOI21, 29 in all. No 1.0 cell is resized or moved. The nets
# routed again are the changed ones (670 after the logic change on run 026's trial, and about
# 20 more for live and the state choice), those of the repair buffers (27 at SS there), and
# the held nets that the router has to take up where a new gate's pins have no access (16
# after the first of that trial's route tries, and up to four tries).
[[goal]]
figure = "cells_added"
max = 410

[[goal]]
figure = "cells_removed"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 850
