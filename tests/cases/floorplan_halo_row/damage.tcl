# A row of sites put back just under a north SRAM of the shared partition, inside its halo. The case
# runs the check as on a global placement, where the rows are the only keep-out it holds.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set height [$site getHeight]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [[$inst getBBox] yMin] > $middle} {
    set box [$inst getBBox]
    break
  }
}
set y [expr {[$core yMin] + (([$box yMin] - [$core yMin]) / $height - 1) * $height}]
odb::dbRow_create $block halo_row $site [$box xMin] $y R0 HORIZONTAL 20 [$site getWidth]
write_db $::env(CASE_OUT)
