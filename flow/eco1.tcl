# ECO 1 on the 1.0 final database: the victim pointer moves on only for a response with the
# victim flag, every directory and pool macro enable is held low by the core reset, a coarse
# victim's invalidation takes in the requester of the miss, live is set at the first
# handshake, and a request two cycles behind the holder of its line takes the holder's final
# state.
# ECO1_STEP names the session:
#   logic    the new cells, placed beside their pins, and the old next-state logic swept
#   setup    SS: slew, capacitance and setup
#   hold_FF  FF: hold
#   route    the changed nets routed beside the wires of the rest
#   route_scratch  the router's own session, which route starts
#   route_check    the check of each route try's wires, which route starts
# flow/finish.tcl then fills and writes the final database, netlist and parasitics.
set flow_dir [file dirname [file normalize [info script]]]
set base $::env(FLOW_BUILD)
set build $::env(ECO1_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set step $::env(ECO1_STEP)
file mkdir $build/eco1 $build/reports

# The database each session reads and writes
set sessions {
  logic   {SS {} eco1_logic.odb}
  setup   {SS eco1_logic.odb eco1_setup.odb}
  hold_FF {FF eco1_setup.odb eco1_repair.odb}
}

# Names in the database keep a backslash before each bracket
proc plain {name} {
  return [string map {\\ {}} $name]
}

# The one register of the frozen netlist whose RTL name is given. Synthesis appends a suffix
# after a dollar sign to a register's name.
proc register {name} {
  global cells_by_name
  if {![info exists cells_by_name]} {
    set cells_by_name {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict lappend cells_by_name [lindex [split [plain [$inst getName]] \$] 0] $inst
    }
  }
  set found {}
  if {[dict exists $cells_by_name $name]} { set found [dict get $cells_by_name $name] }
  if {[llength $found] != 1 || ![[[lindex $found 0] getMaster] isSequential]} {
    error "eco1: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco1: [plain [$inst getName]]/$pin is not connected" }
  return $net
}

# Middle of a pin's shapes; a macro's pins lie far from its middle
proc location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Guides of the routed database
# Global route's incremental mode writes new guides for nets that the change did not touch as
# well, so every net that keeps its wires gets its routed guides back, as in the timing ECO.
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
  puts "eco1: routed guides given back to $restored nets that keep their wires"
}

# Every net that the router is to route has guides
proc check_guides {} {
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unguided [$net getName]
  }
  if {[llength $unguided]} { error "eco1: [llength $unguided] nets have neither wires nor guides: [lrange $unguided 0 9]" }
}

# Layers, their capacitance fitted to extracted wires, and the constraints after the tree,
# as in the route stage
proc timing_setup {corner} {
  global platform flow_dir
  read_corner $corner
  source $platform/setRC.tcl
  source $flow_dir/route_layers.tcl
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.1784
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.1785
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.1968
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.1929
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.1812
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.2008
  set ::scan_ports_free 1
  set ::clock_tree_built 1
  read_sdc $flow_dir/constraints/func.sdc
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# Wires as the decoder reads them, and built again from such steps. The router's patches
# come out of the decoder without their offsets, which only the raw wire data holds (the
# datum of opcode 14 and its three operands).
proc wire_patches {wire} {
  set rects {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  return $rects
}

proc wire_steps {wire} {
  set steps {}
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 { lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      3 { lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 { lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]] }
      7 { lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      8 {
        if {![llength $patches]} { set patches [wire_patches $wire] }
        set patches [lassign $patches offsets]
        lappend steps [list rect {*}$offsets [[$decoder getLayer] getName]]
      }
      9 { lappend steps [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] }
      10 { lappend steps [list bterm [[$decoder getBTerm] getName]] }
      11 { lappend steps [list rule [[[$decoder getRule] getNonDefaultRule] getName]] }
      default { error "eco1: wire step $op" }
    }
  }
  return $steps
}

# The decoder gives a junction's own point after it, which newPath adds by itself.
proc build_wire {net steps} {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  for {set i 0} {$i < [llength $steps]} {incr i} {
    set step [lindex $steps $i]
    set next [lindex $steps [expr {$i + 1}]]
    switch [lindex $step 0] {
      path {
        lassign $step - layer type
        set layer [$tech findLayer $layer]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath $layer $type [[$block findNonDefaultRule [lindex $next 1]] getLayerRule $layer]
        } else {
          $encoder newPath $layer $type
        }
      }
      junction {
        lassign $step - value layer type
        if {[lindex $next 0] eq "point_ext"} {
          $encoder newPathExt [dict get $ids $value] [lindex $next 3] $type
        } else {
          $encoder newPath [dict get $ids $value] $type
        }
        dict set ids [lindex $next end] [dict get $ids $value]
        incr i
      }
      short {
        lassign $step - value layer type
        $encoder newPathShort [dict get $ids $value] [$tech findLayer $layer] $type
        dict set ids [lindex $next end] [dict get $ids $value]
        incr i
      }
      vwire {
        lassign $step - value layer type
        $encoder newPathVirtualWire [dict get $ids $value] [$tech findLayer $layer] $type
        dict set ids [lindex $next end] [dict get $ids $value]
        incr i
      }
      point {
        lassign $step - x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $step - x y ext id
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $step - name id
        set via [$block findVia $name]
        if {$via eq "NULL"} { error "eco1: no via $name in the block" }
        dict set ids $id [$encoder addVia $via]
      }
      tech_via {
        lassign $step - name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        lassign $step - x0 y0 x1 y1
        $encoder addRect $x0 $y0 $x1 $y1
      }
      iterm {
        lassign $step - inst mterm
        $encoder addITerm [[$block findInst $inst] findITerm $mterm]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
    }
  }
  $encoder end
  return $wire
}

# A routed net as special wiring, which the router takes for fixed shapes and never routes
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes 0
  set path_itr [odb::dbWirePathItr]
  $path_itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  # The path iterator leaves the patches out
  foreach step [wire_steps $wire] {
    switch [lindex $step 0] {
      point - point_ext { lassign $step - x y }
      rect {
        lassign $step - x0 y0 x1 y1 layer
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}] NONE
        incr shapes
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $shapes
}

# Held nets, clock nets aside, with a wire or via on M1 to M3 over each of the boxes (in
# database units), as a dict from the box's index to the nets' names. Each net's guides are
# looked at first, so only nets routed near a box are walked.
proc held_over {boxes routing} {
  set found {}
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK" || \
        [dict exists $routing [$net getName]]} continue
    set near {}
    foreach guide [$net getGuides] {
      set g [$guide getBox]
      set index 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$g xMax] >= $x0 && [$g xMin] <= $x1 && [$g yMax] >= $y0 && [$g yMin] <= $y1 && $index ni $near} {
          lappend near $index
        }
        incr index
      }
    }
    if {![llength $near]} continue
    set over {}
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        if {![llength [lsearch -all -inline -regexp $layers {^M[123]$}]]} continue
        foreach index $near {
          lassign [lindex $boxes $index] x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1 && \
              $index ni $over} {
            lappend over $index
          }
        }
      }
    }
    foreach index $over {
      dict lappend found $index [$net getName]
    }
  }
  return $found
}

