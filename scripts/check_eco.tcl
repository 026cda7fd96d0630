# ----------------------------------------------------------------------
# check_eco.tcl : stepping B's database against stepping A's
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Instances added, resized, moved or removed, as a share of stepping A's
set touched_max    4.0

# Area of every delay cell over the standard-cell area
set hold_area_max  10.0

# Hold repair names its buffers holdN, whatever the cell, and the ECO
# uses the HB delay cells alone.
set hold_masters   {HB*}
set hold_names     {^hold[0-9]+$}
set start_file     [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/rmu/final.odb"}]
set eco_file       [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "build/rmu_b/final.odb"}]

set failed {}

proc verdict {name value bar ok {note ""}} {
  global failed
  if {!$ok} { lappend failed $name }
  puts [string trimright [format "eco: %-12s %-22s %-10s %s %s" $name $value $bar [expr {$ok ? "PASS" : "FAIL"}] $note]]
}

proc finish {} {
  global failed
  if {[llength $failed]} {
    puts "eco: FAIL ([join $failed {, }])"
    exit 1
  }
  puts "eco: PASS"
  exit 0
}

# ----------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------

set message ""
foreach file [list $start_file $eco_file] {
  if {![file exists $file]} { set message "no database at $file" }
}
if {$message eq "" && [catch {
  read_db $eco_file
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_file
} error]} {
  set message "databases do not load: [lindex [split $error \n] 0]"
}
if {$message ne ""} {
  puts "detail: $message"
  verdict touched   none <=${touched_max}% 0
  verdict hold_area none <=${hold_area_max}% 0
  verdict fixed     none 0 0
  finish
}

set eco_block   [ord::get_db_block]
set start_block [[$start_db getChip] getBlock]
set dbu         [$eco_block getDbUnitsPerMicron]

if {[info exists ::env(ECO_CASE)]} {
  puts "detail: case $::env(ECO_CASE)"
  source $::env(ECO_CASE)
}

# Fill is placed afresh after every change, so fillers are left out.
proc is_filler {inst} { string match FILLER* [[$inst getMaster] getName] }

proc is_hold_cell {inst} {
  global hold_masters hold_names
  if {[regexp $hold_names [$inst getName]]} { return 1 }
  foreach pattern $hold_masters { if {[string match $pattern [[$inst getMaster] getName]]} { return 1 } }
  return 0
}

proc is_flop {inst} { regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName] }

# A cell of the clock tree drives a clock net
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc placement {inst} { list {*}[$inst getLocation] [$inst getOrient] }

# ----------------------------------------------------------------------
# Instances added, resized, moved and removed
# ----------------------------------------------------------------------

set start_count 0
set removed 0
set resized 0
set moved 0
set fixed_total 0
set fixed_changed {}
foreach inst [$start_block getInsts] {
  if {[is_filler $inst]} continue
  incr start_count
  set name [$inst getName]
  set fixed [expr {[[$inst getMaster] isBlock] || [is_flop $inst] || [is_clock_cell $inst]}]
  if {$fixed} { incr fixed_total }
  set other [$eco_block findInst $name]
  if {$other eq "NULL"} {
    incr removed
    if {$fixed} { lappend fixed_changed "$name removed" }
    continue
  }
  if {[[$other getMaster] getName] ne [[$inst getMaster] getName]} {
    incr resized
    if {$fixed} { lappend fixed_changed "$name resized" }
  }
  if {[placement $other] ne [placement $inst]} {
    incr moved
    if {$fixed} { lappend fixed_changed "$name moved" }
  }
}

set added 0
set hold_area 0.0
set eco_hold_area 0.0
set cell_area 0.0
foreach inst [$eco_block getInsts] {
  if {[is_filler $inst]} continue
  set master [$inst getMaster]
  set is_new [expr {[$start_block findInst [$inst getName]] eq "NULL"}]
  if {$is_new} { incr added }
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[is_hold_cell $inst]} {
    set hold_area [expr {$hold_area + $area}]
    if {$is_new} { set eco_hold_area [expr {$eco_hold_area + $area}] }
  }
}

set touched [expr {$added + $removed + $resized + $moved}]
set touched_share [expr {$start_count ? 100.0 * $touched / $start_count : 100.0}]
puts [format "detail: stepping A %d instances; %d added, %d removed, %d resized, %d moved" $start_count $added $removed $resized $moved]
verdict touched [format "%d %.2f%%" $touched $touched_share] <=${touched_max}% [expr {$start_count > 0 && $touched_share <= $touched_max}]

set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
set eco_share  [expr {$cell_area > 0 ? 100.0 * $eco_hold_area / $cell_area : 100.0}]
puts [format "detail: standard-cell area %.1f um2, hold buffers %.1f um2, of which the ECO added %.1f um2" $cell_area $hold_area $eco_hold_area]
verdict hold_area [format "%.2f%%" $hold_share] <=${hold_area_max}% [expr {$cell_area > 0 && $hold_share <= $hold_area_max}] \
  [format "(ECO's own %.2f%%)" $eco_share]

# ----------------------------------------------------------------------
# Macros, pins, flops and clock tree in place
# ----------------------------------------------------------------------

set pins_total 0
foreach bterm [$start_block getBTerms] {
  incr pins_total
  set other [$eco_block findBTerm [$bterm getName]]
  set shapes [lmap pin [$bterm getBPins] { lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
  if {$other eq "NULL"} {
    lappend fixed_changed "port [$bterm getName] removed"
    continue
  }
  set other_shapes [lmap pin [$other getBPins] { lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
  if {$shapes ne $other_shapes} { lappend fixed_changed "port [$bterm getName] moved" }
}

foreach entry [lrange $fixed_changed 0 9] { puts "detail: $entry" }
verdict fixed [llength $fixed_changed] 0 [expr {$fixed_total > 0 && [llength $fixed_changed] == 0}] \
  "(of $fixed_total macros, flops and clock cells, $pins_total ports)"

finish
