# Both modes: margins, derates, port electricals and the clock crossings

# Uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock tree
# Until the tree exists, the macro clock pins are shown at the 50 ps early arrival that
# their own branch will give them. A second reading after the tree takes that back.
set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] -filter "name == clk"]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  unset_clock_latency $macro_clocks
} else {
  set_clock_latency -50 $macro_clocks
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# Port electricals
# The block's timing views are written without the driving cell, since write_timing_model
# would count it into every arc from an input.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Resets
# rst_n and hresetn are asynchronous at the pins and reach only two-flop synchronizers,
# so their paths are bounded to one core cycle and have no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# hclk to clk
# The AHB front end holds address, write data and write flag while its request level
# crosses through a synchronizer, and the core samples them only after the level has
# passed both stages. Every path is bounded to one core cycle, with no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# clk to hclk
# The core holds read data, error flag and acknowledge level, and the front end samples
# them only after the acknowledge has passed its synchronizer. Bounded likewise.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
