# Floorplan: outline, macros, keep-outs, taps, power grid and pins
set flow_dir [file dirname [file normalize [info script]]]
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
source $flow_dir/libraries.tcl

# Netlist
read_verilog $build/synth/thistle_dir.v
link_design thistle_dir
set block [ord::get_db_block]

# Scan flops, before the outline is sized
source $flow_dir/scan.tcl
scan_swap_flops

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Outline
# The core is sized for 53% utilization on a rectangle 2.2 times wider than tall. The north
# macros stand on a 2.16 um grid (see below), so the row count is the nearest one at which
# they end less than a row above their halo's reach, and no lone row is left over them.
set row_height [ord::microns_to_dbu 0.27]
set site_width [ord::microns_to_dbu 0.054]
set core_area [expr {($cell_area + $macro_area) / 0.53}]
set exact [expr {sqrt($core_area / 2.2) / 0.27}]
foreach step {0 1 -1 2 -2 3 -3 4 -4} {
  set rows [expr {int(round($exact)) + $step}]
  set gap [expr {fmod($rows * 0.27 - 42.0, 2.16)}]
  if {$gap < 1.0 + 0.27 - 0.001} break
}
set height [expr {$rows * $row_height}]
set width [expr {int(round(2.2 * $height / $site_width)) * $site_width}]
set outline [list 0 0 [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um, %.1f um2, %d rows" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] \
  [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}] $rows]

# Macro placement on the site grid. A macro's y is kept to a multiple of 2.16 um, where its
# M4 pins fall on the M4 tracks, so the north row may stand just short of the edge.
set pin_grid [ord::microns_to_dbu 2.16]
proc place_on_grid {inst x y orient} {
  global site_width pin_grid
  set x [expr {int(round([ord::microns_to_dbu $x] / double($site_width))) * $site_width}]
  set y [expr {int(floor([ord::microns_to_dbu $y] / double($pin_grid))) * $pin_grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Directory macros, found by master and by bank and way in their names
set directory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {bank[^.\[]*\[(\d+)\].*way[^.\[]*\[(\d+)\]} $name -> bank way]} {
    error "floorplan: no bank and way in the directory macro name $name"
  }
  dict set directory $bank $way $inst
}
if {[llength [dict keys $directory]] != 4} {
  error "floorplan: expected directory macros in 4 banks, found [dict keys $directory]"
}

# Directory field
# Eight facing pairs, four along the north edge and four along the south, bank k at pair
# position k from the west. The north pair holds ways 0 and 1, the south pair ways 2 and
# 3. In each pair a mirrored macro and an upright one face their pin edges across a 10 um
# channel, and the pairs stand 1.5 um apart.
set macro_width 16.72
set west_strip 14.0
set channel 10.0
set pair_gap 1.5
set north_y [expr {[ord::dbu_to_microns $height] - 42.0}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$west_strip + $bank * (2 * $macro_width + $channel + $pair_gap)}]
  set east_x [expr {$x + $macro_width + $channel}]
  place_on_grid [dict get $directory $bank 0] $x $north_y MY
  place_on_grid [dict get $directory $bank 1] $east_x $north_y R0
  place_on_grid [dict get $directory $bank 2] $x 0 MY
  place_on_grid [dict get $directory $bank 3] $east_x 0 R0
}
set field_end [ord::dbu_to_microns [[[dict get $directory 3 1] getBBox] xMax]]

# Pool macros
# One more facing pair east of the field, centred between north and south, with a 20 um
# channel for the expand, update and count logic.
set pool {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend pool $inst }
}
if {[llength $pool] != 2} { error "floorplan: expected 2 pool macros, found [llength $pool]" }
set pool [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pool]
set pool_x [expr {$field_end + $pair_gap}]
set pool_y [expr {2.16 * round(([ord::dbu_to_microns $height] - 84.0) / 2 / 2.16)}]
place_on_grid [lindex $pool 0] $pool_x $pool_y MY
place_on_grid [lindex $pool 1] [expr {$pool_x + $macro_width + 20.0}] $pool_y R0
set east_region [expr {[ord::dbu_to_microns $width] - [ord::dbu_to_microns [[[lindex $pool 1] getBBox] xMax]]}]
puts [format "floorplan: field ends at %.2f um, east region %.2f um wide" $field_end $east_region]
if {$east_region < 20.0} { error "floorplan: east region only $east_region um wide" }

# Keep-outs
# A 1 um halo round every macro. Where a halo ends closer than 3 um to the core edge,
# its keep-out runs on to the edge, so that no cell lands in the sliver beyond it.
set halo 1.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
  set y1 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  set x2 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
  set y2 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
  if {$y1 < 3.0} { set y1 0 }
  if {$y2 > [ord::dbu_to_microns $height] - 3.0} { set y2 [ord::dbu_to_microns $height] }
  create_blockage -region [list [expr {max($x1, 0)}] $y1 $x2 $y2]
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Power grid, then the pins, which keep clear of its M5 straps
source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl

write_db $build/floorplan.odb
