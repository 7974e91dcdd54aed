# Routing: global route with repair on the routed estimate, or detailed route (ROUTE_STEP)
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(ROUTE_STEP)

if {$step eq "global"} {
  read_db $build/cts.odb
} else {
  read_db $build/global_route.odb
}
set block [ord::get_db_block]

# Libraries at SS and FF
set lib_dir $platform/lib/NLDM
suppress_message STA 1212
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}
source $platform/setRC.tcl

# Layer capacitance fitted to run 017's extracted wires
# Extraction gave the long signal nets 6 to 9% more capacitance than the platform's values,
# most of it coupling on M3, M5 and M7, and that cost 38 ps of setup at SS after routing.
# Resistance stays at the platform's values, which the same fit matched within 15% on M3
# to M7.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.1784
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.1785
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.1968
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.1929
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.1812
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.2008

# Constraints after the tree
set ::scan_ports_free 1
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

source $flow_dir/route_layers.tcl

proc report_corners {stage} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set scene [sta::find_scene $corner]
      puts [format "route: %s %s %s worst slack %.1f ps, total %.1f ps" $stage $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}

file mkdir $build/reports
if {$step eq "global"} {

  # Global route
  pin_access
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_corners global

  # The repairs run on one thread. On eight, two runs from the same tree left databases
  # that differ in a few bytes of the tool's own tables with every cell, pin and guide the
  # same, and one run in four read another setup endpoint count after the electrical repair
  # and took another course (run 024). On one thread two runs were the same byte for byte,
  # with the same design as on eight.
  set threads [ord::thread_count]
  set_thread_count 1

  # Repair on the routed estimate, then the moved cells are routed again
  # Run 017's extracted layout had 109 pins over the 320 ps slew limit at SS, up to 389 ps,
  # where this estimate had none, so the repair keeps 15% of slew and 10% of load in hand.
  repair_design -slew_margin 15 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

  # Run 017's extracted layout read 38 ps worse in setup at SS and 10 ps worse in hold at
  # FF than this estimate, so 15 ps of setup and 12 ps of hold are kept in hand here; the
  # rest is left to the repair on the extracted layout (eco.tcl).
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 12 -verbose
  set_thread_count $threads
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
  check_placement -verbose
  global_connect

  # Antennas
  # The ASAP7 technology LEF states no antenna rules, so this check has nothing to find.
  check_antennas -report_file $build/reports/global_route_antennas.rpt

  estimate_parasitics -global_routing
  report_corners repaired

  # Clock arrival at SS on the routed estimate, registers of clk against the macro pins
  set registers {}
  set macros {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram_* $cell]} {
      lappend macros [get_property $pin arrival_max_rise]
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
      lappend registers [get_property $pin arrival_max_rise]
    }
  }
  set registers [lsort -real $registers]
  set macros [lsort -real $macros]
  puts [format "route: clk registers %.1f to %.1f ps at SS, macros %.1f to %.1f ps" \
    [lindex $registers 0] [lindex $registers end] [lindex $macros 0] [lindex $macros end]]
  # Hold buffers against the cell area
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  }
  puts [format "route: cells %.1f um2, hold buffers %.1f um2 (%.1f%%)" $cell_area $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]

  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -scenes slow \
    > $build/reports/global_route_setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $build/reports/global_route_hold.rpt
  report_design_area

  write_guides $build/route.guide
  write_db $build/global_route.odb

} else {

  # Detailed route
  # The rounds are capped at 8. Run 015 was down to 94 violations after round 5 and then
  # took 3 more hours over 50 rounds for the last few, so what remains after round 8 is
  # read from the report and cleared on the routed database.
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
    -droute_end_iter 8 -verbose 1
  check_antennas -report_file $build/reports/route_antennas.rpt

  set violations 0
  if {[file exists $build/reports/route_drc.rpt]} {
    set report [open $build/reports/route_drc.rpt]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" $line]} { incr violations }
    }
    close $report
  }
  puts "route: $violations violations after detailed route"
  report_design_area

  write_db $build/route.odb
}
