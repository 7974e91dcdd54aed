# Hand-off views, one step a session: constraints, timing model, abstract or power summary
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set step $::env(HANDOFF_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $build/handoff
file mkdir $handoff $build/reports

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Abstract and supply netlist
# The abstract keeps OpenROAD's signal pins. Its supply pins are cut down to the M9 straps,
# where the chip's grid lands, and the obstructions are written again: M1 to M7 over the
# whole outline for the signals, and the M8 mesh strap by strap.
if {$step eq "abstract"} {
  set written $build/reports/handoff_abstract.lef
  write_abstract_lef -bloat_occupied_layers $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file

  set obstructions [list "  OBS"]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstructions "    LAYER $layer ;" [format "     RECT  %g %g %g %g ;" \
      0 0 [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  }
  lappend obstructions "    LAYER M8 ;"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        lappend obstructions [format "     RECT  %g %g %g %g ;" \
          [expr {double([$box xMin] - [$die xMin]) / $dbu}] [expr {double([$box yMin] - [$die yMin]) / $dbu}] \
          [expr {double([$box xMax] - [$die xMin]) / $dbu}] [expr {double([$box yMax] - [$die yMin]) / $dbu}]]
      }
    }
  }
  lappend obstructions "  END"

  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
  }
  set result {}
  set supply ""
  set layer ""
  set old_obstructions 0
  foreach line $lines {
    if {$old_obstructions} {
      set old_obstructions [expr {![regexp {^  END\s*$} $line]}]
      continue
    }
    if {[regexp {^  OBS} $line]} {
      set old_obstructions 1
      lappend result {*}$obstructions
      continue
    }
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set supply [expr {$name in $supplies ? $name : ""}]
      set layer ""
    } elseif {[regexp {^\s+(PORT|END)\s*$} $line]} {
      set layer ""
    } elseif {[regexp {^\s+LAYER (\S+)} $line -> found]} {
      set layer $found
    }
    if {$supply eq "" || $layer eq "" || $layer eq "M9"} { lappend result $line }
  }
  set file [open $handoff/thistle_dir.lef w]
  puts -nonewline $file [join $result "\n"]
  close $file

  write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $handoff/thistle_dir_pg.v
  puts "handoff: abstract done"
  exit
}

# Power and IR drop
# Taken from the sign-off run when its record names this database, since that run has the
# bench workload's activity and the IR analysis. Otherwise OpenSTA's power at TT with a
# stated activity, and no IR figure.
if {$step eq "power"} {
  set digest [lindex [exec sha256sum $::env(HANDOFF_ODB)] 0]
  set record $::env(HANDOFF_SIGNOFF)/report.json
  set text ""
  if {[file exists $record]} {
    set file [open $record]
    set text [read $file]
    close $file
  }
  set summary [open $handoff/thistle_dir_power.txt w]
  puts $summary "thistle_dir power and static IR drop, written by flow/handoff.tcl"
  puts $summary "database sha256 $digest"

  # A record of this database whose power check failed (1.0's, whose workload run fails on
  # its victim pointer fault) has no total, and the stated activity stands in.
  if {[string first "\"$digest\"" $text] >= 0 && \
      [regexp {"name": "total",\s*"status": "\w+",\s*"text": "([^"]*)"} $text -> workload]} {
    puts $summary "source sign-off run $::env(HANDOFF_SIGNOFF)"
    puts $summary "activity $workload"
    puts $summary ""
    puts $summary [format "%-16s %10s" group mW]
    foreach {group figure} {macro macro_power_mw clock clock_power_mw sequential sequential_power_mw
                            combinational combinational_power_mw total power_mw} {
      if {![regexp "\"$figure\": (\[-0-9.eE+\]+)" $text -> value]} {
        error "handoff: $record has no figure $figure"
      }
      puts $summary [format "%-16s %10.2f" $group $value]
    }
    regexp {"power_mw": ([-0-9.eE+]+)} $text -> power
    puts $summary ""

    # Rails
    # Every watt is drawn from VDD and returned on VSS at the 0.70 V of the TT corner.
    puts $summary [format "%-5s %9s %9s  %s" rail mW mA "static IR drop"]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      set rail [$net getName]
      set drop "not in the record"
      if {[regexp "\"name\": \"drop/$rail\",\\s*\"status\": \"(\\w+)\",\\s*\"text\": \"(\[^\"\]*)\"" $text -> status detail]} {
        set drop "$status, $detail"
      }
      puts $summary [format "%-5s %9.2f %9.2f  %s" $rail $power [expr {$power / 0.70}] $drop]
    }
    close $summary
    puts "handoff: power from $record"
    exit
  }

  set lib_dir $platform/lib/NLDM
  suppress_message STA 1212
  foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeram_256x128.lib
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_sdc $flow_dir/constraints/func.sdc
  read_spef $::env(HANDOFF_SPEF)

  # A stated activity: one toggle in ten cycles on the inputs and as the global default,
  # with the clocks at their own rate
  set_power_activity -global -activity 0.1 -duty 0.5
  set_power_activity -input -activity 0.1 -duty 0.5
  sta::redirect_string_begin
  report_power -digits 4
  set table [sta::redirect_string_end]
  if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $table -> watts]} {
    error "handoff: no total in the power report"
  }
  set power [expr {$watts * 1000.0}]
  puts $summary "source OpenSTA report_power at TT on the final database and its SPEF, no sign-off power figure of it in $::env(HANDOFF_SIGNOFF)"
  puts $summary "activity 0.1 and duty 0.5 on the inputs and as the global default, clocks propagated, macros as their Liberty states"
  puts $summary ""
  puts $summary $table
  puts $summary [format "%-5s %9s %9s  %s" rail mW mA "static IR drop"]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      puts $summary [format "%-5s %9.2f %9.2f  %s" [$net getName] $power [expr {$power / 0.70}] "not measured"]
    }
  }
  close $summary
  puts "handoff: power from report_power"
  exit
}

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
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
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
if {$step eq "sdc"} {
  read_sdc $flow_dir/constraints/$mode.sdc
  write_sdc -no_timestamp $handoff/thistle_dir_$mode.sdc
  puts [format "handoff: %s at %s worst slack %.1f ps setup, %.1f ps hold" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "handoff: $mode done"
  exit
}

# Constraints for the views
# The views are written without the inputs' driving cell, which write_timing_model would
# add to every arc from an input, the clock port's too. The constraints as read are kept,
# and a driving cell in them stops the run.
set ::timing_views 1
read_sdc $flow_dir/constraints/$mode.sdc
set constraints $build/reports/handoff_${mode}_$corner.sdc
write_sdc -no_timestamp $constraints
set file [open $constraints]
set written [read $file]
close $file
if {[string match *set_driving_cell* $written]} {
  error "handoff: the $mode constraints still set a driving cell, so the $corner view would carry it"
}

puts [format "handoff: %s at %s worst slack %.1f ps setup, %.1f ps hold" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Timing model
write_timing_model -library_name thistle_dir_${mode}_$corner -cell_name thistle_dir \
  $handoff/thistle_dir_${mode}_$corner.lib
puts "handoff: $mode $corner done"
