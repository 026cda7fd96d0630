# ----------------------------------------------------------------------
# route_fix.tcl : further router iterations on the routed ECO
# ----------------------------------------------------------------------

# The third round's route (run 16) ended its capped iterations with 61
# markers, stuck from the seventh iteration on (shorts and spacing, most
# beside the round's new repeaters, some on clock nets beside the power
# rails). Run again on the routed database, the router keeps the wires
# it has and reworks the regions around the markers, as stepping A's
# route-fix stage does (flow/route_fix.tcl). The stage fails if markers
# are left.

source eco/common.tcl

set input  [expr {[info exists ::env(FIX_INPUT)] ? $::env(FIX_INPUT) : "eco_r3_6_route"}]
set output [expr {[info exists ::env(FIX_OUTPUT)] ? $::env(FIX_OUTPUT) : "9_post"}]
set tag    [expr {[info exists ::env(FIX_TAG)] ? $::env(FIX_TAG) : "eco_r3_7_fix"}]
open_eco_checkpoint $eco_dir/$input.odb ss
read_mode_sdc func

source flow/route_retry.tcl
set report $eco_dir/${tag}_drc.rpt
file delete -force $report
route_with_retry $eco_dir/$tag.log 4 {} \
  -droute_end_iter 12 \
  -output_drc $report \
  -verbose 1

check_antennas -report_file $eco_dir/${tag}_antenna.rpt

if {![file exists $report]} { error "fix: the router wrote no marker report $report" }
set channel [open $report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "fix: $markers router markers left (list in $report)"
write_db $eco_dir/$output.odb
if {$markers} { error "fix: $markers router markers left" }
