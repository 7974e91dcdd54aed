# Timing ECO on the routed block
# ECO_STEP names the session:
#   setup    SS: slew, capacitance, setup and hold
#   hold_FF  FF: hold
#   hold_TT  TT: hold
#   clock_root  the clock's root net given new guides on M6 and M7
#   route    the router on what the four sessions changed
#   vt       SS: setup again on the routed result, by threshold-voltage swaps alone
#   vt_apply the swaps made on the routed database
# Each repair session loads one corner only. With several corners loaded, the port budgets'
# reference register is chosen for all corners at once, while sign-off chooses it at each
# corner alone, and the fast corner's hold misses from the scan inputs were hidden that way
# (run 018: the flow read -4.7 ps at FF, sign-off -11.9 ps).
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(ECO_STEP)
# The net from the buffer at the clock pin to the register tree's root (cts.tcl names it)
set root_net_name clock_pin_buffer_net_1
file mkdir $build/eco $build/reports

# The database each session reads and writes
set sessions {
  setup   {SS route.odb      eco_setup.odb}
  hold_FF {FF eco_setup.odb  eco_hold_FF.odb}
  hold_TT {TT eco_hold_FF.odb eco_repair.odb}
  clock_root {SS eco_repair.odb eco_clock.odb}
  vt      {SS eco_routed.odb -}
}

# Guides of the routed database
# Global route's incremental mode writes new guides for nets that the repairs did not
# touch as well (run 018: 9,868 nets, most with a pin gcell added). The router then routes
# those nets again beside their kept wires, and its first round stood at 1.59 million
# violations at 40%. Every net that keeps its wires therefore gets its routed guides back.
proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return [lsort $guides]
}

proc save_guides {file} {
  set out [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    puts $out [list [$net getName] [guide_list $net]]
  }
  close $out
}

proc restore_guides {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set restored 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    lassign $line name guides
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[guide_list $net] eq $guides} continue
    $net clearGuides
    foreach entry $guides {
      lassign $entry layer via x0 y0 x1 y1 congested jumper term
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    incr restored
  }
  close $report
  puts "eco: routed guides given back to $restored nets that keep their wires"
}

# Liberty of one corner; the macros have a typical view only, which serves every corner
proc read_corner {corner} {
  global platform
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
}

