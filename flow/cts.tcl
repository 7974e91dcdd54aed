# Clock trees: clk with its own macro branch, hclk, then timing repair at SS and FF
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $build/place.odb
set db [ord::get_db]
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
source $platform/setRC.tcl

# Clock wires
# The platform estimates clock wires at 51 ohm/um, a mix of the lower layers. The tree is
# routed on M4 to M7, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Constraints, with the scan controls free as in placement
set ::scan_ports_free 1
read_sdc $flow_dir/constraints/func.sdc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-M7 -clock M4-M7

# Macro clock pins
# The 18 macro clock pins are taken off clk while the register tree is built, and hung on
# their own branch afterwards, since the tree builder would clock them with the registers.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macro_pins $pin
  $pin disconnect
}

# Clock gate clones
# A gate with several hundred registers gets a subtree one or two levels deeper than the
# rest, 40 to 80 ps later. Such a gate is split by position into clones of at most 200
# registers, each placed at the centre of its own registers.
proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $iterms]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set gate_limit 200
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
  }
  set parts [expr {([llength $sinks] + $gate_limit - 1) / $gate_limit}]
  if {$parts < 2} continue
  set sinks [lmap entry [lsort -integer -index 0 $sinks] {lindex $entry 1}]
  set size [expr {([llength $sinks] + $parts - 1) / $parts}]
  place_at_centre $gate [lrange $sinks 0 [expr {$size - 1}]]
  for {set part 1} {$part < $parts} {incr part} {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$part"]
    foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gated_net getName]_clone$part"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $clone $group
  }
  puts [format "cts: %s split into %d gates for %d registers" [$gate getName] $parts [llength $sinks]]
}
global_connect
detailed_placement

# Register trees of clk and hclk
# With two corners loaded, the tree builder stops at its dummy loads (CTS-0118), so it
# places none.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Delay buffers and gate subtrees
# The tree builder pads the early branches with chains of delay buffers from its own
# estimates, and here they overshoot by up to 150 ps. They are removed, and the branches
# are balanced below from the timer. Each gate also gets a root buffer in front of its
# leaf buffers, about 40 ps at SS. That buffer is removed too, and the gate is upsized to
# ICGx4 in SLVT to drive the leaves itself.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc iterm_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A clock buffer in front of the given pins, at a location that the legalizer settles
set clock_buffers 0
proc clock_buffer {cell pins x y name} {
  global clock_buffers
  set block [ord::get_db_block]
  incr clock_buffers
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$clock_buffers]
  set net [odb::dbNet_create $block ${name}_net_$clock_buffers]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[lindex $pins 0] getNet]
  [$inst findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# A clock buffer is taken out by odb, since remove_buffers skips names with brackets
# and refuses to run after other edits by odb
proc remove_clock_buffer {inst} {
  set upstream [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set padding {}
set gates {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} { lappend padding $inst }
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [string match clkbuf_0_* [[lindex $loads 0] getName]]} {
    lappend padding [lindex $loads 0]
    lappend gates $inst
  }
}
foreach inst $padding { remove_clock_buffer $inst }
foreach gate $gates { $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_SL] }
puts "cts: [llength $padding] delay and gate root buffers removed, [llength $gates] gates upsized"

# Leaf clusters
# The tree builder clusters a gate's registers by the buffer's load alone, so a leaf buffer
# can drive registers up to 65 um away, and the latest of them arrive 40 ps after the
# rest. Such a leaf is cut in two along its longer side until no register of a part lies
# more than 20 um from the part's centre, and each part gets its own buffer there. Every
# leaf buffer moves to the centre of its registers, since the legalizer had left some
# across a macro from them.
set leaf_radius [ord::microns_to_dbu 20]
proc leaf_spread {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
  set spread 0
  foreach sink $sinks {
    set spread [expr {max($spread, abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y))}]
  }
  return [list $x $y $spread]
}

proc leaf_parts {sinks} {
  global leaf_radius
  lassign [leaf_spread $sinks] x y spread
  if {$spread <= $leaf_radius || [llength $sinks] < 2} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [leaf_parts [lrange $sinks 0 [expr {$half - 1}]]] [leaf_parts [lrange $sinks $half end]]]
}

set leaf_clones 0
set split_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set leaf_net [[$inst findITerm Y] getNet]
  set sinks {}
  set registers_only 1
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set registers_only 0; break }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
  if {!$registers_only || [llength $sinks] < 2} continue
  set parts [leaf_parts $sinks]
  lassign [leaf_spread [lindex $parts 0]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  if {[llength $parts] < 2} continue
  incr split_leaves
  set input_net [[$inst findITerm A] getNet]
  foreach part [lrange $parts 1 end] {
    incr leaf_clones
    set clone [odb::dbInst_create $block [$inst getMaster] clock_leaf_$leaf_clones]
    set net [odb::dbNet_create $block clock_leaf_net_$leaf_clones]
    $net setSigType CLOCK
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $net
    foreach sink $part {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [leaf_spread $part] x y
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
  }
}
puts "cts: $split_leaves leaf buffers split, $leaf_clones buffers added"

# Clock pin buffer
# The tree builder puts its root buffer at the centre of the registers, about 130 um from
# the clock pin, and the port's BUFx4 driver took 60 ps over that wire. A BUFx16f at the
# pin drives it instead, and the macro branch joins at the pin as well.
set clock_net [[$block findBTerm clk] getNet]
set bpin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$bpin_box xMin] + [$bpin_box xMax]) / 2}]]
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { lappend root_loads $iterm }
}
clock_buffer BUFx16f_ASAP7_75t_SL $root_loads $root_x 1.0 clock_pin_buffer
detailed_placement

