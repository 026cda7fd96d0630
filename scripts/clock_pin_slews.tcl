# ----------------------------------------------------------------------
# clock_pin_slews.tcl : transition at every clock pin, one corner loaded
# ----------------------------------------------------------------------
#
# The stages' report_slew_at counts clock pins by the limit that OpenSTA
# gives each pin, and OpenSTA gives the inputs of clock-tree buffers the
# data limit (150 ps), so that count misses them. This script reads the
# transition of every input pin on a clock net at one corner, in a
# session with that corner alone, and counts the pins over the
# specification's clock-pin limit (60 ps).
#
#   CHECKPOINT  database in the build folder (for example 8_grt.odb)
#   CORNER      tt (default), ss or ff
#   MODE        func (default) or shift: the SDC read (sdc/rmu_MODE.sdc)
#   PARASITICS  placement (default), global_routing, or a SPEF file
#   LIMIT_PS    60 (default)
#   REPORT      report file in the build folder
#   STRICT      when 1, the script fails when a pin is over the limit
#
# Prints 'clock-slews: MODE/CORNER: N of M clock pins over L ps, worst W
# ps at PIN' and fails when a pin has no transition or no pin is found;
# with STRICT=1 it prints 'clock-slews: MODE/CORNER: FAIL' or
# 'clock-slews: MODE/CORNER: PASS' after it and fails on any pin over the
# limit.

source flow/load.tcl

set checkpoint $::env(CHECKPOINT)
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "tt"}]
set mode       [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set limit_ps   [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 60}]
set report     [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "clock_pin_slews_$corner.rpt"}]
set strict     [expr {[info exists ::env(STRICT)] && $::env(STRICT) eq "1"}]

if {$mode ni {func shift}} { error "clock-slews: unknown mode $mode" }
open_checkpoint $checkpoint $corner
read_sdc sdc/rmu_$mode.sdc
set_propagated_clock [all_clocks]

switch -- $parasitics {
  placement      { estimate_parasitics -placement }
  global_routing { global_route; estimate_parasitics -global_routing }
  default {
    if {![file exists $parasitics]} { error "clock-slews: no SPEF $parasitics" }
    read_spef $parasitics
  }
}

set block [ord::get_db_block]
set rows {}
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "clock-slews: no transition at $name ($slew)" }
    # slew_max is in the user time unit (ns or ps, as the library says)
    lappend rows [list $name [$net getName] $slew]
    incr total
  }
}
if {$total == 0} { error "clock-slews: no input pin on a CLOCK net" }

# The time unit of the loaded libraries
set unit_ps [expr {[sta::unit_scale time] < 1e-10 ? 1.0 : 1000.0}]

set rows [lsort -real -decreasing -index 2 $rows]
set over 0
set fp [open $build_dir/$report w]
puts $fp "# clock-pin transitions in $mode mode at $corner ($parasitics), from $checkpoint, limit $limit_ps ps"
foreach row $rows {
  lassign $row name net slew
  set ps [expr {$slew * $unit_ps}]
  if {$ps > $limit_ps} { incr over }
  puts $fp [format "%-60s %-32s %7.1f" $name $net $ps]
}
close $fp
lassign [lindex $rows 0] worst_name worst_net worst_slew
puts [format "clock-slews: %s/%s: %d of %d clock pins over %g ps, worst %.1f ps at %s (%s), list in %s" \
  $mode $corner $over $total $limit_ps [expr {$worst_slew * $unit_ps}] $worst_name $worst_net $report]
if {$strict} {
  if {$over} {
    puts "clock-slews: $mode/$corner: FAIL, $over clock pins over $limit_ps ps"
    exit 1
  }
  puts "clock-slews: $mode/$corner: PASS"
}
