# Scan: flops swapped for their scan twins by odb, and 16 chains stitched by location

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Swap every DFFHQN for the SDFH of the same drive and Vt, with its name and nets kept
# and SE on scan_en. The stock scan replacement fails on ASAP7, and DFFHQx4 has no scan
# twin, so synthesis must not have used it.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQx4* $master]} { error "scan: $master at [$inst getName] has no scan twin" }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# Whether a flop is the first stage of a synchronizer: its D comes, through buffers and
# inverters only, from an input port or from a flop of the other clock.
proc scan_first_stage {flop domains} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return 1 }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[dict exists $domains $inst]} {
      return [expr {[dict get $domains $inst] ne [dict get $domains $flop]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return 0
}

# Order a chain from the south up in bands of 2.7 um, running west to east and back in
# turn, so that each link is a short hop.
proc scan_serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {int([ord::dbu_to_microns [$box yMin]] / 2.7)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

# Stitch chains 0 to 14 through the clk flops, cut into 15 equal stripes from west to
# east, and chain 15 through the hclk flops. Each chain runs scan_in[k], SI, QN, ...,
# scan_out[k]; the SDFH has only QN, so the chains invert. No chain may end on a
# synchronizer's first stage, since its output would then leave the block as well.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]

  # Clock of each flop
  set domains {}
  foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} { dict set domains $inst $clock }
    }
  }
  set core_flops {}
  set ahb_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $domains $inst]} { error "scan: [$inst getName] is clocked by neither clk nor hclk" }
    if {[dict get $domains $inst] eq "clk"} { lappend core_flops $inst } else { lappend ahb_flops $inst }
  }

  # Stripes of equal count
  set by_x {}
  foreach flop $core_flops {
    set box [$flop getBBox]
    lappend by_x [list [expr {[$box xMin] + [$box xMax]}] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  set chains {}
  for {set k 0} {$k < 15} {incr k} {
    set first [expr {$k * $count / 15}]
    set last [expr {($k + 1) * $count / 15 - 1}]
    set stripe {}
    foreach item [lrange $by_x $first $last] { lappend stripe [lindex $item 1] }
    lappend chains [scan_serpentine $stripe]
  }
  lappend chains [scan_serpentine $ahb_flops]

  # Links
  for {set k 0} {$k < 16} {incr k} {
    set chain [lindex $chains $k]
    if {![llength $chain]} { error "scan: chain $k is empty" }
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
      if {![scan_first_stage [lindex $chain $i] $domains]} break
    }
    if {$i < 0} { error "scan: chain $k holds only synchronizer first stages" }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]

    set previous [scan_port_net "scan_in\[$k\]"]
    foreach flop $chain {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
      $scan_input connect $previous
      set previous [scan_output_net $flop QN]
    }

    # The port keeps the buffer that synthesis put between it and the tie cell
    set port [$block findBTerm "scan_out\[$k\]"]
    set driver "NULL"
    if {[$port getNet] ne "NULL"} { set driver [scan_driver [$port getNet]] }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      $port disconnect
      $port connect $previous
    }
    puts "scan: chain $k on [dict get $domains [lindex $chain 0]], [llength $chain] flops"
  }

  # Tie cells left without a load
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [scan_output_net $inst [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