# Registers on a trunk buffer
# A buffer of the register tree that drives registers and further buffers as well would
# carry its registers' delay cells into the subtree below. Its registers get a buffer of
# their own first.
proc on_clock_port {inst} {
  set driver $inst
  while {$driver ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [clock_driver $net]
  }
  return [expr {$driver eq "NULL" && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![on_clock_port $inst]} continue
  set registers {}
  set others 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {[llength $registers] == 0 || $others == 0} continue
  lassign [$inst getLocation] x y
  clock_buffer BUFx12_ASAP7_75t_SL $registers [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] clock_split
  incr split
}
puts "cts: registers of $split trunk buffers given their own buffer"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branches of clk
# Each clock gate, and each buffer that drives ungated registers of clk, starts one
# branch. A register is measured by its late arrival at SS.
proc clock_branches {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set start [clock_driver $net]
    if {$start eq "NULL"} continue
    set driver $start
    while {$driver ne "NULL" && ![string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      set driver [clock_driver $net]
    }
    if {$driver ne "NULL"} {
      set input [$driver findITerm CLK]
    } elseif {[[lindex [$net getBTerms] 0] getName] eq "clk"} {
      set input [$start findITerm A]
    } else {
      continue
    }
    set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
    dict lappend branches $input $arrival
  }
  return $branches
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Delay cells in front of a pin. BUFx2 in SLVT adds 15 to 20 ps at SS, depending on its
# load, and scales across the corners like the SLVT tree.
set delay_cell BUFx2_ASAP7_75t_SL
set delay_step 20.0
proc add_clock_delay {iterm count} {
  global delay_cell
  lassign [[$iterm getInst] getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    clock_buffer $delay_cell [list $iterm] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] clock_delay
  }
}

# Balance
# The latest register of the tree sets the target. Every branch gets delay cells at its
# start until its own latest register is within one cell of it, so the padding adds
# nothing to the insertion delay. Two more rounds, on the legalized cells, take up what
# the first left and take cells off a branch that went past the target.
proc branch_delay_cells {input} {
  set cells {}
  set driver [clock_driver [$input getNet]]
  while {$driver ne "NULL" && [string match clock_delay_* [$driver getName]]} {
    lappend cells $driver
    set driver [clock_driver [[$driver findITerm A] getNet]]
  }
  return $cells
}

set target 0.0
dict for {input arrivals} [clock_branches] {
  set target [expr {max($target, [tcl::mathfunc::max {*}$arrivals])}]
}
for {set round 1} {$round <= 3} {incr round} {
  set added 0
  set removed {}
  dict for {input arrivals} [clock_branches] {
    set slack [expr {$target - [tcl::mathfunc::max {*}$arrivals]}]
    if {$slack >= $delay_step} {
      set count [expr {int($slack / $delay_step)}]
      add_clock_delay $input $count
      incr added $count
    } elseif {$slack < -5.0} {
      set count [expr {int(ceil(-$slack / $delay_step))}]
      lappend removed {*}[lrange [branch_delay_cells $input] 0 [expr {$count - 1}]]
    }
  }
  foreach cell $removed { remove_clock_buffer $cell }
  puts [format "cts: balance round %d to %.1f ps, %d delay cells added, %d removed" \
    $round $target $added [llength $removed]]
  detailed_placement
  estimate_parasitics -placement
}

# Macro branch
# The macro pins hang on the port net through a chain of delay cells, a root buffer at the
# clock pin, a trunk buffer for each row of macros and a leaf buffer for the two pins that
# face each other across a channel. The chain is set so that the macros are clocked 50 ps
# before the mean register.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

foreach pin $macro_pins { $pin connect $clock_net }

set rows {}
foreach pin $macro_pins {
  lassign [pin_xy $pin] x y
  dict lappend rows [expr {round($y)}] [list $x $pin]
}
set trunks {}
dict for {row_y entries} $rows {
  set leaves {}
  set entries [lsort -real -index 0 $entries]
  foreach {first second} $entries {
    set pair [list [lindex $first 1] [lindex $second 1]]
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    lappend leaves [clock_buffer BUFx12_ASAP7_75t_SL $pair $x $row_y macro_clock_leaf]
  }
  set inputs [lmap leaf $leaves {$leaf findITerm A}]
  set x [mean [lmap leaf $leaves {lindex [pin_xy [$leaf findITerm A]] 0}]]
  lappend trunks [clock_buffer BUFx12_ASAP7_75t_SL $inputs $x $row_y macro_clock_trunk]
}
set macro_root [clock_buffer BUFx16f_ASAP7_75t_SL [lmap trunk $trunks {$trunk findITerm A}] $root_x 1.0 macro_clock_root]
detailed_placement
estimate_parasitics -placement

proc macro_arrivals {} {
  global macro_pins
  return [lmap pin $macro_pins {get_property [iterm_pin $pin] arrival_max_rise}]
}

proc register_arrivals {} {
  set arrivals {}
  dict for {input values} [clock_branches] { lappend arrivals {*}$values }
  return $arrivals
}

set macro_offset 50.0
for {set round 1} {$round <= 2} {incr round} {
  set short [expr {[mean [register_arrivals]] - $macro_offset - [mean [macro_arrivals]]}]
  set count [expr {int(round($short / $delay_step))}]
  puts [format "cts: macro branch round %d, %.1f ps early of target, %d delay cells" $round $short $count]
  if {$count > 0} {
    add_clock_delay [$macro_root findITerm A] $count
    detailed_placement
    estimate_parasitics -placement
  }
}

# Balance on the routed estimate
# On the M5 estimate the registers of clk spread over 40 ps, but once routed they spread
# over 76 ps and end 37 ps later, behind long leaf nets and delay cells far from their
# gates. The block is therefore routed globally here and the branches are balanced again
# on that estimate. The target is now the latest register of a branch without delay
# cells, since only padded branches can be moved.
source $flow_dir/route_layers.tcl
pin_access
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

proc routed_target {} {
  set target 0.0
  dict for {input arrivals} [clock_branches] {
    if {[llength [branch_delay_cells $input]] == 0} {
      set target [expr {max($target, [tcl::mathfunc::max {*}$arrivals])}]
    }
  }
  return $target
}

for {set round 1} {$round <= 3} {incr round} {
  set target [routed_target]
  set additions {}
  set added 0
  set removed {}
  dict for {input arrivals} [clock_branches] {
    set slack [expr {$target - [tcl::mathfunc::max {*}$arrivals]}]
    if {$slack >= $delay_step} {
      set count [expr {int($slack / $delay_step)}]
      lappend additions $input $count
      incr added $count
    } elseif {$slack < -5.0} {
      set count [expr {int(ceil(-$slack / $delay_step))}]
      lappend removed {*}[lrange [branch_delay_cells $input] 0 [expr {$count - 1}]]
    }
  }
  if {$added == 0 && [llength $removed] == 0} break
  global_route -start_incremental
  foreach {input count} $additions { add_clock_delay $input $count }
  foreach cell $removed { remove_clock_buffer $cell }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "cts: routed balance round %d to %.1f ps, %d delay cells added, %d removed" \
    $round $target $added [llength $removed]]
}

