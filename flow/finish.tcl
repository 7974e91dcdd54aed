# Finish: fill, the final database and DEF, then timing on extracted parasitics at SS and FF
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set final $build/final

read_db $build/eco.odb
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

# Fill
# Every row is filled, with fillers of both Vt so that each gap can take the implant of its
# neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Final database, DEF and netlist, written before extraction, which drops the router's patches
file mkdir $final
write_db $final/thistle_dir.odb
write_def $final/thistle_dir.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/thistle_dir.v

# Extracted parasitics, read for each corner
# The SDC is read first, as sign-off reads it, with scan held off, and the SPEF is read
# after it, since the port loads are timed wrongly until the parasitics are read again.
# The cut layers get the platform's via resistances (setRC.tcl), which their LEF lacks.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/thistle_dir.spef
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
read_spef -corner slow $final/thistle_dir.spef
read_spef -corner fast $final/thistle_dir.spef

# Reports
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -scenes slow \
  > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
file delete $build/reports/final_clock.rpt
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts [format "final: %s %s worst slack %.1f ps, total %.1f ps" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  report_clock_skew -setup -scenes $corner -digits 1 >> $build/reports/final_clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $build/reports/final_clock.rpt
}

# Clock arrival at SS, registers of clk against the macro pins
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
puts [format "final: clk registers %.1f to %.1f ps at SS, macros %.1f to %.1f ps" \
  [lindex $registers 0] [lindex $registers end] [lindex $macros 0] [lindex $macros end]]
report_design_area
