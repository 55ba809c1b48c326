source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set leaf_latency $::env(PARTITION_CLOCK_LATENCY_PS)

# The register clock pins below a net, through the tree's buffers and inverters.
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_late {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival [iterm_name $iterm]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc tap_mean {} {
  set total 0.0
  foreach pin $::clock_tap_pins {
    set total [expr {$total + [late_arrival $pin]}]
  }
  return [expr {$total / [llength $::clock_tap_pins]}]
}

# A chain of length buffers between a node buffer and its leaf tree, rebuilt for each trial.
proc build_padding {side length} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clk_pad_${side}_* [$inst getName]]} {
      destroy_buffer $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match clk_pad_${side}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set node [$block findInst clk_node_${side}_buffer]
  set leaf [$block findNet clk_leaf_$side]
  [$node findITerm Y] disconnect
  lassign [box_microns [$node getBBox]] x y
  set net [expr {$length ? [new_net clk_pad_${side}_net_0] : $leaf}]
  [$node findITerm Y] connect $net
  for {set index 1} {$index <= $length} {incr index} {
    set column [expr {($index - 1) % 4}]
    set row [expr {($index - 1) / 4 + 1}]
    set buffer [place_buffer clk_pad_${side}_$index $::match_buffer [expr {$x + 1.2 * $column}] \
      [expr {$y - 0.54 * $row}]]
    [$buffer findITerm A] connect $net
    set net [expr {$index == $length ? $leaf : [new_net clk_pad_${side}_net_$index]}]
    [$buffer findITerm Y] connect $net
  }
}

# LEAF LATENCY
# Each group of the top's own flops hangs under a node at tap level, and its mean arrival must lie
# the partitions' internal latency after the taps. The tree builder gives less, so each node gets a
# chain of buffers in front of its tree, with the first buffer's size as the trim.
update_timing
set lines {}
foreach side {west east strip} {
  set sinks [tree_sinks [$block findNet clk_leaf_$side]]
  set best {}
  for {set length 0} {$length <= 32} {incr length} {
    build_padding $side $length
    update_timing
    set latency [expr {[mean_late $sinks] - [tap_mean]}]
    if {$best eq "" || abs($latency - $leaf_latency) < abs([lindex $best 1] - $leaf_latency)} {
      set best [list $length $latency]
    }
    if {$latency > $leaf_latency} break
  }
  build_padding $side [lindex $best 0]
  update_timing
  if {[lindex $best 0] > 0} {
    set first [$block findInst clk_pad_${side}_1]
    set trimmed {}
    foreach master_name $::trim_buffers {
      $first swapMaster [[ord::get_db] findMaster $master_name]
      update_timing
      set latency [expr {[mean_late $sinks] - [tap_mean]}]
      if {$trimmed eq "" || abs($latency - $leaf_latency) < abs([lindex $trimmed 1] - $leaf_latency)} {
        set trimmed [list $master_name $latency]
      }
    }
    $first swapMaster [[ord::get_db] findMaster [lindex $trimmed 0]]
    update_timing
  }
  set latency [expr {[mean_late $sinks] - [tap_mean]}]
  set late {}
  foreach iterm $sinks {
    lappend late [late_arrival [iterm_name $iterm]]
  }
  lappend lines [format "%-6s %5d flops %3d padding buffers, tap to registers %6.1f ps (range %.1f to %.1f)" \
    $side [llength $sinks] [lindex $best 0] $latency \
    [expr {[tcl::mathfunc::min {*}$late] - [tap_mean]}] [expr {[tcl::mathfunc::max {*}$late] - [tap_mean]}]]
  puts "clock: [lindex $lines end]"
}

# SRAM CLOCK
# The SRAM stands at the foot of the west channel, away from every node of the strip's register
# tree, so it gets a branch of its own from the strip node: a chain of buffers along the strip to
# its pin, whose length and first size put its clock 30 ps ahead of the strip's registers. Its
# inputs then need less hold padding, as the SRAMs' clock plan has it.
set sram_lead $::env(SRAM_CLOCK_LEAD_PS)
lassign $::clock_sram_pin sram_name sram_term
set sram_pin [[$block findInst $sram_name] findITerm $sram_term]
set sram_label "$sram_name/$sram_term"
lassign [pin_centre $sram_pin] sram_x sram_y
set strip_mean [mean_late [tree_sinks [$block findNet clk_leaf_strip]]]
set node [$block findInst clk_node_strip_buffer]
set source_net [[$node findITerm Y] getNet]
lassign [pin_centre [$node findITerm Y]] node_x node_y
set sram_net [new_net clk_sram]
$sram_pin connect $sram_net

proc build_sram_branch {length source_net sram_net from to} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clk_sram_* [$inst getName]]} {
      destroy_buffer $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match clk_sram_net_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set net $source_net
  for {set index 1} {$index <= $length} {incr index} {
    set share [expr {double($index) / $length}]
    set buffer [place_buffer clk_sram_$index $::match_buffer [expr {$x0 + ($x1 - $x0) * $share}] \
      [expr {$y0 + ($y1 - $y0) * $share}]]
    [$buffer findITerm A] connect $net
    set net [expr {$index == $length ? $sram_net : [new_net clk_sram_net_$index]}]
    [$buffer findITerm Y] connect $net
  }
}

set target [expr {$strip_mean - $sram_lead}]
set best {}
for {set length 1} {$length <= 16} {incr length} {
  build_sram_branch $length $source_net $sram_net [list $node_x $node_y] [list [expr {$sram_x + 3.0}] $sram_y]
  update_timing
  set arrival [late_arrival $sram_label]
  if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
    set best [list $length $arrival]
  }
  if {$arrival > $target} break
}
build_sram_branch [lindex $best 0] $source_net $sram_net [list $node_x $node_y] [list [expr {$sram_x + 3.0}] $sram_y]
set first [$block findInst clk_sram_1]
set trimmed {}
foreach master_name $::trim_buffers {
  $first swapMaster [[ord::get_db] findMaster $master_name]
  update_timing
  set arrival [late_arrival $sram_label]
  if {$trimmed eq "" || abs($arrival - $target) < abs([lindex $trimmed 1] - $target)} {
    set trimmed [list $master_name $arrival]
  }
}
$first swapMaster [[ord::get_db] findMaster [lindex $trimmed 0]]
update_timing
set sram_early [expr {$strip_mean - [late_arrival $sram_label]}]
lappend lines [format "SRAM on its own branch of %d buffers, %.1f ps ahead of the strip's registers" \
  [lindex $best 0] $sram_early]
puts "clock: [lindex $lines end]"

set handle [open [file join $::env(REPORTS_DIR) clock_taps.rpt] a]
puts $handle "Leaf trees at SS, late arrival, placement parasitics\n[join $lines "\n"]\n"
close $handle
report_taps $::clock_tap_pins "after the leaf trees (placement parasitics, M5 clock wires)"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# TIMING REPAIR
# Port budgets count from the registers' mean arrival once the tree exists, so the constraints are
# read again before repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_taps $::clock_tap_pins "after timing repair (placement parasitics, M5 clock wires)"
global_connect
