# A damaged copy of the final database, on which the clock checks must fail: the buffers one
# and two levels above the macro clock pins are resized to BUFx2 in LVT, far too weak for
# their loads, so the macros are clocked late, and the register leaf buffer with the most
# flops is fed straight from the clock port, so its flops are clocked early
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Macro branch
set branch {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set leaf [driver [[$inst findITerm clk] getNet]]
  set trunk [driver [[$leaf findITerm A] getNet]]
  foreach buffer [list $leaf $trunk] {
    if {$buffer ni $branch} { lappend branch $buffer }
  }
}
foreach buffer $branch { $buffer swapMaster $weak }
puts "clock_broken: [llength $branch] macro clock buffers resized"

# Register leaf
set largest NULL
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [driver $net]
  if {$source eq "NULL" || ![string match BUF* [[$source getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$flops > $most} {
    set most $flops
    set largest $source
  }
}
set input [$largest findITerm A]
$input disconnect
$input connect [[$block findBTerm clk] getNet]
puts "clock_broken: [$largest getName] with $most flops moved to the clock port"

write_db $::env(FLOW_BUILD)/clock_broken.odb
