# ----------------------------------------------------------------------
# measure.tcl : data transition and hold against stepping B
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl

set database [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : $eco_input}]
set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "measure"}]
set report   [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$eco_dir/eco_2_measure_$eco_mode.rpt"}]
set corners  {ss tt ff}

open_eco_checkpoint $database $corners
read_corner_spef $corners
read_mode_sdc $eco_mode

set rows {}
foreach corner $corners {
  lappend rows [report_limits $stage $eco_mode $corner]
  puts [lindex $rows end]
}
set channel [open $report w]
puts $channel [join $rows \n]
close $channel

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
report_checks -path_delay max -scenes ss -group_path_count 3 -digits 1
report_check_types -max_slew -violators -scenes ss -max_count 20 -digits 1
