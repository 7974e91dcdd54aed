# A damaged copy of the final database, on which the layout checks must fail: spare cells
# that fill the rows to 70%, hold buffers beyond 10% of the cell area, LVT cells swapped to
# SLVT beyond 28% of the cells, a core shrunk by a row, hclk moved to the north edge and
# rsp_valid moved to M7
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Extra cells, stacked in the east region clear of every macro keep-out
set site [ord::microns_to_dbu 0.054]
set spot_x [expr {int(0.92 * [$die xMax] / $site) * $site}]
set spot_y [expr {int(0.5 * [$die yMax] / [ord::microns_to_dbu 0.27]) * [ord::microns_to_dbu 0.27]}]
proc add_cells {master_name prefix area} {
  global db block spot_x spot_y
  set master [$db findMaster $master_name]
  set each [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set count [expr {int(ceil($area / $each))}]
  for {set n 0} {$n < $count} {incr n} {
    set inst [odb::dbInst_create $block $master $prefix[expr {900000 + $n}]]
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
  }
  return $count
}

set cells {}
set area 0.0
set hold 0.0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $name]} continue
  set area [expr {$area + [cell_area $inst]}]
  if {[string match TAPCELL* $name]} continue
  lappend cells $inst
  if {[regexp {^hold\d+$} [$inst getName]]} { set hold [expr {$hold + [cell_area $inst]}] }
}
set rows 0.0
foreach row [$block getRows] {
  set rows [expr {$rows + [$row getSiteCount] * 0.054 * 0.27}]
}

# Spare cells to 70% of the rows, then hold buffers to 12% of the cells
set spare [expr {0.70 * $rows - $area}]
puts "layout_broken: [add_cells BUFx24_ASAP7_75t_L spare $spare] spare cells"
set area [expr {$area + $spare}]
set added [expr {(0.12 * $area - $hold) / 0.88}]
puts "layout_broken: [add_cells BUFx2_ASAP7_75t_L hold $added] hold buffers"

# LVT to SLVT until 30% of the cells
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  lappend cells $inst
  if {[string match *_SL $name]} { incr slvt }
}
set swaps [expr {int(0.30 * [llength $cells]) - $slvt}]
set swapped 0
foreach inst $cells {
  if {$swapped >= $swaps} break
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {![string match *_L [[$inst getMaster] getName]] || $twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "layout_broken: $swapped cells swapped to SLVT"

# Core one row lower
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [ord::microns_to_dbu 0.27]}]]

# hclk to the north edge, rsp_valid to M7 at its place on the east edge
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name hclk -layer M5 -location [list [expr {0.5 * $width}] [expr {$height - 0.15}]] -pin_size {0.024 0.3}
set box [[lindex [[$block findBTerm rsp_valid] getBPins] 0] getBBox]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
place_pin -pin_name rsp_valid -layer M7 -location [list [expr {$width - 0.15}] $y] -pin_size {0.3 0.032}

write_db $::env(FLOW_BUILD)/layout_broken.odb
