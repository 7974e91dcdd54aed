# Pins from the written pin order, on the tracks of their layer and clear of the power straps
set pin_order_file [file join [file dirname [file normalize [info script]]] pin_order.txt]
set pin_length [ord::microns_to_dbu 0.3]
set die [[ord::get_db_block] getDieArea]

# Bus expansion
proc pin_names {word} {
  if {![regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base from to]} { return [list $word] }
  set step [expr {$from <= $to ? 1 : -1}]
  set names {}
  for {set bit $from} {$bit != $to + $step} {incr bit $step} { lappend names "$base\[$bit\]" }
  return $names
}

# Supply shapes near the edges, by layer, widened by a spacing margin
set pin_margin [ord::microns_to_dbu 0.05]
set supply_shapes {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      dict lappend supply_shapes $layer [list \
        [expr {[$shape xMin] - $pin_margin}] [expr {[$shape yMin] - $pin_margin}] \
        [expr {[$shape xMax] + $pin_margin}] [expr {[$shape yMax] + $pin_margin}]]
    }
  }
}

proc pin_blocked {layer box} {
  global supply_shapes
  if {![dict exists $supply_shapes $layer]} { return 0 }
  lassign $box x1 y1 x2 y2
  foreach shape [dict get $supply_shapes $layer] {
    lassign $shape a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} { return 1 }
  }
  return 0
}

# Place one pin on the free track nearest to the wanted position along its edge
proc pin_place {name edge layer position} {
  global die pin_length
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [$tech_layer getWidth]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set tracks [$grid getGridX]
    set low [$die xMin]
    set high [$die xMax]
  }
  set nearest [lsort -integer -index 0 [lmap track $tracks {
    if {$track - $width < $low || $track + $width > $high} continue
    list [expr {abs($track - $position)}] $track
  }]]
  foreach item $nearest {
    set track [lindex $item 1]
    switch $edge {
      west  { set box [list [$die xMin] [expr {$track - $width / 2}] [expr {[$die xMin] + $pin_length}] [expr {$track + $width / 2}]] }
      east  { set box [list [expr {[$die xMax] - $pin_length}] [expr {$track - $width / 2}] [$die xMax] [expr {$track + $width / 2}]] }
      south { set box [list [expr {$track - $width / 2}] [$die yMin] [expr {$track + $width / 2}] [expr {[$die yMin] + $pin_length}]] }
      north { set box [list [expr {$track - $width / 2}] [expr {[$die yMax] - $pin_length}] [expr {$track + $width / 2}] [$die yMax]] }
    }
    if {[pin_blocked $layer $box]} continue
    lassign $box x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {($y1 + $y2) / 2}]]] \
      -pin_size [list [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]]]
    dict lappend ::supply_shapes $layer $box
    return
  }
  error "pins: no free $layer track for $name"
}

# Groups
set placed 0
set file [open $pin_order_file]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set layers {}
  set words [lassign $line edge from to]
  while {[regexp {^M\d$} [lindex $words 0]]} { set words [lassign $words layer]; lappend layers $layer }
  set names {}
  foreach word $words { lappend names {*}[pin_names $word] }
  if {$edge in {west east}} {
    set start [$die yMin]
    set length [expr {[$die yMax] - [$die yMin]}]
  } else {
    set start [$die xMin]
    set length [expr {[$die xMax] - [$die xMin]}]
  }
  set count [llength $names]
  set index 0
  foreach name $names {
    set fraction [expr {$count > 1 ? $from + ($to - $from) * $index / double($count - 1) : $from}]
    pin_place $name $edge [lindex $layers [expr {$index % [llength $layers]}]] [expr {$start + int($fraction * $length)}]
    incr index
    incr placed
  }
}
close $file

# Every port must have been placed
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$port getName] is not in the pin order" }
}
puts "pins: $placed placed"
