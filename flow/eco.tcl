# Timing ECO on the routed block: repair on extracted parasitics, then route the changes
# (ECO_STEP repair or route)
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(ECO_STEP)

# The router runs in a session of its own, without timing data or parasitics loaded, since
# a detailed route of this block on top of them outgrew the machine's memory.
if {$step eq "repair"} {

  read_db $build/route.odb
  set block [ord::get_db_block]

  # Libraries at SS, TT and FF
  set lib_dir $platform/lib/NLDM
  suppress_message STA 1212
  define_corners slow typical fast
  foreach {corner tag} {slow SS typical TT fast FF} {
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
  source $flow_dir/route_layers.tcl

  # Constraints after the tree
  set ::scan_ports_free 1
  set ::clock_tree_built 1
  read_sdc $flow_dir/constraints/func.sdc
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

  # Extracted parasitics
  # The global-route estimate is set up first, from the guides kept in the database, so that
  # the nets the repairs create or change are estimated from their new global routes. Every
  # other net keeps its extracted parasitics from the SPEF read over it.
  file mkdir $build/eco $build/reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco/route.spef
  estimate_parasitics -global_routing
  foreach corner {slow typical fast} {
    read_spef -corner $corner $build/eco/route.spef
  }

  proc report_corners {stage} {
    global build
    foreach corner {slow typical fast} {
      set scene [sta::find_scene $corner]
      foreach side {max min} {
        puts [format "eco: %s %s %s worst slack %.1f ps, total %.1f ps" $stage $corner $side \
          [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
      }
    }
    report_check_types -max_slew -violators -scenes slow > $build/reports/eco_slew_$stage.rpt
    set report [open $build/reports/eco_slew_$stage.rpt]
    set count [regexp -all {\(VIOLATED\)} [read $report]]
    close $report
    puts "eco: $stage $count pins over the slew limit at SS"
  }

  proc report_hold_buffers {stage} {
    set cell_area 0.0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
      set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      set cell_area [expr {$cell_area + $area}]
      if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
    }
    puts [format "eco: %s cells %.1f um2, hold buffers %.1f um2 (%.1f%%)" $stage $cell_area $hold_area \
      [expr {100.0 * $hold_area / $cell_area}]]
  }

  report_corners routed
  report_hold_buffers routed

  # Cells and net pins before the repairs
  # A net is known by its pins, not their count, because a pin swap moves two nets to other
  # pins of the same cell and leaves every count as it was.
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }

  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
  }

  # Repairs
  # Margins are small here, since these are the parasitics that sign-off reads. The hold
  # repair sees TT as well as FF, because sign-off checks hold at both.
  repair_design -slew_margin 10 -cap_margin 5
  repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 5 -verbose
  report_corners repaired
  report_hold_buffers repaired

  # Legalize only the new and resized cells
  # Every cell that kept its master is locked while they are placed, so that the routing
  # around it stays valid, and is set back to PLACED afterwards.
  set new_cells 0
  set resized_cells 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr new_cells
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized_cells
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed_cells [expr {[dict size $cells_before] + $new_cells - [llength [$block getInsts]]}]

  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets to route again
  # A net is routed again when a cell on it is new, resized or moved, or when its pins
  # changed, as where a buffer was added or taken out.
  set reroute {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set reroute $name $net
    }
  }

  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $new_cells new, $resized_cells resized and $removed_cells removed cells"
  puts "eco: [dict size $reroute] nets routed again"
  global_connect
  global_route -end_incremental
  write_db $build/eco_repair.odb

} else {

  read_db $build/eco_repair.odb
  set block [ord::get_db_block]
  source $flow_dir/route_layers.tcl
  file mkdir $build/reports

  # Detailed route
  # The router keeps the wires it finds and routes only the nets without them. It also takes
  # up the route stage's last violations again, so they need no step of their own here.
  # Its rounds are capped at 20, since run 015's last few violations took over 3 minutes a
  # round for 50 rounds.
  # A pin of an untouched net can be left without an access point next to the new cells
  # (DRT-1231), which stops the router. The wires of the nets named are then taken up as
  # well and the route is tried again, at most twice.
  set attempt 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    incr attempt
    if {$message ne "DRT-1231" || $attempt > 2} { error $message }
    set access_nets {}
    foreach line [split $log \n] {
      if {![string match "*DRT-1231*" $line]} continue
      foreach token [regexp -all -inline {[^\s()]+} $line] {
        set net [$block findNet $token]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $token]
          if {$iterm ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq "NULL" && [regexp {^PIN/(.+)$} $token -> pin]} {
          set bterm [$block findBTerm $pin]
          if {$bterm ne "NULL"} { set net [$bterm getNet] }
        }
        if {$net ne "NULL" && ![$net isSpecial]} { dict set access_nets [$net getName] $net }
      }
    }
    if {[dict size $access_nets] == 0} { error "eco: DRT-1231 names no net that could be routed again" }
    dict for {name net} $access_nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: DRT-1231, [dict size $access_nets] more nets routed again, attempt [expr {$attempt + 1}]"
  }
  check_antennas -report_file $build/reports/eco_antennas.rpt

  set violations 0
  if {[file exists $build/reports/eco_drc.rpt]} {
    set report [open $build/reports/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
  }
  puts "eco: $violations violations after detailed route"

  report_design_area
  write_db $build/eco.odb
}
