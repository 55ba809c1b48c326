# CLOCK GATES
# The RTL's gates are ICGx1, which take 90 ps at SS to drive the root of their branch. They are
# swapped for CLOCK_GATE_CELL (ICGx4, the same function) before the tree is built on them.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "no clock gate cell $::env(CLOCK_GATE_CELL)"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, with arrivals far from the
# registers'. Their clock pins are taken off before the tree is built and hung on the register tree
# afterwards (cts_finish.tcl), so the net of each is kept as a global for that step.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "SRAM [$inst getName] has no clock"
  }
  dict set ::sram_clock_nets [$inst getName] [$net getName]
  $iterm disconnect
}
puts "cts: [dict size $::sram_clock_nets] SRAM clock pins taken off the tree"
