# Power grid: M1 and M2 rails, M5 straps where rails and macro pins need them, and a
# wide M8 and M9 mesh with the block's supply pins on M9

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen packs V6 cuts 34 nm apart, and the deck wants 45, so the stack from M5 to M8
# gets a 78 nm cut pitch. The M8 to M9 vias get 114 nm, since the default breaks the GDS
# wire check.
# Where an M5 strap crosses a 1.6 um M8 strap, a full stack fills the crossing with 20 cuts
# a layer and leaves M6 and M7 pads 1.54 um tall: that breaks the deck's 640 nm limit on
# M6's width across its direction, and the last V7 cuts sit flush with the M7 pad's ends,
# since the M8_M7 rule gives M7 no enclosure. Six rows of cuts make pads 0.44 um tall, and
# the V6 array's M7 pad then encloses the V7 cuts by 11 nm at both ends. The smaller pads
# also leave about 14 more M6 and M7 tracks free at every crossing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro pins
# The macros' supply pins are M4 bars across their full width; the core M5 straps cross
# them and drop vias onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Row 0's VSS rail lies on the die's south edge, half of it below the core, and pdngen
# removes every via onto it (PDN-0195): the rail, and the cells of row 0 with it, are then
# cut off from VSS. The rail on the north edge is the same rail mirrored, with the same
# gaps at the macros, and keeps its vias, so each via on the north rail and the M3 and M4
# pads of its stacks are copied onto the south rail wherever a south rail segment lies
# under them. A segment that gets no via stops the stage.
proc connect_south_rail {} {
  set block [ord::get_db_block]
  set top [[$block getDieArea] yMax]
  set swire [lindex [[$block findNet VSS] getSWires] 0]
  set rails {}
  set north {}
  foreach box [$swire getWires] {
    if {[$box yMin] + [$box yMax] == 2 * $top} {
      lappend north $box
    } elseif {[$box yMin] + [$box yMax] == 0 && ![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
      lappend rails [list [$box xMin] [$box xMax]]
    }
  }
  set copied 0
  foreach rail $rails {
    lassign $rail x1 x2
    set vias 0
    foreach box $north {
      if {[$box xMin] < $x1 - 1000 || [$box xMax] > $x2 + 1000} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] 0 [$box getWireShapeType]
        incr vias
      } elseif {[[$box getTechLayer] getName] in {M3 M4}} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $top}] \
          [$box xMax] [expr {[$box yMax] - $top}] [$box getWireShapeType]
      } else {
        continue
      }
      incr copied
    }
    if {$vias == 0} { error "pdn: no via to copy onto the south VSS rail from x $x1 to $x2" }
  }
  puts "floorplan: $copied vias and pads copied onto [llength $rails] south VSS rail segments"
}
connect_south_rail
