# Hand-off views: the constraints of one mode, or the timing model of one corner and the abstract
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $build/handoff
file mkdir $handoff $build/reports

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Nets named like an instance
# A SPEF node of such a net reads as a pin of the instance and is dropped with a warning,
# so the net loses its parasitics. Clock buffers that share their net's name would leave
# the macro clock pins far too early in the views.
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes [$net getName] }
}
if {[llength $clashes] > 0} {
  error "handoff: [llength $clashes] nets are named like an instance, from [lindex $clashes 0]"
}

# Libraries of the corner
# Each corner is written in a session of its own. With several corners loaded, the fast
# view gets the slow corner's clock-to-output.
set lib_dir $platform/lib/NLDM
suppress_message STA 1212
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_spef $::env(HANDOFF_SPEF)

# Constraints after the tree
set ::clock_tree_built 1

# Constraints of one mode
# The package carries them as OpenSTA holds them after reading them on this layout. That is
# plain SDC, with each port budget's clock reference resolved to a register pin of the
# netlist, and with the driving cell of the inputs kept.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_sdc $flow_dir/constraints/$mode.sdc
  write_sdc -no_timestamp $handoff/thistle_dir_$mode.sdc
  puts [format "handoff: %s at %s worst slack %.1f ps setup, %.1f ps hold" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "handoff: $mode done"
  exit
}

# Functional constraints for the views
# The views are written without the inputs' driving cell, which write_timing_model would
# add to every arc from an input, the clock port's too. The constraints as read are kept,
# and a driving cell in them stops the run.
set ::timing_views 1
read_sdc $::env(HANDOFF_SDC)
set constraints $build/reports/handoff_$corner.sdc
write_sdc -no_timestamp $constraints
set file [open $constraints]
set written [read $file]
close $file
if {[string match *set_driving_cell* $written]} {
  error "handoff: the constraints still set a driving cell, so the $corner view would carry it"
}

puts [format "handoff: %s worst slack %.1f ps setup, %.1f ps hold" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Timing model
write_timing_model -library_name thistle_dir_$corner -cell_name thistle_dir $handoff/thistle_dir_$corner.lib

# Abstract
# Every layer that the block uses is blocked over the whole outline, since its signals
# run on M1 to M7 everywhere and its mesh covers M8 and M9.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/thistle_dir.lef
}
puts "handoff: $corner done"
