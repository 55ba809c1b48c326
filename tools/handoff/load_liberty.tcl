proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set records [open [input VIEWS_RECORDS] w]
proc record {args} {
  puts $::records [join $args \t]
}

# Each view is given as cell=file. The views of one cell share a library name, so a view's library
# is found by its file.
set misses 0
foreach view [input VIEWS_ABSTRACT_LIBERTY] {
  lassign [split $view =] name path
  if {![file isfile $path]} {
    puts "FAIL liberty/[file tail $path]: missing file $path"
    incr misses
    continue
  }
  read_liberty $path
  set library ""
  foreach candidate [get_libs *] {
    if {[file normalize [get_property $candidate filename]] eq [file normalize $path]} {
      set library $candidate
    }
  }
  set cell [expr {$library eq "" ? "NULL" : [$library find_liberty_cell $name]}]
  if {$cell eq "NULL"} {
    puts "FAIL liberty/[file tail $path]: no cell $name"
    incr misses
    continue
  }

  # A bus is listed beside its bits, and only the bits are compared.
  set pins [get_lib_pins -of_objects $cell]
  set names [lmap pin $pins { get_name $pin }]
  record liberty $name $path [llength $pins]
  foreach pin $pins {
    set pin_name [get_name $pin]
    if {[lsearch -glob $names [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]\\\[*] >= 0} {
      continue
    }
    record port $name $path $pin_name [get_property $pin direction]
  }
  puts "PASS liberty/[file tail $path]: read, cell $name"
}
record end
close $records
exit [expr {$misses > 0}]