if {[dict exists $sessions $step]} {
  lassign [dict get $sessions $step] corner input output
  read_db $build/$input
  set block [ord::get_db_block]
  if {$step eq "setup"} {
    save_guides $build/eco/route_guides.txt
    file delete $build/eco/access_pins.txt
  }

  read_corner $corner
  source $platform/setRC.tcl
  source $flow_dir/route_layers.tcl

  # The nets that the repairs change are estimated from their global routes with the layer
  # capacitance that the route stage fitted to run 017's extracted wires (route.tcl).
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.1784
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.1785
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.1968
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.1929
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.1812
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.2008

  # Constraints after the tree, scan controls free as in the other stages
  set ::scan_ports_free 1
  set ::clock_tree_built 1
  read_sdc $flow_dir/constraints/func.sdc
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

  proc report_state {stage} {
    global build corner step
    foreach side {max min} {
      puts [format "eco: %s %s %s worst slack %.1f ps, total %.1f ps" $stage $corner $side \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    }
    report_check_types -max_slew -violators > $build/reports/eco_slew_${step}_$stage.rpt
    set report [open $build/reports/eco_slew_${step}_$stage.rpt]
    set count [regexp -all {\(VIOLATED\)} [read $report]]
    close $report
    puts "eco: $stage $count pins over the slew limit at $corner"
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

  # The clock's earliest, mean and latest register, with the SDC's derates on the late
  # arrival, so later than the project's clock check reads them
  proc report_clock {stage} {
    global corner
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    puts [format "eco: %s clk sinks at %s %.1f to %.1f ps, mean %.1f ps, latest %s" $stage $corner \
      [lindex $arrivals 0 0] [lindex $arrivals end 0] $mean [lindex $arrivals end 1]]
  }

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

  # Parasitics
  # Nets with wires are extracted in a session of their own (extract.tcl). The SPEF leaves
  # out the nets without wires: those that an earlier session changed keep the estimate
  # from their global routes, as do the nets that the changes here create or change.
  set ::env(EXTRACT_DB) $build/$input
  set ::env(EXTRACT_SPEF) $build/eco/$step.spef
  exec openroad -exit -no_init -threads [ord::thread_count] $flow_dir/extract.tcl > $build/logs/eco_extract_$step.log 2>@1
  estimate_parasitics -global_routing
  read_spef $build/eco/$step.spef
  set wired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
  }
  puts "eco: $step at $corner, $wired nets extracted, [expr {[llength [$block getNets]] - $wired}] estimated or special"

  report_state start
  report_clock start

  # Global route follows every change from here on
  global_route -start_incremental

  if {$step eq "vt"} {
    # Threshold-voltage swaps
    # A cell and its twin in the other threshold voltage have the same LEF but for the
    # implant layers, so a swap keeps every wire. In run 019 the setup repair read +15.0 ps
    # and the routed result -38.4 ps: the nets of the resized and moved cells came back
    # from the router longer than their estimate (place9721, a BUFx5 made a BUFx6f and
    # moved a row, drives 16 pins over 44.7 fF). Setup is repaired here on the routed
    # result's own parasitics with swaps alone.
    # The repair re-estimates the nets of the cells that it swaps from their global routes,
    # which read faster than their wires (run 019: +10.7 ps on the repair's view, -16.2 ps
    # extracted). The wires do not change, so the extracted SPEF is read again after each
    # pass, and the repair goes on until the extracted slack keeps its margin.
    repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -verbose
    for {set pass 1} {$pass <= 6} {incr pass} {
      read_spef $build/eco/$step.spef
      set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
      puts [format "eco: vt pass %d, extracted SS max worst slack %.1f ps" $pass $worst]
      if {$worst >= 5.0} break
      repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100
    }
  } elseif {$step eq "setup"} {

    # Repairs
    # Every net that keeps its wires is timed on the parasitics that sign-off reads, so the
    # margins cover only the changed nets' estimate. In run 019's first try, with 8 ps of
    # setup margin, the extracted setup came out at -27.6 ps where the repair had read
    # +8.1 ps, partly from the clock repeaters that were then dropped.
    repair_design -slew_margin 10 -cap_margin 5
    repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 8 -verbose
  } elseif {$step eq "clock_root"} {

    # The clock's root net on M6 and M7
    # The root net runs 125 um from the buffer at the clock pin on the south edge to the
    # register tree's root at the die's centre. The route stage took it up the die on M5
    # (73 um), whose resistance is about 1.5 times that of M6 and M7, and it reached the
    # tree's root buffer with a 103.5 ps slew (run 019, SS, extracted). Every register sink
    # lies behind it, and the latest of them, at 353.9 ps, made the insertion delay miss its
    # 350 ps target. With the net's resistance scaled to 0.68 in run 019's SPEF, which is
    # what M6 and M7 give, every register sink came 12 ps earlier (341.9 ps) and the skew
    # stayed at 53.7 ps. Only this net is taken up, and its guides are lifted below.
    set root_net [$block findNet $root_net_name]
    if {$root_net eq "NULL" || [$root_net getSigType] ne "CLOCK"} {
      error "eco: no clock net $root_net_name"
    }
    odb::dbWire_destroy [$root_net getWire]
  } elseif {$corner eq "FF"} {
    # Run 019's FF session repaired to 8 ps on its estimate, and one rerouted net then came
    # out at -2.2 ps at sign-off (pipeline.request5[60] to request6[60], +8.0 ps on the
    # estimate): the margin is that error with 2 ps to spare.
    repair_timing -hold -hold_margin 12 -verbose
  } else {
    repair_timing -hold -hold_margin 8 -verbose
  }
  report_state repaired
  report_clock repaired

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
  if {$step eq "vt"} {
    # Every change must be a swap in place
    set swaps 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      lassign [dict get $cells_before $name] master location orient
      set now [[$inst getMaster] getName]
      if {$now eq $master} continue
      if {[regsub {_ASAP7_75t_S?L$} $now {}] ne [regsub {_ASAP7_75t_S?L$} $master {}] || \
          [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "eco: $name went from $master to $now, not a swap in place"
      }
      incr swaps
    }
    if {$new_cells || $removed_cells} { error "eco: the swaps added $new_cells and removed $removed_cells cells" }
    # The swaps are written out and made on the routed database in a session of its own
    # (vt_apply): global route's incremental mode, which the repair runs under, had taken
    # the wires off the 104 nets of the swapped cells (run 019).
    set out [open $build/eco/vt_swaps.txt w]
    foreach inst [$block getInsts] {
      set master [lindex [dict get $cells_before [$inst getName]] 0]
      if {[[$inst getMaster] getName] ne $master} { puts $out [list [$inst getName] $master [[$inst getMaster] getName]] }
    }
    close $out
    puts "eco: vt: $swaps cells to swap in place"
    exit
  }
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
  if {$step eq "clock_root"} {
    dict set reroute $root_net_name $root_net
  }
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $step: $new_cells new, $resized_cells resized and $removed_cells removed cells"
  puts "eco: $step: [dict size $reroute] nets routed again"
  global_connect
  global_route -end_incremental
  restore_guides $build/eco/route_guides.txt

  if {$step eq "clock_root"} {
    # Global route's incremental mode gave the net its old guides back (run 019's repair
    # database): with the clock layers narrowed to M6 and M7 or not, and with the net named
    # to it for routing or not, since it routes again only nets whose cells changed. The
    # guides are therefore lifted here: each guide longer than 5 um on M4 (horizontal) goes
    # to M6, and on M5 (vertical) to M7, the next layer of the same direction, with a
    # one-gcell guide on its own layer and the layer between at each of its ends, where it
    # met the pins' vias and the other guides.
    set tech [ord::get_db_tech]
    set lifted 0
    set guides {}
    foreach guide [$root_net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      set span [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
      if {$layer ni {M4 M5} || $span <= 5.0} {
        lappend guides [list $layer [$via getName] $x0 $y0 $x1 $y1 \
          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        continue
      }
      lassign [dict get {M4 {M5 M6} M5 {M6 M7}} $layer] between up
      lappend guides [list $up $up $x0 $y0 $x1 $y1 0 0 0]
      if {[$box dx] > [$box dy]} {
        set ends [list [list $x0 $y0 [expr {$x0 + [$box dy]}] $y1] [list [expr {$x1 - [$box dy]}] $y0 $x1 $y1]]
      } else {
        set ends [list [list $x0 $y0 $x1 [expr {$y0 + [$box dx]}]] [list $x0 [expr {$y1 - [$box dx]}] $x1 $y1]]
      }
      # A via guide names the layer above as its via layer, as global route writes them
      foreach end $ends {
        lappend guides [list $layer $between {*}$end 0 0 0] [list $between $up {*}$end 0 0 0]
      }
      incr lifted
    }
    $root_net clearGuides
    foreach entry $guides {
      lassign $entry layer via x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $root_net [$tech findLayer $layer] [$tech findLayer $via] \
        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
    puts "eco: clock_root: $lifted guides of $root_net_name lifted"

    set layers {}
    set along {}
    foreach guide [$root_net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set span [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
      dict lappend layers $layer $span
      if {$layer in {M4 M5} && $span > 5.0} { lappend along "$layer $span um" }
    }
    foreach layer [lsort [dict keys $layers]] {
      puts [format "eco: clock_root: %s guides on %s, %.1f um" $root_net_name $layer \
        [tcl::mathop::+ {*}[dict get $layers $layer]]]
    }
    if {[llength $along]} { error "eco: $root_net_name still guided along [join $along {, }]" }
  }

  # Every net that the router is to route has guides
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unguided [$net getName]
  }
  if {[llength $unguided] > 0} { error "eco: [llength $unguided] nets have neither wires nor guides: [lrange $unguided 0 9]" }
  write_db $build/$output

} elseif {$step eq "vt_apply"} {

  # The threshold-voltage swaps on the routed database, by odb alone
  read_db $build/eco_routed.odb
  set block [ord::get_db_block]
  set wired 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
  }
  set swaps 0
  set report [open $build/eco/vt_swaps.txt]
  while {[gets $report line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} { error "eco: $name is not a $from" }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr swaps
  }
  close $report
  set still 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr still }
  }
  if {$still != $wired} { error "eco: $wired nets had wires before the swaps and $still after" }
  puts "eco: vt_apply: $swaps cells swapped, $still nets keep their wires"
  write_db $build/eco.odb

} elseif {$step eq "route"} {

  read_db $build/eco_clock.odb
  set block [ord::get_db_block]
  source $flow_dir/route_layers.tcl

  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets to route"

  # Detailed route
  # The router keeps the wires it finds and routes the nets without them. Its rounds are
  # capped at 20, since run 015's last few violations took over 3 minutes a round.
  # The router can stop with DRT-1231 (a pin without an access point) on a pin of a net
  # that the ECO did not touch and that keeps its wires. Each such pin had one preferred
  # access point, and a piece of it without that point lay 20 to 40 nm past the edge of a
  # routing worker (workers of 7 gcells, shifted from round to round), so the worker on
  # that side held a piece of the pin but no point to reach it by. Of the pins on nets that
  # keep their wires, 52,255 have a piece under 50 nm past a gcell edge without their
  # access point, so the few that stop the router cannot be picked out beforehand. The
  # route stage, which routes every net from its guides in one session, never met it.
  # A stop is met as 'signoff help closing' gives it: the wires of the net at the named pin
  # are taken up as well, and the router runs again. The pins named are added to a list in
  # the build folder and the session ends with status 3, without a database; the recipe
  # runs it again in a fresh session (a second try in the same session starts from what the
  # stopped router left in memory, run 020). Each try takes up the wires of the nets at
  # every pin on that list and on flow/eco_access_pins.txt, the pins at which the router
  # stopped in an earlier run of this stage on the same routed database: the ECO repeats
  # exactly, so a fresh build stops at them again, after up to 1 h 40 min. Only the net at
  # the pin is taken up, not the other nets of its cell (run 022 took up every net of
  # the flop, its clock leaf among them, and still stopped on other pins).
  set access_list $build/eco/access_pins.txt
  # A pin's name as the database holds it, with the brackets of a name escaped, or "" if
  # the block has no such pin; "PIN/PORT" names a port
  proc access_pin {block name} {
    set plain [string map {\\ {}} $name]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $plain]] {
      if {[regexp {^PIN/(.+)$} $candidate -> port]} {
        if {[$block findBTerm $port] ne "NULL" || [$block findBTerm $plain] ne "NULL"} { return $candidate }
      } elseif {[$block findITerm $candidate] ne "NULL"} {
        return $candidate
      }
    }
    return ""
  }
  set pins {}
  foreach list [list $flow_dir/eco_access_pins.txt $access_list] {
    if {![file exists $list]} continue
    set report [open $list]
    foreach line [split [read $report] \n] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      dict set pins $line 1
    }
    close $report
  }
  set taken 0
  foreach listed [dict keys $pins] {
    set name [access_pin $block $listed]
    if {$name eq ""} { error "eco: $listed, a pin at which the router stopped, is not a pin of this block" }
    if {[regexp {^PIN/(.+)$} $name -> port]} {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {\\ {}} $port]] }
      set net [$bterm getNet]
    } else {
      set net [[$block findITerm $name] getNet]
    }
    if {$net eq "NULL" || [$net isSpecial]} { error "eco: $name has no signal net to route again" }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
    puts "eco: [$net getName] at $name, where the router stopped with DRT-1231, routed again"
  }
  puts "eco: [dict size $pins] pins listed, the wires of $taken nets taken up"
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {![string match "*DRT-1231*" $log]} { error $message }
    set named {}
    foreach line [split $log \n] {
      if {![string match "*DRT-1231*" $line]} continue
      puts "eco: the router stopped: $line"
      # "No access point for INSTANCE/PIN (MASTER)." or "No access point for PIN/PORT."
      foreach token [regexp -all -inline {[^\s()]+} $line] {
        set name [access_pin $block [string trimright $token .]]
        if {$name ne ""} { dict set named $name 1 }
      }
    }
    if {[dict size $named] == 0} { error "eco: DRT-1231 names no pin of this block" }
    foreach name [dict keys $named] {
      if {[lsearch -exact [lmap listed [dict keys $pins] {access_pin $block $listed}] $name] >= 0} { error "eco: the router stopped again at $name, whose net it had routed again" }
    }
    set report [open $access_list a]
    foreach name [dict keys $named] { puts $report $name }
    close $report
    puts "eco: DRT-1231 at [join [dict keys $named] {, }], listed for the next try"
    exit 3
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
  write_db $build/eco_routed.odb

} else {
  error "eco: ECO_STEP is $step, not setup, hold_FF, hold_TT, clock_root, route, vt or vt_apply"
}
