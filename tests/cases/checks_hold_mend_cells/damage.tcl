# 1,500 hold buffers of BUFx12f by each of the two steps that insert them, added to the lane: the names
# that repair_timing -hold gives (holdN) and those of the routed ECO steps' hold mend (hold_mend_cellN).
# Each kind alone is about 6.5% of the lane's cell area, under the 10% limit; together they are about 13%,
# so the check fails only if it counts the mend's cells as well.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set core [$block getCoreArea]
for {set count 1} {$count <= 1500} {incr count} {
  foreach name [list hold[expr {900000 + $count}] hold_mend_cell[expr {900000 + $count}]] {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [$core xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
  }
}
write_db $::env(CASE_OUT)
