# A damaged copy of the placed database, on which check_floorplan.py must fail: a turned
# macro, a pin on the wrong edge, a cell inside a keep-out and a cut scan chain
read_db $::env(FLOW_BUILD)/place.odb
set block [ord::get_db_block]

# Bank 2 way 1 turned to face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[regexp {bank[^.\[]*\\?\[2\\?\].*way[^.\[]*\\?\[1\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    set macro $inst
  }
}

# req_valid moved from the west edge to the east
set die [$block getDieArea]
place_pin -pin_name req_valid -layer M4 -location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.15}] 20.004] -pin_size {0.3 0.024}

# One flop dropped into the macro's halo, and another one's scan input cut
set flops [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}] .]
set box [$macro getBBox]
[lindex $flops 0] setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 2700}]
[[lindex $flops 1] findITerm SI] disconnect

write_db $::env(FLOW_BUILD)/broken.odb
