# Clock skew at the flops and insertion delay with the macro pins, clk and hclk at one corner
source [file join [file dirname [file normalize [info script]]] corner.tcl]

set skew_limit 80.0
set insertion_limit 350.0

# The tree is measured without the SDC's on-chip variation derates, which are margins of
# the timing checks, not delay of the tree. Every sink is taken at its late arrival.
unset_timing_derate

proc arrival_of {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set macro_count [llength [get_cells -filter "ref_name =~ fakeram_*"]]
set failures 0
foreach clock {clk hclk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram_* [get_property $cell ref_name]]} {
      lappend macros [list [arrival_of $pin] [plain [get_full_name $pin]]]
    } else {
      lappend flops [list [arrival_of $pin] [plain [get_full_name $pin]]]
    }
  }
  if {[llength $flops] == 0} {
    puts "FAIL $clock reaches no flop"
    incr failures
    continue
  }
  if {$clock eq "clk" && [llength $macros] != $macro_count} {
    puts "FAIL clk reaches [llength $macros] of the $macro_count macro clock pins"
    incr failures
  }
  set flops [lsort -real -index 0 $flops]
  set macros [lsort -real -index 0 $macros]
  set flop_times [lmap entry $flops {lindex $entry 0}]
  set earliest [lindex $flops 0 0]
  set latest [lindex $flops end 0]
  set skew [expr {$latest - $earliest}]
  lassign [lindex $flops end] insertion last_sink
  set last_sink "flop $last_sink"
  if {[llength $macros] > 0 && [lindex $macros end 0] > $insertion} {
    lassign [lindex $macros end] insertion last_sink
    set last_sink "macro pin $last_sink"
  }

  # Sinks
  puts [format "clock_tree: %s %s, %d flops, %.1f to %.1f ps, mean %.1f ps" $corner $clock \
    [llength $flops] $earliest $latest [mean $flop_times]]
  if {[llength $macros] > 0} {
    set macro_times [lmap entry $macros {lindex $entry 0}]
    puts [format "clock_tree: %s %s, %d macro pins, %.1f to %.1f ps, mean %.1f ps, mean flop less mean macro %.1f ps" \
      $corner $clock [llength $macros] [lindex $macros 0 0] [lindex $macros end 0] [mean $macro_times] \
      [expr {[mean $flop_times] - [mean $macro_times]}]]
  }
  foreach entry [lrange $flops 0 4] { puts [format "  early flop  %7.1f ps  %s" {*}$entry] }
  foreach entry [lrange $flops end-4 end] { puts [format "  late flop   %7.1f ps  %s" {*}$entry] }
  foreach entry $macros { puts [format "  macro       %7.1f ps  %s" {*}$entry] }

  # Limits
  set result [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s skew at the flops %.1f ps at %s (limit %.0f ps)" $result $clock $skew $corner $skew_limit]
  if {$result eq "FAIL"} { incr failures }
  set result [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
  puts [format "%s %s insertion delay %.1f ps at %s, %d macro pins included, latest at the %s (limit %.0f ps)" \
    $result $clock $insertion $corner [llength $macros] $last_sink $insertion_limit]
  if {$result eq "FAIL"} { incr failures }
}

puts "clock_tree: $corner [expr {$failures ? "FAILED, $failures item(s)" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
