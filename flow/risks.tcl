# Known-risk figures at one corner: the pool vector path and the way select
source [file join [file dirname [file normalize [info script]]] .. checks corner.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Worst slack of the paths between two groups of cells, or "-" where none is timed
proc worst {side from to} {
  set arguments [list -path_delay $side -group_path_count 1]
  if {$from ne ""} { lappend arguments -from $from }
  if {$to ne ""} { lappend arguments -to $to }
  set slacks [lmap path [find_timing_paths {*}$arguments] {get_property $path slack}]
  if {[llength $slacks] == 0} { return "-" }
  return [format "%.1f" [tcl::mathfunc::min {*}$slacks]]
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# Cells driven from some output terminals up to the next registers, and those registers.
# Scan inputs are left out, since a chain neighbour is not part of the data path.
proc cone {iterms} {
  set logic [dict create]
  set ends [dict create]
  set nets [lmap iterm $iterms {$iterm getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[$sink getMTerm] getName] eq "SI"} continue
        set inst [$sink getInst]
        set name [$inst getName]
        if {[sequential $inst]} {
          dict set ends $name $inst
        } elseif {![dict exists $logic $name]} {
          dict set logic $name $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return [list [dict values $logic] [dict values $ends]]
}

# Count, bounding box and mean x of some instances, in um
proc extent {insts} {
  if {[llength $insts] == 0} { return "none" }
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf; set sum 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  set scale [expr {double($::dbu)}]
  return [format "%5d in x %6.1f to %6.1f, y %6.1f to %6.1f, mean x %6.1f" [llength $insts] \
    [expr {$x0 / $scale}] [expr {$x1 / $scale}] [expr {$y0 / $scale}] [expr {$y1 / $scale}] \
    [expr {$sum / [llength $insts] / $scale}]]
}

proc insts_of {cells} {
  return [lmap cell $cells {sta::sta_to_db_inst $cell}]
}

proc outputs_of {insts} {
  set iterms {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { lappend iterms $iterm }
    }
  }
  return $iterms
}

# Routed length of some nets in um, through a file since the database gives it to Tcl as a
# pointer only
proc wire_lengths {nets} {
  set csv [file rootname $::env(RISKS_REPORT)]_wires.csv
  report_wire_length -net $nets -detailed_route -file $csv
  set file [open $csv]
  set lengths {}
  foreach line [lrange [split [read -nonewline $file] "\n"] 1 end] {
    lappend lengths [lindex $line 2]
  }
  close $file
  file delete $csv
  return $lengths
}

set report [open $::env(RISKS_REPORT) w]
puts $report "Known-risk figures, corner $corner"
puts $report "Database $::env(CHECK_ODB), parasitics $::env(CHECK_SPEF)"
puts $report "Functional mode, clocks propagated, derates of the SDC. Slacks in ps, places in um."
puts $report ""

# Pool vector path
# Each stage starts at the registers (or macros) that hold the vector and ends at the
# registers that its logic reaches. Slacks are given from the vector registers and into the
# stage's end registers from anywhere, since the worst path into a stage need not start at
# the vector.
set pool [get_cells -filter "ref_name == fakeram_256x128"]
set stages [list \
  fetch c+4 $pool [get_cells pipeline.old_vector5*] \
  update c+5 [get_cells pipeline.old_vector5*] [get_cells {pipeline.vector6* pipeline.destinations6* pipeline.partial6*}] \
  count c+6 [get_cells {pipeline.vector6* pipeline.destinations6* pipeline.partial6*}] [get_cells {pipeline.pool_write_vector* pipeline.alloc_mask*}] \
  commit c+7 [get_cells {pipeline.pool_write_vector* pipeline.alloc_mask*}] {}]

set pool_east 0
foreach inst [insts_of $pool] {
  set pool_east [expr {max($pool_east, [[$inst getBBox] xMax] / double($dbu))}]
}

puts $report "1. Pool vector path"
puts $report ""
set format "%-7s %-4s %10s %10s %10s %10s"
puts $report [format $format stage "" "setup" "setup" "hold" "hold"]
puts $report [format $format "" cycle "from" "into" "from" "into"]
foreach {stage cycle from to} $stages {
  set into [expr {$to eq "" ? "-" : [worst max {} $to]}]
  set hold_into [expr {$to eq "" ? "-" : [worst min {} $to]}]
  puts $report [format $format $stage $cycle [worst max $from $to] $into [worst min $from $to] $hold_into]
}
puts $report ""

if {$corner eq "SS"} {
  puts $report "Placement of each stage: where the vector is held, the logic and registers that it"
  puts $report [format "reaches, and the nets that leave it. The pool pair ends at x %.1f, east of it lies" $pool_east]
  puts $report "the pending table."
  set crossing ""
  foreach {stage cycle from to} $stages {
    set starts [insts_of $from]
    set iterms [outputs_of $starts]
    lassign [cone $iterms] logic ends
    set nets [get_nets -of_objects [get_pins -of_objects $from -filter "direction == output"]]
    set lengths [wire_lengths $nets]
    set east 0
    foreach inst $ends {
      if {[[$inst getBBox] xMin] / double($dbu) > $pool_east} { incr east }
    }
    puts $report ""
    puts $report "$stage ($cycle)"
    puts $report "  vector held in   [extent $starts]"
    puts $report "  logic            [extent $logic]"
    puts $report "  reached          [extent $ends]"
    puts $report [format "  %d of the reached registers east of the pool pair" $east]
    if {$crossing eq "" && 2 * $east > [llength $ends]} {
      set crossing [format "%s (%s), where %d of its %d reached registers lie east of x %.1f" \
        $stage $cycle $east [llength $ends] $pool_east]
    }
    puts $report [format "  %d nets leave where the vector is held, %.0f um of wire, longest %.1f um" \
      [llength $lengths] [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
  }
  puts $report ""
  puts $report "The vector crosses toward the east edge in [expr {$crossing eq "" ? "no stage" : $crossing}]."
  puts $report ""
}

# Way select
# The 16 directory macros are read through the bank mux and the tag compare into the
# select registers of the lookup, whose way choice feeds the fetch stage.
set directory [get_cells -filter "ref_name == fakeram_256x64"]
set select [get_cells {pipeline.lookup.word* pipeline.lookup.match* pipeline.lookup.valid* pipeline.lookup.bad*}]

puts $report "2. Way select"
puts $report ""
puts $report [format "  %-44s %10s %10s" "" setup hold]
puts $report [format "  %-44s %10s %10s" "directory macros into the select registers" [worst max $directory $select] [worst min $directory $select]]
puts $report [format "  %-44s %10s %10s" "anything into the select registers" [worst max {} $select] [worst min {} $select]]
puts $report [format "  %-44s %10s %10s" "out of the select registers" [worst max $select {}] [worst min $select {}]]
puts $report [format "  %-44s %10s %10s" "out of the directory macros" [worst max $directory {}] [worst min $directory {}]]

if {$corner eq "SS"} {
  set macros [insts_of $directory]
  set read_pins {}
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend read_pins $iterm }
    }
  }
  lassign [cone $read_pins] mux reached
  set registers [insts_of $select]
  lassign [cone [outputs_of $registers]] choice chosen

  # Distance of each macro's read pins from the middle of the select registers
  set sum_x 0.0; set sum_y 0.0
  foreach inst $registers {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set middle_x [expr {$sum_x / [llength $registers] / $dbu}]
  set middle_y [expr {$sum_y / [llength $registers] / $dbu}]
  set distances {}
  foreach inst $macros {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach iterm $read_pins {
      if {[$iterm getInst] ne $inst} continue
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [$box xMin])}]; set x1 [expr {max($x1, [$box xMax])}]
      set y0 [expr {min($y0, [$box yMin])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend distances [expr {abs(($x0 + $x1) / 2.0 / $dbu - $middle_x) + abs(($y0 + $y1) / 2.0 / $dbu - $middle_y)}]
  }
  set distances [lsort -real $distances]

  puts $report ""
  puts $report "  directory macros [extent $macros]"
  puts $report "  bank mux, compare [extent $mux]"
  puts $report "  select registers [extent $registers]"
  puts $report "  way choice       [extent $choice]"
  puts $report "  its registers    [extent $chosen]"
  puts $report [format "  read pins of the %d macros lie %.1f to %.1f um (Manhattan) from the middle of the select registers at %.1f, %.1f" \
    [llength $macros] [lindex $distances 0] [lindex $distances end] $middle_x $middle_y]
}
puts $report ""
close $report

set report [open $::env(RISKS_REPORT)]
puts [read $report]
close $report
