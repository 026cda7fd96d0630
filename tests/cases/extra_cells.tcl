# ----------------------------------------------------------------------
# extra_cells.tcl : 15,000 unconnected buffers placed in the core
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core   [$block getCoreArea]

for {set index 0} {$index < 15000} {incr index} {
  set inst [odb::dbInst_create $block $buffer extra_cell_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "detail: 15000 unconnected buffers added"
