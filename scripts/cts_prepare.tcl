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

# INPUT REGISTERS NEAR THEIR PINS
# With PORT_REGISTER_AT_PIN, each input that reaches one register's data pin through buffers alone
# has that register moved towards its pin before the tree is built. The input path has only what is
# left of the period after the input budget and the tree's derated spread, while the register's
# output has a whole period to reach the logic. The global placer had put the shared partition's
# 172 input registers 60 to 195 um from their pins, and the input paths missed setup on that wire.
# A pin on an edge that an SRAM row lines is reached up a channel between the SRAMs, so its register
# goes to the logic band's edge level with the pin, past the row and its halo: at the pin itself,
# down the channel, the tree clocked the registers 54 ps after the registers' mean at SS, beyond the
# 44.5 ps that the port budgets allow. Detailed placement after the tree legalises them.
if {[info exists ::env(PORT_REGISTER_AT_PIN)] && $::env(PORT_REGISTER_AT_PIN) eq "1"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  # The SRAM rows' inner edges: the south row's top and the north row's bottom.
  set south_top [$core yMin]
  set north_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } elseif {[$box yMin] > $middle} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
  # The band's edges are the first full rows past them, outside the SRAMs' halos.
  set band_bottom [$core yMax]
  set band_top [$core yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south_top} {
      set band_bottom [expr {min($band_bottom, [$box yMin])}]
    }
    if {[$box yMax] <= $north_bottom} {
      set band_top [expr {max($band_top, [$box yMax])}]
    }
  }
  if {$band_bottom >= $band_top} {
    error "no rows between the SRAM rows for the input registers"
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] in {clk scan_en test_mode}} continue
    # Through single-load buffers to the first other cell. Where the last net also feeds other cells
    # and exactly one of its loads is a register's data pin, that register is the input's receive
    # register and moves alone: rst_n reaches rst_receive_n and the test-mode reset select, and the
    # placer had put both by the reset's fan-out, 193 um from the pin, where the input path missed
    # setup by 5.7 ps at SS (shared partition, trial of runs/shared_input_chains.rst). The other
    # loads stay; the register's output has a whole period to reach them.
    set load ""
    for {set depth 0} {$depth < 4} {incr depth} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] > 1} {
        set registers {}
        foreach iterm $loads {
          if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
            lappend registers $iterm
          }
        }
        set load [expr {[llength $registers] == 1 ? [lindex $registers 0] : ""}]
        if {$load ne ""} {
          puts "cts: input [$bterm getName] reaches [[$load getInst] getName] and\
            [expr {[llength $loads] - 1}] other loads"
        }
        break
      }
      if {[llength $loads] != 1} {
        set load ""
        break
      }
      set load [lindex $loads 0]
      set master [[$load getInst] getMaster]
      if {![regexp {^(BUF|HB)} [$master getName]]} break
      set net [[[$load getInst] findITerm Y] getNet]
      set load ""
      if {$net eq "NULL"} break
    }
    if {$load eq "" || [[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} continue
    set register [$load getInst]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set master [$register getMaster]
    set y [expr {min(max($pin_y, $band_bottom), $band_top - [$master getHeight])}]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    lassign [$register getLocation] old_x old_y
    set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}]
    if {$distance < 10.0} continue
    $register setLocation $x $y
    incr moved
    puts [format "cts: input %s register %s moved %.1f um, to %.1f um from its pin" [$bterm getName] \
      [$register getName] $distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]]
  }
  puts "cts: $moved input registers moved towards their pins"
}
