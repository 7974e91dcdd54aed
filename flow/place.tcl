# Placement: global placement, scan chains, electrical and setup repair at SS, and detailed
# placement
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $build/floorplan.odb
source $flow_dir/libraries.tcl
source $platform/setRC.tcl

# Constraints
# The scan controls stay free here, so that the shift paths are timed as well
set ::scan_ports_free 1
read_sdc $flow_dir/constraints/func.sdc

# Cells the repairs may not use: the x1p and xp cells, which the platform bars to ease
# congestion, SDFL and gate cells, which come only from the netlist, and DFFHQx4, which
# has no scan twin. The SDFH scan flops may change drive and Vt, since every size keeps
# SI and SE, and an SDFHx1 driving a long net was the slowest stage of the directory
# address paths.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
global_placement -density 0.62 -timing_driven -routability_driven

# Scan chains by location
source $flow_dir/scan.tcl
scan_stitch_chains

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair at SS
# The 20 ps margin is kept for the clock tree and routing. SLVT is allowed here, and its
# share is counted below against the limit of 28% of cells.
repair_timing -setup -setup_margin 20

# Detailed placement
detailed_placement
source $flow_dir/mirroring.tcl
fresh_mirroring place
check_placement -verbose

# Timing at SS
file mkdir $build/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 \
  > $build/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Vt mix, against the limit of 28% SLVT
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts [format "place: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

write_db $build/place.odb
