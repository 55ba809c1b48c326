source [file join [file dirname [info script]] .. scan_swap.tcl]

# PLANNED LATENCY
# Until the tree is built, clk carries the partitions' internal latency at SS as ideal latency, so
# that the top's own registers, the ports and the partition views, whose arcs already count that
# latency from the clock pins, are timed as they will be once the leaf trees match it. The
# partitions' clock pins are the taps and get none, and the SRAM is planned its lead early. The
# clock tree step removes all three before it reads the constraints again.
set latency $::env(PARTITION_CLOCK_LATENCY_PS)
set_clock_latency $latency [get_clocks clk]
set_clock_latency 0 [get_pins {u_lane*/clk u_shared/clk}]
set_clock_latency [expr {$latency - $::env(SRAM_CLOCK_LEAD_PS)}] \
  [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x32" *] -filter "name == clk"]