for {set round 1} {$round <= 2} {incr round} {
  set short [expr {[mean [register_arrivals]] - $macro_offset - [mean [macro_arrivals]]}]
  set count [expr {int(round($short / $delay_step))}]
  set removed [expr {$count < 0 ? [lrange [branch_delay_cells [$macro_root findITerm A]] 0 [expr {-$count - 1}]] : {}}]
  puts [format "cts: routed macro branch round %d, %.1f ps early of target" $round $short]
  if {$count == 0 || ($count < 0 && [llength $removed] == 0)} break
  global_route -start_incremental
  if {$count > 0} { add_clock_delay [$macro_root findITerm A] $count }
  foreach cell $removed { remove_clock_buffer $cell }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Constraints after the tree
# The second reading propagates the clocks, drops the planned macro latency and moves the
# port budgets to the mean register arrival.
set ::clock_tree_built 1
read_sdc $flow_dir/constraints/func.sdc

# Repair
# Repair runs on the placement estimate, since repair_design stops with EST-0104 on the
# estimate of an incrementally routed block. The routing stage repairs again on its own
# global route. Electrical repair comes first, because the gate clones load the enable
# and scan enable nets, then setup with a 10 ps margin and hold with 10 ps at both corners.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
source $flow_dir/mirroring.tcl
fresh_mirroring cts
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -scenes slow \
  > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $build/reports/cts_hold.rpt
report_clock_skew -setup -scenes slow -digits 1 > $build/reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt

foreach corner {slow fast} {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s %s worst slack %.1f ps, total %.1f ps" $corner $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}

set registers [lsort -real [register_arrivals]]
set macros [lsort -real [macro_arrivals]]
puts [format "cts: clk registers %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
  [lindex $registers 0] [lindex $registers end] [mean $registers] [expr {[lindex $registers end] - [lindex $registers 0]}]]
puts [format "cts: clk macros %.1f to %.1f ps, mean %.1f ps" [lindex $macros 0] [lindex $macros end] [mean $macros]]

# Hold buffers and Vt mix
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "cts: %d cells, %.1f um2, hold buffers %.1f um2 (%.1f%%), %.1f%% SLVT" $cells $cell_area \
  $hold_area [expr {100.0 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}]]
report_design_area

write_db $build/cts.odb
