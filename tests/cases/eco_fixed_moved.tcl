# ----------------------------------------------------------------------
# eco_fixed_moved.tcl : a flop and a macro moved, delay cells added
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One flop and one macro, a micron east
set flop  ""
set macro ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$flop eq "" && [regexp {^(DFF|SDF)} $name]} { set flop $inst }
  if {$macro eq "" && [[$inst getMaster] isBlock]} { set macro $inst }
}
foreach inst [list $flop $macro] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dbu}] $y
  puts "detail: [$inst getName] moved a micron east"
}

# Delay cells to 15% of the standard-cell area, which also adds far more
# than 4% of the instances
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set area  [expr {double([$delay getWidth]) * [$delay getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.15 * $cell_area / $area))}]
set core  [$block getCoreArea]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $delay "case_delay_$index"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "detail: $count delay cells added"
