# One corner of a routed database for timing: Liberty, parasitics and the functional constraints
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
  error "CHECK_CORNER is $corner, not SS, TT or FF"
}
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

read_db $::env(CHECK_ODB)

# Liberty of the one corner
# Only one corner is loaded in a session, since the latencies of several loaded corners mix.
# The macros have a typical view only, which serves every corner.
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
source $platform/setRC.tcl

# Parasitics
# The extracted SPEF when one is given, else the estimate from the global routes. They are
# loaded again after the constraints, because the SDC measures the mean register arrival
# for the port budgets and its output loads are timed only after a fresh reading.
proc load_parasitics {} {
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    estimate_parasitics -global_routing
  }
}
load_parasitics

# Functional constraints after the tree, with scan held off as in sign-off
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc
load_parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  report_parasitic_annotation
}
