# The shared partition's south SRAM row raised by one M4 pitch, so its pins stay on track.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set pitch [[[$block getTech] findLayer M4] getPitch]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [[$inst getBBox] yMin] - $core_bottom < $pitch} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $pitch}]
    $inst setPlacementStatus LOCKED
  }
}
write_db $::env(CASE_OUT)
