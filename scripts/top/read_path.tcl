set block [ord::get_db_block]

# READ MULTIPLEXER
# The register unit's read multiplexer joins the eight epow words on their way to u_csr.read_data.
# A gate that joins a west lane's word with an east lane's has its best place inside the shared
# partition, and global placement puts it in a side channel instead, so the other side's word
# crosses the die there and comes back down to the strip. Each such gate is moved onto the register
# it feeds, in the strip, before legalisation. The gates that serve one side stay by their lane.
set ::lane_side [dict create u_lane0 west u_lane2 west u_lane1 east u_lane3 east]

proc lane_sides {inst} {
  set name [$inst getName]
  if {[dict exists $::read_sides $name]} {
    return [dict get $::read_sides $name]
  }
  dict set ::read_sides $name {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock]} {
        if {[dict exists $::lane_side [$source getName]]} {
          lappend found [dict get $::lane_side [$source getName]]
        }
      } elseif {![$master isSequential]} {
        lappend found {*}[lane_sides $source]
      }
    }
  }
  dict set ::read_sides $name [lsort -unique $found]
  return [dict get $::read_sides $name]
}

set ::read_sides [dict create]
set registers 0
set moved 0
foreach register [$block getInsts] {
  if {![string match {u_csr.read_data*} [$register getName]] || ![[$register getMaster] isSequential]} continue
  incr registers
  set location [$register getLocation]
  set nets [list [[$register findITerm D] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      set master [$gate getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$gate getName]]} continue
      dict set seen [$gate getName] 1
      if {[llength [lane_sides $gate]] == 2} {
        $gate setLocation {*}$location
        incr moved
      }
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
}
if {$registers != 32} {
  error "read path: expected 32 u_csr.read_data registers, found $registers"
}
if {$moved == 0} {
  error "read path: no gate of the read multiplexer joins both sides"
}
puts "read path: $moved gates of the read multiplexer moved onto their registers"
