# ----------------------------------------------------------------------
# setup.tcl : functional setup at 800 MHz after the repairs
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl

# The ECO's last legalized database (eco/eco.mk); the parasitics come
# from SPEF_DIR.
set input [expr {[info exists ::env(SETUP_INPUT)] ? $::env(SETUP_INPUT) : "eco_4_hold_shift"}]
set corners {ss tt}
open_eco_checkpoint $eco_dir/$input.odb $corners
read_corner_spef $corners
read_mode_sdc func

# Stepping A's figures at the same corners, from the measure stage
set reference [dict create]
set channel [open $eco_dir/eco_2_measure_func.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^measure: func\s+(\S+) .* setup failing\s+(\d+) worst\s+(-?[0-9.]+) ps} $line -> corner count worst]} {
    dict set reference $corner [list $count $worst]
  }
}
close $channel

set rows {}
set failed 0
foreach corner $corners {
  lassign [slack_summary $corner max] count worst total
  if {![dict exists $reference $corner]} {
    lappend rows "setup: $corner no figure of stepping A in eco_2_measure_func.rpt"
    set failed 1
    continue
  }
  lassign [dict get $reference $corner] before_count before

  # A setup miss that stepping A already had is not the ECO's, so the
  # stage fails only where the ECO made the worst slack worse or made
  # more endpoints fail than stepping A had.
  set worse [expr {$worst < min($before, 0) - 1.0 || $count > $before_count}]
  set verdict [expr {$count == 0 ? "PASS" : ($worse ? "FAIL worse than stepping A" : "FAIL as stepping A")}]
  if {$worse} { set failed 1 }
  lappend rows [format "setup: func %-2s worst %7.1f ps (stepping A %7.1f ps), %5d endpoints failing (stepping A %5d), %s" \
    $corner $worst $before $count $before_count $verdict]
}

set channel [open $eco_dir/eco_5_setup.rpt w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
report_checks -path_delay max -scenes ss -group_path_count 3 -digits 1
if {$failed} { exit 1 }
