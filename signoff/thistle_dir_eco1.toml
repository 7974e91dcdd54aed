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

# Bounds on the ECO's size. The four numbers are placeholders, to be set from ECO 1's patch;
# until then every change fails them.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
