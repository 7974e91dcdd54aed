include = ["signoff/thistle_dir.limits.toml", "signoff/thistle_dir.bumps.toml", "signoff/thistle_dir.common.toml"]
design = "design.json"
patience = 4

# The flow's build folder, as FLOW_BUILD in the Makefile
[vars]
build = "build/flow"

[files]
synth = "$build/synth/thistle_dir.v"
odb = "$build/final/thistle_dir.odb"
gds = "$build/final/thistle_dir.gds"