# The route step's check of its own wires: drt::check_drc, the check that sign-off's routing
# check runs, on a copy of the database in a session of its own, in windows of 20 um that
# hold the shapes of the nets routed in this try, each window 1 um wider on every side. It
# writes the markers that name a routed net, each once, to reports/eco1_check_<try>.rpt and
# returns those between two nets as type, nets, layer and box. A window cuts the wires that
# cross its edge, and the check reads the cut ends as end-of-line and spacing faults of a
# single net, so a marker of one net within 0.5 um of a window's edge, away from the die's,
# is left out; a real one lies over 1 um inside the next window, which is checked too.
# Markers of one routed net alone are written and counted but do not decide: in run 027
# sign-off's routing check judged 89 markers on ECO 1's database, every one between two
# nets, while its windows' reports held 498 of a single net; and in run 028 two routed nets
# carried such markers at the same places in every try of this step.
proc route_check {try routing} {
  global build flow_dir
  set block [ord::get_db_block]
  set size [ord::microns_to_dbu 20]
  set halo [ord::microns_to_dbu 1]
  set squares {}
  dict for {name -} $routing {
    set path_itr [odb::dbWirePathItr]
    $path_itr begin [[$block findNet $name] getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        for {set i [expr {([$shape xMin] - $halo) / $size}]} {$i <= ([$shape xMax] + $halo) / $size} {incr i} {
          for {set j [expr {([$shape yMin] - $halo) / $size}]} {$j <= ([$shape yMax] + $halo) / $size} {incr j} {
            dict set squares $i,$j 1
          }
        }
      }
    }
  }
  set die [$block getDieArea]
  set windows {}
  foreach key [lsort -dictionary [dict keys $squares]] {
    lassign [split $key ,] i j
    lappend windows [list [expr {max([$die xMin], $i * $size - $halo)}] [expr {max([$die yMin], $j * $size - $halo)}] \
      [expr {min([$die xMax], ($i + 1) * $size + $halo)}] [expr {min([$die yMax], ($j + 1) * $size + $halo)}]]
  }
  set out [open $build/eco1/route_check_windows.txt w]
  puts $out [join $windows \n]
  close $out
  file delete -force $build/eco1/check
  file mkdir $build/eco1/check
  write_db $build/eco1/route_check.odb
  set ::env(ECO1_STEP) route_check
  if {[catch {
    exec openroad -exit -no_init -threads [ord::thread_count] $flow_dir/eco1.tcl > $build/logs/eco1_route_check_$try.log 2>@1
  }]} {
    error "eco1: the check of route try $try failed, see $build/logs/eco1_route_check_$try.log"
  }
  set edge [ord::microns_to_dbu 0.5]
  set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set markers {}
  set seen {}
  set edges 0
  set single 0
  set out [open $build/reports/eco1_check_$try.rpt w]
  set count 0
  foreach window $windows {
    incr count
    set text [read_file $build/eco1/check/window_$count.rpt]
    set found [regexp -all -inline $pattern $text]
    if {[llength $found] / 8 != [regexp -all {violation type:} $text]} {
      error "eco1: markers of window $count that do not parse, see $build/eco1/check/window_$count.rpt"
    }
    lassign $window wx0 wy0 wx1 wy1
    foreach {- type srcs x0 y0 x1 y1 layer} $found {
      set nets [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $srcs] {set name}]]
      set routed 0
      foreach name $nets {
        if {[dict exists $routing $name]} { set routed 1 }
      }
      if {!$routed} continue
      lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] bx0 by0 bx1 by1
      if {[llength $nets] == 1 && (($wx0 > [$die xMin] && $bx0 - $wx0 < $edge) || ($wx1 < [$die xMax] && $wx1 - $bx1 < $edge) || \
          ($wy0 > [$die yMin] && $by0 - $wy0 < $edge) || ($wy1 < [$die yMax] && $wy1 - $by1 < $edge))} {
        incr edges
        continue
      }
      set key [list $type $nets $layer $x0 $y0 $x1 $y1]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      puts $out "violation type: $type\n\tsrcs: [join [lmap name $nets {string cat net: $name}] { }]\n\tbbox = ($x0, $y0) - ($x1, $y1) on Layer $layer"
      if {[llength $nets] == 1} {
        incr single
        continue
      }
      lappend markers $type $nets $layer [list $x0 $y0 $x1 $y1]
    }
  }
  close $out
  puts "eco1: route try $try: [llength $windows] windows checked, [expr {[llength $markers] / 4}] markers between a routed\
    net and another, $single of a routed net alone, $edges of one net at a window's edge left out"
  return $markers
}

