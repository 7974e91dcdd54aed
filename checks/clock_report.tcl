# Clock report of the macros at one corner: clock arrival and the worst setup and hold
# slack of the paths into and out of each macro, with the SDC's on-chip variation derates
source [file join [file dirname [file normalize [info script]]] corner.tcl]

# Worst slack of the paths to or through some pins, or nothing where none is timed
proc worst {side direction pins} {
  set paths [find_timing_paths -path_delay $side $direction $pins -group_path_count 1 -unique_paths_to_endpoint]
  set slacks [lmap path $paths {get_property $path slack}]
  if {[llength $slacks] == 0} { return "" }
  return [tcl::mathfunc::min {*}$slacks]
}

proc cell_text {value} {
  return [expr {$value eq "" ? "-" : [format "%.1f" $value]}]
}

set rows {}
set failures {}
set macros [lmap cell [get_cells -filter "ref_name =~ fakeram_*"] {list [get_full_name $cell] $cell}]
foreach entry [lsort -dictionary -index 0 $macros] {
  lassign $entry macro cell
  set clock_pin [get_pins -of_objects $cell -filter "name == clk"]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} continue
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
  set slacks [list [worst max -to $inputs] [worst min -to $inputs] [worst max -through $outputs] [worst min -through $outputs]]
  set name [string map {\\ {}} $macro]
  lappend rows [list $name [get_property $cell ref_name] \
    [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] {*}$slacks]
  foreach slack $slacks what {"setup into" "hold into" "setup out of" "hold out of"} {
    if {$slack eq ""} {
      lappend failures "$name has no timed path for $what"
    } elseif {$slack < 0} {
      lappend failures [format "%s %s %.1f ps" $name $what $slack]
    }
  }
}

# Table
set parasitics [expr {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" ? \
  "extracted ($::env(CHECK_SPEF))" : "estimated from the global routes"}]
set report [open $::env(CHECK_REPORT) w]
puts $report "Macro clock report, corner $corner"
puts $report "Database $::env(CHECK_ODB), parasitics $parasitics"
puts $report "Functional mode, clocks propagated, derates of the SDC (cells and nets 5%, macros 10%)"
puts $report "Times are in ps. The clock columns give the early and late arrival of the rising edge at the macro's clk pin."
puts $report ""
set format "%-52s %-16s %7s %7s %9s %9s %9s %9s"
set rule [string repeat - 125]
puts $report [format $format macro cell "clock" "" "setup" "hold" "setup" "hold"]
puts $report [format $format "" "" early late into into "out of" "out of"]
puts $report $rule
foreach row $rows {
  lassign $row name cell early late setup_in hold_in setup_out hold_out
  puts $report [format $format $name $cell [format %.1f $early] [format %.1f $late] \
    [cell_text $setup_in] [cell_text $hold_in] [cell_text $setup_out] [cell_text $hold_out]]
}
puts $report $rule
foreach column {4 5 6 7} {
  set values [lsearch -all -inline -not -exact [lmap row $rows {lindex $row $column}] ""]
  lappend worst_row [cell_text [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]]
}
puts $report [format $format "worst of [llength $rows] macros" "" "" "" {*}$worst_row]
puts $report ""
foreach failure $failures { puts $report "FAIL $failure" }
puts $report "clock_report: $corner [expr {[llength $failures] ? "FAILED, [llength $failures] item(s)" : "passed"}]"
close $report

set report [open $::env(CHECK_REPORT)]
puts [read $report]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
