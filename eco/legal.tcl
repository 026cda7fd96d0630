# ----------------------------------------------------------------------
# legal.tcl : legalize the ECO's cells around the fixed layout
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl

# The second round names its own input, output and touched lists
set input   [expr {[info exists ::env(LEGAL_INPUT)] ? $::env(LEGAL_INPUT) : "eco_4_hold_shift"}]
set output  [expr {[info exists ::env(LEGAL_OUTPUT)] ? $::env(LEGAL_OUTPUT) : "eco_6_legal"}]
set lists   [expr {[info exists ::env(LEGAL_TOUCHED)] ? $::env(LEGAL_TOUCHED) : "slew hold_func hold_shift"}]
set touched [expr {[info exists ::env(LEGAL_TAG)] ? $::env(LEGAL_TAG) : "legal"}]

open_eco_checkpoint $eco_dir/$input.odb ss
set block  [ord::get_db_block]
set before [snapshot]

# Instances that a repair step added or resized
set changed [dict create]
foreach list $lists {
  set file $eco_dir/touched_$list.txt
  if {![file exists $file]} { error "legal: $file is missing" }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 4 && [lindex $line 1] ne "swapped"} { dict set changed [lindex $line 2] 1 }
  }
  close $channel
}

# ----------------------------------------------------------------------
# Fixed cells
# ----------------------------------------------------------------------

# Every instance that no repair changed is locked, macros, flops and the
# clock tree with the rest, so that only new and resized cells move. The
# placer honours LOCKED and FIRM, and each status is restored afterwards.
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "legal: [dict size $changed] changed instances free, [dict size $status] locked"

detailed_placement

dict for {name original} $status { [$block findInst $name] setPlacementStatus $original }

check_placement -verbose
record_touched $before $touched
write_db $eco_dir/$output.odb