# Nets with wires are extracted in a session of their own; the nets without wires keep the
# estimate from their global routes.
proc parasitics {input name} {
  global build flow_dir
  estimate_parasitics -global_routing
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
  }
  if {$wired} {
    set ::env(EXTRACT_DB) $input
    set ::env(EXTRACT_SPEF) $build/eco1/$name.spef
    exec openroad -exit -no_init -threads [ord::thread_count] $flow_dir/extract.tcl > $build/logs/eco1_extract_$name.log 2>@1
    read_spef $build/eco1/$name.spef
  }
  puts "eco1: $name, $wired nets extracted, the rest estimated from their global routes"
}

# The path's slack is read at once: a later slack query frees the path.
proc report_state {stage corner} {
  set through [get_pins -of_objects [get_cells eco1_*]]
  foreach side {max min} {
    set path [lindex [find_timing_paths -through $through -path_delay $side -sort_by_slack] 0]
    set new_slack [get_property $path slack]
    puts [format "eco1: %s %s %s worst slack %.1f ps, total %.1f ps, through the new cells %.1f ps" \
      $stage $corner $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] $new_slack]
  }
}

if {$step eq "logic"} {
  read_db $base/final/thistle_dir.odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  file mkdir $build/logs
  timing_setup SS
  save_guides $build/eco1/route_guides.txt

  # Fill comes back in the finish session
  set fill 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill
    }
  }
  puts "eco1: $fill fill cells taken out"

  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set out [open $build/eco1/base_cells.txt w]
  puts $out [join [dict keys $cells_before] \n]
  close $out

  # Global route follows the change, so that the new and changed nets get guides
  global_route -start_incremental
  set changed {}
  set new_cells {}
  set serial 0

  proc add_cell {kind master inputs} {
    global block db new_cells serial changed
    incr serial
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] eco1_${kind}_$serial]
    set output [odb::dbNet_create $block eco1_${kind}_net_$serial]
    foreach {pin net} $inputs {
      [$inst findITerm $pin] connect $net
      dict set changed [$net getName] $net
    }
    [$inst findITerm Y] connect $output
    dict set changed [$output getName] $output
    lappend new_cells $inst
    return $output
  }

  # The core reset
  # Its synchronizer's inverted output feeds the test-mode selects, an AO21 for the reset and
  # an AOI21 for its inverse, and each of those drives a buffer tree. A new gate takes the
  # tree net of the polarity it needs nearest to its loads.
  set sync_net [pin_net [register core_reset_sync.sync.out] QN]
  set roots {}
  foreach iterm [$sync_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^AO21x} $master]} { lappend roots [list [pin_net [$iterm getInst] Y] 1] }
    if {[regexp {^AOI21x} $master]} { lappend roots [list [pin_net [$iterm getInst] Y] 0] }
  }
  if {[llength $roots] != 2 || [lindex $roots 0 1] == [lindex $roots 1 1]} {
    error "eco1: the reset synchronizer drives [llength $roots] test-mode selects"
  }
  set reset_nets {}
  set queue $roots
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net high
    lappend reset_nets $entry
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUFx} $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] $high]
      } elseif {[regexp {^INVx} $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {!$high}]]
      }
    }
  }
  puts "eco1: core reset tree of [llength $reset_nets] nets"

  proc reset_tap {high x y} {
    global reset_nets
    set best ""
    set best_distance 0
    foreach entry $reset_nets {
      lassign $entry net polarity
      if {$polarity != $high} continue
      foreach iterm [$net getITerms] {
        lassign [location $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    return $best
  }

  # Victim pointers
  # Each bank's pointer moves on by one for a response with the victim flag, that is when
  # valid7 and victim_alloc7 are set, with the bank of bank7 (its registers are the merged
  # alloc_bank). Every register gives its value inverted at QN.
  set valid_n [pin_net [register pipeline.valid7] QN]
  set victim_n [pin_net [register pipeline.victim_alloc7] QN]
  set bank_n [list [pin_net [register {pipeline.alloc_bank[0]}] QN] [pin_net [register {pipeline.alloc_bank[1]}] QN]]
  set pointers {}
  for {set b 0} {$b < 4} {incr b} {
    lappend pointers [list [register "pipeline.lookup.pointer\[$b\]\[0\]"] [register "pipeline.lookup.pointer\[$b\]\[1\]"]]
  }
  set old_nets {}

  set served [add_cell pointer NOR2x1 [list A $valid_n B $victim_n]]
  set bank [list [add_cell pointer INVx1 [list A [lindex $bank_n 0]]] [add_cell pointer INVx1 [list A [lindex $bank_n 1]]]]
  for {set b 0} {$b < 4} {incr b} {
    set bit0 [expr {$b & 1 ? [lindex $bank 0] : [lindex $bank_n 0]}]
    set bit1 [expr {$b & 2 ? [lindex $bank 1] : [lindex $bank_n 1]}]
    lassign [lindex $pointers $b] low high
    lassign [location [$low findITerm D]] x y
    set reset [reset_tap 1 $x $y]
    set low_n [pin_net $low QN]
    set high_n [pin_net $high QN]

    # The low bit toggles on an advance, the high bit when the low bit is 1 as well. The
    # XORs take the inverted bits and so give the next bits inverted, which the NOR with
    # the reset turns back.
    set advance [add_cell pointer AND3x1 [list A $served B $bit0 C $bit1]]
    set low_next [add_cell pointer XOR2x1 [list A $low_n B $advance]]
    set low_carry [add_cell pointer NOR2x1 [list A $low_n B [add_cell pointer INVx1 [list A $advance]]]]
    set high_next [add_cell pointer XOR2x1 [list A $high_n B $low_carry]]
    foreach {flop next} [list $low $low_next $high $high_next] {
      set d [$flop findITerm D]
      lappend old_nets [$d getNet]
      dict set changed [[$d getNet] getName] [$d getNet]
      $d disconnect
      $d connect [add_cell pointer NOR2x1 [list A $reset B $next]]
    }
  }

  # Macro enables
  # Each macro's enable gets the old enable ANDed with the inverse of the reset, from the
  # tree nearest to the pin. The gate goes ahead of any buffers that serve only the enable
  # pins, so that it drives a buffer's input rather than the macro pin's wire: the pool pair
  # shares one buffered enable, and a gate at each of its pins read -30.5 ps at SS on the
  # global-route estimate.
  set macros 0
  set gated {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set enable [[$inst findITerm ce_in] getNet]
    while {1} {
      set driver ""
      foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      if {[string match eco1_* [[[$driver findITerm A] getNet] getName]]} {
        set enable [[$driver findITerm A] getNet]
        break
      }
      set input [pin_net $driver A]
      if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} break
      set enable $input
    }
    if {[string match eco1_* [$enable getName]] || [dict exists $gated [$enable getName]]} continue
    set loads [lmap iterm [$enable getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    lassign [location [lindex $loads 0]] x y
    foreach iterm $loads {
      $iterm disconnect
    }
    set output [add_cell enable AND2x2 [list A $enable B [reset_tap 0 $x $y]]]
    foreach iterm $loads {
      $iterm connect $output
    }
    dict set gated [$enable getName] [llength $loads]
  }
  if {$macros != 18} { error "eco1: $macros macros, not 18" }
  puts "eco1: [llength $old_nets] pointer registers rewired, $macros macro enables gated by [dict size $gated] gates"

  # Requester of a coarse victim
  # For a victim-taking miss whose victim is coarse (victim_multicast6 with
  # ack_less_requester6) and holds the requester (requester_in_old6), the requester's bit of
  # request6.node (the lookup_node registers) is ORed into alloc_mask, which is destinations7,
  # and into the has-destinations reduction through one of its leaves, and the ack count no
  # longer subtracts the requester for a victim. The registers' other loads, scan inputs and
  # the buffers in front of them, are left alone.
  proc scan_only {inst} {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [[pin_net $inst Y] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} continue
      if {![scan_only $load]} { return 0 }
    }
    return 1
  }

  proc logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} continue
      if {[scan_only $inst]} continue
      lappend loads $iterm
    }
    return $loads
  }

  set multicast_n [pin_net [register pipeline.victim_multicast6] QN]
  set less_n [pin_net [register pipeline.ack_less_requester6] QN]
  set in_old_n [pin_net [register pipeline.requester_in_old6] QN]

  # The ack count reads ack_less_requester6 alone, which becomes ack_less_requester6 and not
  # victim_multicast6 (given inverted, as the register gives it).
  set count_loads [logic_loads $less_n]
  if {![llength $count_loads]} { error "eco1: ack_less_requester6 drives no logic" }
  foreach iterm $count_loads {
    $iterm disconnect
  }
  set less_fixed_n [add_cell victim OR2x2 [list A $less_n B [add_cell victim INVx1 [list A $multicast_n]]]]
  foreach iterm $count_loads {
    $iterm connect $less_fixed_n
  }
  set requester [add_cell victim NOR3x2 [list A $multicast_n B $less_n C $in_old_n]]

  # Requester decoded in two halves, the high one gated by the condition
  # The lookup_node registers also drive the pending table's line lookup, so each gets only a
  # buffer and an inverter beside it, which drive the decoder. Run 026's first try loaded them
  # with the decoder itself and read -287 ps at SS.
  set node_n {}
  set node {}
  for {set k 0} {$k < 8} {incr k} {
    set register_n [pin_net [register "pipeline.lookup_node\[$k\]"] QN]
    lappend node_n [add_cell node BUFx2 [list A $register_n]]
    lappend node [add_cell node INVx2 [list A $register_n]]
  }
  proc literal {bit value} {
    global node node_n
    return [expr {$value ? [lindex $node $bit] : [lindex $node_n $bit]}]
  }
  set low {}
  set high {}
  for {set j 0} {$j < 16} {incr j} {
    lappend low [add_cell victim AND4x2 [list A [literal 0 [expr {$j & 1}]] B [literal 1 [expr {($j >> 1) & 1}]] \
      C [literal 2 [expr {($j >> 2) & 1}]] D [literal 3 [expr {($j >> 3) & 1}]]]]
    lappend high [add_cell victim AND5x2 [list A $requester B [literal 4 [expr {$j & 1}]] \
      C [literal 5 [expr {($j >> 1) & 1}]] D [literal 6 [expr {($j >> 2) & 1}]] E [literal 7 [expr {($j >> 3) & 1}]]]]
  }

  # The has-destinations reduction gets the condition at the leaf of the destinations6 bit
  # with the most setup slack. The nets from that register to alloc_mask's D pin are followed
  # through buffers and inverters, and every other logic load on them is a leaf.
  set best_bit -1
  set best_slack 0
  for {set d 0} {$d < 256} {incr d} {
    set pin [get_pins "[[register "pipeline.destinations6\[$d\]"] getName]/QN"]
    set slack [get_property [lindex [find_timing_paths -through $pin -path_delay max] 0] slack]
    if {$best_bit < 0 || $slack > $best_slack} {
      set best_bit $d
      set best_slack $slack
    }
  }
  set mask_d [[register "pipeline.alloc_mask\[$best_bit\]"] findITerm D]
  set chain {}
  set net [$mask_d getNet]
  set true 1
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "eco1: no driver on the way to alloc_mask\[$best_bit\]" }
    if {[[$driver getMaster] isSequential]} {
      if {$driver ne [register "pipeline.destinations6\[$best_bit\]"] || $true} {
        error "eco1: alloc_mask\[$best_bit\] is not destinations6\[$best_bit\] through buffers and inverters"
      }
      lappend chain [list $net $true $driver]
      break
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      error "eco1: alloc_mask\[$best_bit\] is fed through [[$driver getMaster] getName]"
    }
    lappend chain [list $net $true $driver]
    if {[string match INV* [[$driver getMaster] getName]]} { set true [expr {!$true}] }
    set net [pin_net $driver A]
  }
  set leaves 0
  foreach link $chain {
    lassign $link net true
    set loads {}
    foreach iterm [logic_loads $net] {
      set inst [$iterm getInst]
      if {$iterm eq $mask_d || [lsearch -exact [lmap entry $chain {lindex $entry 2}] $inst] >= 0} continue
      lappend loads $iterm
    }
    if {![llength $loads]} continue
    foreach iterm $loads {
      $iterm disconnect
    }
    # The leaf has its own copy of the condition, away from the decoder's load
    if {$true} {
      set leaf [add_cell victim OR2x2 [list A $net B [add_cell victim NOR3x1 [list A $multicast_n B $less_n C $in_old_n]]]]
    } else {
      set leaf [add_cell victim OA31x2 [list A1 $multicast_n A2 $less_n A3 $in_old_n B1 $net]]
    }
    foreach iterm $loads {
      $iterm connect $leaf
    }
    incr leaves [llength $loads]
  }
  if {!$leaves} { error "eco1: destinations6\[$best_bit\] feeds no has-destinations leaf" }
  puts [format "eco1: has-destinations condition at %d leaf pins of destinations6\[%d\] (%.1f ps of slack)" \
    $leaves $best_bit $best_slack]

  # alloc_mask gets the decoded requester
  for {set d 0} {$d < 256} {incr d} {
    set flop [register "pipeline.alloc_mask\[$d\]"]
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    dict set changed [$old getName] $old
    $d_pin disconnect
    $d_pin connect [add_cell mask AO21x1 [list A1 [lindex $high [expr {$d >> 4}]] A2 [lindex $low [expr {$d & 15}]] B $old]]
  }
  puts "eco1: alloc_mask and the ack count take in the requester of a coarse victim"

  # Policy lock
  # live is set at the handshake: its next state becomes issue_valid's next state (the
  # handshake in a cycle without reset) ORed with live held outside reset. The old AOI21
  # in front of it is swept below.
  set live [register issue.live]
  set live_d [$live findITerm D]
  set handshake [[[register issue.issue_valid] findITerm D] getNet]
  lassign [location $live_d] x y
  set live_held [add_cell live NOR2x1 [list A [pin_net $live QN] B [reset_tap 1 $x $y]]]
  lappend old_nets [$live_d getNet]
  dict set changed [[$live_d getNet] getName] [$live_d getNet]
  $live_d disconnect
  $live_d connect [add_cell live OR2x2 [list A $handshake B $live_held]]

  # State of a holder two cycles older
  # update_state5 takes state7 when vector_source5 is 2, so each old_state5 register's
  # logic loads get that choice, both sides given inverted at QN as the registers give them.
  set source_n [list [pin_net [register {pipeline.vector_source5[0]}] QN] [pin_net [register {pipeline.vector_source5[1]}] QN]]
  set two [add_cell state NOR2x1 [list A [lindex $source_n 1] B [add_cell state INVx1 [list A [lindex $source_n 0]]]]]
  set two_n [add_cell state INVx1 [list A $two]]
  for {set k 0} {$k < 3} {incr k} {
    set old_n [pin_net [register "pipeline.old_state5\[$k\]"] QN]
    set state_loads [logic_loads $old_n]
    if {![llength $state_loads]} { error "eco1: old_state5\[$k\] drives no logic" }
    foreach iterm $state_loads {
      $iterm disconnect
    }
    set chosen [add_cell state AO22x1 [list A1 $two A2 [pin_net [register "pipeline.state7\[$k\]"] QN] B1 $two_n B2 $old_n]]
    foreach iterm $state_loads {
      $iterm connect $chosen
    }
  }
  puts "eco1: live set at the handshake, and update_state5 takes state7 from a holder two cycles older"

  # The old next-state logic of the pointers and of live, now unread, is swept back to the
  # registers.
  # Nets are queued by name, since one can be queued twice and destroyed in between.
  set removed {}
  set queue [lmap net $old_nets {$net getName}]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    set outputs_read 0
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} { incr outputs_read }
      }
    }
    if {$outputs_read} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input isSpecial]} continue
      if {![$iterm isOutputSignal]} {
        lappend queue [$input getName]
        dict set changed [$input getName] $input
      }
    }
    lappend removed [plain [$driver getName]]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
      dict unset changed [$net getName]
      odb::dbNet_destroy $net
    }
  }
  puts "eco1: [llength $new_cells] cells added, [llength $removed] removed: [lsort $removed]"

  # Placement beside the pins
  # A new cell starts at the middle of its inputs' drivers and its output's loads, the new
  # cells' own pins aside, and the legalizer moves only the new cells: every other cell is
  # locked meanwhile. An enable gate starts at the pin it drives instead, since the reset
  # tree reaches no further west than about x = 80 um, and the middle would put up to
  # 150 um of wire into the enable's path. So does a gate in front of alloc_mask, whose old
  # input already crosses that distance. The buffers of lookup_node start at the register.
  # The first pass places the cells with pins on 1.0 cells, and the later ones take the new
  # cells placed so far into the middle as well, so that a decoder gate sits among its 16
  # loads.
  foreach pass {1 2 3} {
    foreach inst $new_cells {
      set xs {}
      set ys {}
      set load [lindex [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
      }] 0]
      if {[string match eco1_enable_* [$inst getName]] || [string match eco1_mask_* [$inst getName]]} {
        lassign [location $load] xs ys
      }
      if {[string match eco1_node_* [$inst getName]]} {
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { lassign [location $iterm] xs ys }
        }
      }
      set pinned [llength $xs]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$pinned || $net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
          if {[string match eco1_* [$other_inst getName]] && ($pass == 1 || [$other_inst getPlacementStatus] ne "PLACED")} continue
          lassign [location $other] px py
          lappend xs $px
          lappend ys $py
        }
      }
      if {[llength $xs] == 0} continue
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} { incr moved }
  }
  if {$moved} { error "eco1: $moved cells of 1.0 moved in legalization" }

  # Distance from each new cell to its farthest load, and to its farthest driver
  set farthest {load {0 {}} driver {0 {}}}
  foreach inst $new_cells {
    lassign [location [$inst findITerm Y]] x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set side [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
        lassign [location $other] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance > [lindex [dict get $farthest $side] 0]} {
          dict set farthest $side [list $distance "[$inst getName] and [plain [[$other getInst] getName]]/[[$other getMTerm] getName]"]
        }
      }
    }
  }
  dict for {side entry} $farthest {
    puts [format "eco1: new cells at most %.1f um from a %s (%s)" [ord::dbu_to_microns [lindex $entry 0]] $side [lindex $entry 1]]
  }

  # The changed nets lose their wires and are routed again
  set out [open $build/eco1/changed_nets.txt w]
  foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $out $name
  }
  close $out
  puts "eco1: [dict size $changed] nets changed"
  global_route -end_incremental
  restore_guides $build/eco1/route_guides.txt
  check_guides
  write_db $build/eco1_logic.odb
} elseif {$step in {setup hold_FF}} {

  # Repairs in place
  # The 1.0 database met every target, so only the changed logic should need repair. Each
  # repair session loads one corner, as in the timing ECO, with the margins it found.
  lassign [dict get $sessions $step] corner input output
  read_db $build/$input
  set block [ord::get_db_block]
  timing_setup $corner
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  parasitics $build/$input $step
  report_state start $corner

  # The repairs act on the change alone
  # Every net that the change left alone is dont_touch meanwhile, and so is every cell of
  # 1.0 without a pin on a changed net. The margins cover the estimate of the changed nets,
  # and 1.0 met sign-off with less (setup +8.6 ps at SS, hold +6.0 ps at FF), so the
  # repairs would otherwise rework 1.0 paths that need nothing and send their nets to the
  # router. A 1.0 cell on a changed net must stay free, or repair_design cannot buffer the
  # net in front of it (RSZ-3006 on a reset-tree net in run 026), but it may not move: setup
  # repair only swaps threshold voltages and adds buffers, and a 1.0 cell that comes out of
  # the repairs at another width gets its old master back.
  set base_cells {}
  foreach name [split [string trim [read_file $build/eco1/base_cells.txt]] \n] {
    dict set base_cells $name 1
  }
  set changed_nets {}
  foreach name [split [string trim [read_file $build/eco1/changed_nets.txt]] \n] {
    dict set changed_nets $name 1
  }
  set touch_free {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $changed_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend touch_free $net
  }
  set free_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    set on_change 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $changed_nets [$net getName]]} { set on_change 1 }
    }
    if {$on_change} {
      incr free_cells
      continue
    }
    $inst setDoNotTouch 1
    lappend touch_free $inst
  }
  puts "eco1: $step: $free_cells cells of 1.0 free to change"

  global_route -start_incremental
  if {$step eq "setup"} {
    repair_design -slew_margin 10 -cap_margin 5
    # A pin swap or a clone on a free cell can move a pin of a dont_touch net, which
    # stops the repair (ODB-0372), and so can taking out a buffer.
    repair_timing -setup -setup_margin 15 -repair_tns 100 -sequence vt_swap,buffer -verbose
  } else {
    repair_timing -hold -hold_margin 12 -verbose
  }
  foreach object $touch_free {
    $object setDoNotTouch 0
  }

  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    set old_master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
    if {[[$inst getMaster] getWidth] != [$old_master getWidth]} {
      $inst swapMaster $old_master
      incr restored
    }
  }
  puts "eco1: $step: $restored resized cells of 1.0 given their old master back"
  report_state repaired $corner

  # Only new cells, and new cells of earlier sessions that were resized, are legalized
  set locked {}
  set new_cells 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr new_cells
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
      if {[dict exists $base_cells $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} continue
    if {[lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} { incr moved }
  }
  if {$moved} { error "eco1: $step: $moved cells of 1.0 moved" }

  # A net is routed again when a cell on it is new, resized or moved, or its pins changed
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
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set reroute $name $net
    }
  }
  set out [open $build/eco1/changed_nets.txt a]
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $out $name
  }
  close $out
  set removed [expr {[dict size $cells_before] + $new_cells - [llength [$block getInsts]]}]
  puts "eco1: $step: $new_cells new, $resized resized and $removed removed cells, [dict size $reroute] nets routed again"
  global_connect
  save_guides $build/eco1/${step}_guides.txt
  global_route -end_incremental
  restore_guides $build/eco1/${step}_guides.txt
  check_guides
  write_db $build/$output

} elseif {$step eq "route"} {

  # Detailed route of the changed nets alone
  # The router routes every regular net that reaches into one of its workers, and the timing
  # ECO's route stopped on pins of untouched nets that reached past a worker's edge without
  # an access point in it (DRT-1231). The changed nets are therefore routed in a scratch
  # session (route_scratch) that holds the other nets, and their wires are built again here
  # step by step. The scratch session reads the DEF, since the router is known to crash on
  # nets made special in a database read from an odb file.
  # The router's checks do not see every violation against special wiring. In run 027 the
  # scratch route of ECO 1 ended with no violation, yet sign-off's routing check found 89 on
  # the spliced database, each between a changed net and a held one: 85 corner spacings on
  # M2 to M4 and 4 shorts where a via's M2 enclosure lay on a held M2 wire. drt::check_drc
  # found 12 and 48 markers in two windows of that database, and none in the same windows
  # once the held nets were made special, or given type POWER as well. With the held nets
  # kept as regular wires of type FIXED it found all of them, but the router then takes
  # every such net in: with all held nets so kept it used 30 GB in a third of its first
  # round, and with the 17,412 that pass within 0.5 um of a guide of a changed net, 14 min
  # and 6,600 violations in its first round, over 367,879 um of wire.
  # So each try's wires are built here and checked on this database by drt::check_drc, the
  # check of sign-off's routing, in windows around the routed nets (route_check), and the
  # check decides. A held net in a marker of the check, or in a violation of the scratch
  # route, is taken up and routed with the changed nets in the next try. A clock net is never
  # taken up; where a marker names one, its wires in the marker's window are drawn as
  # obstructions in the scratch session from then on, since the router's checks do see the
  # corner spacing to an obstruction. On run 027's repaired database this alone went from
  # 118 markers in try 1 to 99 in try 2: none came back at the 13 clock windows, but the 80
  # nets taken up were routed as blind to their own held neighbours. So the scratch session
  # also draws every held wire near the change as obstructions, from the first try on. A new
  # cell whose pin meets a clock wire in a marker moves; where two changed nets meet at a new
  # cell's pins, the held nets over those pins are taken up, and the cell moves only if there
  # are none (see below). A try stops after twelve rounds (run 026: 18 to 22 violations from the ninth round on and
  # 41 after the twentieth), and there are five. A route that still has markers after its
  # last try stops the stage.
  read_db $build/eco1_repair.odb
  set block [ord::get_db_block]
  file delete $build/eco1/route_guard.txt
  set taken {}
  set tries 5
  for {set try 1} {$try <= $tries} {incr try} {
    set routing {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set routing [$net getName] 1
      }
    }
    write_def $build/eco1/route.def
    write_guides $build/eco1/route.guide
    file delete $build/reports/eco1_drc.rpt $build/eco1/route_wires.txt
    set ::env(ECO1_STEP) route_scratch
    if {[catch {
      exec openroad -exit -no_init -threads [ord::thread_count] $flow_dir/eco1.tcl > $build/logs/eco1_route_scratch.log 2>@1
    } message]} {
      foreach line [split [read_file $build/logs/eco1_route_scratch.log] \n] {
        if {[string match "*DRT-1231*" $line]} { puts "eco1: route stopped: $line" }
      }
      error "eco1: the scratch route failed, see $build/logs/eco1_route_scratch.log"
    }
    file copy -force $build/logs/eco1_route_scratch.log $build/logs/eco1_route_scratch_$try.log
    foreach line [split [read_file $build/logs/eco1_route_scratch.log] \n] {
      if {[string match "eco1:*" $line]} { puts $line }
    }
    if {![file exists $build/reports/eco1_drc.rpt]} { error "eco1: the scratch route wrote no violation report" }
    set report [read_file $build/reports/eco1_drc.rpt]
    set violations [regexp -all -line {^violation type} $report]

    # The routed wires
    set spliced {}
    foreach line [split [string trim [read_file $build/eco1/route_wires.txt]] \n] {
      lassign $line name steps
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "eco1: $name is not a net without wires" }
      if {[wire_steps [build_wire $net $steps]] ne $steps} { error "eco1: the wire of $name came out unlike the scratch one" }
      lappend spliced $net
    }
    set left 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr left
      }
    }
    if {$left} { error "eco1: $left nets still without wires" }
    puts "eco1: route try $try: wires of [llength $spliced] nets built from the scratch route"

    # The check of the real wires
    set markers [route_check $try $routing]
    set checked [expr {[llength $markers] / 4}]
    set check_text [read_file $build/reports/eco1_check_$try.rpt]

    # Held nets named in the scratch route's violations or in the check's markers
    set again {}
    foreach {- name} [regexp -all -inline {net:(\S+)} "$report\n$check_text"] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $routing $name] || [$net getWire] eq "NULL" || \
          [$net getSigType] eq "CLOCK" || $name in $again} continue
      lappend again $name
    }
    puts "eco1: route try $try, $violations violations in the scratch route, $checked markers on the wires\
      here, held nets in them: [join $again { }]"

    # A clock net in a marker is drawn as obstructions in the marker's window, 1 um wider on
    # every side, in the tries that follow
    set guards 0
    set halo [ord::microns_to_dbu 1]
    foreach {type nets layer box} $markers {
      foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [dict exists $routing $name]} continue
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        set out [open $build/eco1/route_guard.txt a]
        puts $out [list $name [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        close $out
        incr guards
      }
    }
    if {$guards} { puts "eco1: route try $try: $guards windows of clock wires drawn as obstructions from now on" }

    # Clock wires are never taken up, so a new cell with a pin under one can get no access
    # there (run 026: a decoder gate's output shorted to a pending entry's clock leaf on M2
    # in every try). Such a cell moves one cell width east of its site, which stays blocked
    # while the legalizer finds it a place with every other cell locked.
    # A marker between two changed nets at a new cell's pins names no held net, but the
    # held wires over the cell leave its pins too few ways out: in run 028 the A2 and B nets
    # of two alloc_mask AO21 gates met on one M2 track between the pins in every try, moved
    # or mirrored, since a move of one cell width keeps the pins on the same tracks. The held
    # nets, clocks aside, with wires on M1 to M3 over the cell's pins in the marker, and 1.5
    # M1 pitches to either side, are taken up and routed with the changed nets in the next
    # try; a cell with none there moves.
    set moved {}
    set crowded {}
    set pattern {srcs: net:(\S+) net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)}
    foreach {- first second x0 y0 x1 y1} [regexp -all -inline $pattern "$report\n$check_text"] {
      set pair [list [$block findNet $first] [$block findNet $second]]
      if {"NULL" in $pair} continue
      set clocked 0
      set changed {}
      foreach net $pair {
        if {[$net getSigType] eq "CLOCK" && ![dict exists $routing [$net getName]]} { set clocked 1 }
        if {[dict exists $routing [$net getName]]} { lappend changed $net }
      }
      if {!$clocked && [llength $changed] < 2} continue
      set margin [ord::microns_to_dbu 0.3]
      set box [list [expr {[ord::microns_to_dbu $x0] - $margin}] [expr {[ord::microns_to_dbu $y0] - $margin}] \
        [expr {[ord::microns_to_dbu $x1] + $margin}] [expr {[ord::microns_to_dbu $y1] + $margin}]]
      foreach net $changed {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![string match eco1_* [$inst getName]] || $inst in $moved} continue
          set pin [$iterm getBBox]
          if {[$pin xMax] < [lindex $box 0] || [$pin xMin] > [lindex $box 2] || \
              [$pin yMax] < [lindex $box 1] || [$pin yMin] > [lindex $box 3]} continue
          if {$clocked} {
            lappend moved $inst
          } elseif {[dict exists $crowded $inst]} {
            lassign [dict get $crowded $inst] px0 py0 px1 py1
            dict set crowded $inst [list [expr {min($px0, [$pin xMin])}] [expr {min($py0, [$pin yMin])}] \
              [expr {max($px1, [$pin xMax])}] [expr {max($py1, [$pin yMax])}]]
          } else {
            dict set crowded $inst [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
          }
        }
      }
    }
    foreach inst $moved {
      dict unset crowded $inst
    }
    set side [ord::microns_to_dbu 0.054]
    set boxes [lmap {inst pins} $crowded {
      lassign $pins px0 py0 px1 py1
      list [expr {$px0 - $side}] $py0 [expr {$px1 + $side}] $py1
    }]
    set over [expr {[llength $boxes] ? [held_over $boxes $routing] : {}}]
    set index 0
    foreach inst [dict keys $crowded] {
      if {![dict exists $over $index]} {
        lappend moved $inst
      } else {
        set names [dict get $over $index]
        foreach name $names {
          if {$name ni $again} { lappend again $name }
        }
        puts "eco1: route try $try: held nets over [$inst getName], taken up: [join $names { }]"
      }
      incr index
    }

    # The check decides: the scratch route's violations are the router's view of special
    # wiring and obstructions, and any of them between two routed nets is a marker here too
    if {!$checked || (![llength $again] && ![llength $moved] && !$guards) || $try == $tries} break

    # Route again: this try's wires come out, and so do those of the held nets named above
    foreach net $spliced {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength $moved]} {
      set blockages {}
      foreach inst $moved {
        set cell [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [$cell getDX]}] $y
      }
      set locked {}
      foreach inst [$block getInsts] {
        if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
      }
      check_placement -verbose
      puts "eco1: moved off shorts at their pins: [join [lmap inst $moved {$inst getName}] { }]"
    }
    foreach name $again {
      odb::dbWire_destroy [[$block findNet $name] getWire]
      lappend taken $name
    }
  }
  puts "eco1: [llength $taken] held nets taken up and routed again: [join $taken { }]"

  check_antennas -report_file $build/reports/eco1_antennas.rpt
  puts "eco1: $violations violations in the last scratch route, $checked markers on the wires here"
  if {$checked} {
    write_db $build/eco1_route_violations.odb
    error "eco1: the changed nets keep $checked markers after $try tries, see eco1_route_violations.odb"
  }
  write_db $build/eco.odb

} elseif {$step eq "route_scratch"} {

  # Scratch database of the route step
  foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$lef.lef
  }
  read_def $build/eco1/route.def
  read_guides $build/eco1/route.guide
  set block [ord::get_db_block]
  source $flow_dir/route_layers.tcl

  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed $net
    }
  }
  # The held wires near the change are drawn again as obstructions, since the router's
  # checks see corner spacing and end-of-line keep-outs against an obstruction, which they
  # miss against special wiring (see the route step): every held wire or via with a shape
  # on a layer in a square of 1 um that comes within 0.5 um of a guide of a net to route on
  # that layer, and every held clock wire in the window of a marker of an earlier try.
  set size [ord::microns_to_dbu 1]
  set margin [ord::microns_to_dbu 0.5]
  set near {}
  foreach net $routed {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      for {set i [expr {([$box xMin] - $margin) / $size}]} {$i <= ([$box xMax] + $margin) / $size} {incr i} {
        for {set j [expr {([$box yMin] - $margin) / $size}]} {$j <= ([$box yMax] + $margin) / $size} {incr j} {
          dict set near $layer,$i,$j 1
        }
      }
    }
  }
  set windows {}
  if {[file exists $build/eco1/route_guard.txt]} {
    foreach entry [split [string trim [read_file $build/eco1/route_guard.txt]] \n] {
      dict lappend windows [lindex $entry 0] [lrange $entry 1 4]
    }
  }
  set obstructions 0
  set drawn 0
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set guarded {}
    if {[dict exists $windows [$net getName]]} { set guarded [dict get $windows [$net getName]] }
    set count $obstructions
    $path_itr begin [$net getWire]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set close 0
        foreach window $guarded {
          lassign $window wx0 wy0 wx1 wy1
          if {[$shape xMax] >= $wx0 && [$shape xMin] <= $wx1 && [$shape yMax] >= $wy0 && [$shape yMin] <= $wy1} { set close 1 }
        }
        for {set i [expr {[$shape xMin] / $size}]} {!$close && $i <= [$shape xMax] / $size} {incr i} {
          for {set j [expr {[$shape yMin] / $size}]} {!$close && $j <= [$shape yMax] / $size} {incr j} {
            foreach layer $layers {
              if {[dict exists $near $layer,$i,$j]} { set close 1 }
            }
          }
        }
        if {!$close} continue
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq "NULL"} continue
            odb::dbObstruction_create $block [$box getTechLayer] [expr {[$point getX] + [$box xMin]}] \
              [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]
            incr obstructions
          }
        } else {
          odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          incr obstructions
        }
      }
    }
    if {$obstructions > $count} { incr drawn }
  }
  set held 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr shapes [hold_net $net]
    $net clearGuides
    incr held
  }
  puts "eco1: $held nets held as special wiring with $shapes shapes, $obstructions obstructions over the wires of\
    $drawn of them near the change, [llength $routed] nets to route"

  detailed_route -output_drc $build/reports/eco1_drc.rpt -droute_end_iter 12 -verbose 1

  set out [open $build/eco1/route_wires.txt w]
  foreach net $routed {
    if {[$net getWire] eq "NULL"} { error "eco1: [$net getName] left without wires" }
    puts $out [list [$net getName] [wire_steps [$net getWire]]]
  }
  close $out

} elseif {$step eq "route_check"} {

  # drt::check_drc in each window of the route step on its database
  read_db $build/eco1/route_check.odb
  set count 0
  foreach box [split [string trim [read_file $build/eco1/route_check_windows.txt]] \n] {
    incr count
    drt::check_drc -box $box -output_file $build/eco1/check/window_$count.rpt
    if {![file exists $build/eco1/check/window_$count.rpt]} { error "eco1: check_drc wrote no report for window $count" }
  }
  puts "eco1: $count windows checked"

} else {
  error "eco1: ECO1_STEP is $step, not logic, setup, hold_FF, route, route_scratch or route_check"
}
