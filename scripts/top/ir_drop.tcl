source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] upper_layer_rc.tcl]
read_spef $::env(RESULTS_DIR)/6_final.spef

set block [ord::get_db_block]
set failures {}
proc fail {item message} {
  global failures
  lappend failures $item
  puts "FAIL $item: $message"
}

# PARTITION LOADS
# At the top a partition is an abstract with no power of its own. Each copy is loaded with the total
# power of its partition's own sign-off run, which the analysis spreads over the partition's supply
# pins where the mesh's via stacks land on them. A partition without a figure fails the run.
proc partition_power {path} {
  if {$path eq "" || ![file exists $path]} {
    fail load "no power report at '$path'"
    return 0.0
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {"power_mw":\s*([-+0-9.eE]+)} $text -> power]} {
    fail load "$path gives no power_mw figure"
    return 0.0
  }
  if {$power <= 0} {
    fail load "$path gives a power of $power mW"
  }
  return $power
}

set power_mw [dict create aec_lane [partition_power $::env(LANE_POWER_REPORT)] \
  aec_shared [partition_power $::env(SHARED_POWER_REPORT)]]
set loaded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $power_mw $master]} continue
  foreach term {VDD VSS} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $term} {
      fail load "[$inst getName]/$term is not on the $term mesh"
    }
  }
  set power [dict get $power_mw $master]
  if {$power > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power / 1000.0}]
    incr loaded
  }
  puts [format "load: %-10s %-10s %8.2f mW" [$inst getName] $master $power]
}
if {$loaded != 5} {
  fail load "$loaded of the five partitions carry a load"
}

# SOURCES AND ANALYSIS
# The mesh is fed at points on M9 on a 50 um grid for each rail, standing in for the SoC's upper grid.
# Each rail's drop is held to the top's share of the limit, 2% of the nominal 0.7 V.
set supply 0.7
set limit_mv 14.0
# A bump is a 16 um pad, as in sign-off's feed points (signoff/aec_top.power.toml); the size is taken
# in whole microns.
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
if {![llength $failures]} {
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    utl::teeStringBegin
    analyze_power_grid -net $net -corner slow -source_type BUMPS \
      -error_file $::env(REPORTS_DIR)/ir_$net.rpt -voltage_file $::env(REPORTS_DIR)/ir_$net.voltage.csv
    set text [utl::teeStringEnd]
    if {![regexp -line {Worstcase IR drop:\s*([-+0-9.eE]+)\s*V} $text -> drop]} {
      fail $net "no worst-case drop in the analysis report"
      continue
    }
    set drop_mv [expr {abs($drop) * 1000.0}]
    puts [format "ir: %s worst drop %.2f mV (%.2f%% of %.2f V), limit %.1f mV" $net $drop_mv \
      [expr {100.0 * $drop_mv / 1000.0 / $supply}] $supply $limit_mv]
    if {$drop_mv > $limit_mv} {
      fail $net [format "drop of %.2f mV over the %.1f mV limit" $drop_mv $limit_mv]
    }
  }
}

if {[llength $failures]} {
  puts "TOP IR FAILED: [join [lsort -unique $failures] {, }]"
  exit 1
}
puts "TOP IR PASSED"
