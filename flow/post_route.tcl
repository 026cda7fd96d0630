# ----------------------------------------------------------------------
# post_route.tcl : timing repair on extracted parasitics, wires kept
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 9_route.odb {ss tt ff}
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The routed database's parasitics come from the extraction stage
# (flow/extract.tcl), which runs in a session of its own, because the
# extractor reorders the wires of the database it runs on. No wire
# changes here, so they hold through the stage; the placement estimates
# stand under them only for a net that the extraction leaves out.
estimate_parasitics -placement
foreach corner {ss tt ff} { read_spef -corner $corner $build_dir/9_post_before.spef }

puts "post: before repair, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_slew_at tt 9_post_before_slew_tt.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 -fields {cap slew}

# ----------------------------------------------------------------------
# Repair by threshold swaps
# ----------------------------------------------------------------------

# The margins are small, because these parasitics are the sign-off's own
# kind and no wire changes. A swap for setup keeps 10 ps of hold slack
# through the cell, and a swap for hold keeps 30 ps of setup slack.
source flow/vt_swap.tcl
set vt_swaps {}

# The tree was built and balanced on LVT cells, and run 09's core_clk
# went 6.4 ps over the specification's 400 ps insertion and 0.6 ps over
# its 125 ps skew at SS. Its cells go to SLVT first, so that the repairs
# below see the clock arrivals that the sign-off will.
vt_clock_tree
puts "post: after the clock-tree swap"
report_worst_slack -max
report_worst_slack -min
report_clock_skew -setup

vt_repair_setup ss 5 10 4
vt_repair_hold ff 5 30 4
vt_repair_setup ss 3 10 2

# The scan-enable trunk is held constant by case analysis in both modes,
# so no repair sees its transitions, while the sign-off judges every pin
# whatever the mode (run 07: two trunk inputs over 150 ps at SS).
#
# The sign-off judges every corner. The kit's FF input pins are about a
# fifth larger than its SS pins, so a long net can be over its limit at
# FF alone (run 15: net38336, a BUFx10 with 20 loads, 9 of them at 150.0
# to 152.0 ps at FF against 148.8 ps at SS). Every corner gets the driver
# swaps, and then the load swaps to 3 ps under the limit, which leave
# room for the sign-off's own extraction.
foreach corner {ss tt ff} {
  vt_repair_slew $corner {scan_en 0 test_mode 0} 9_post_slew_$corner.rpt
}
foreach corner {ss tt ff} {
  vt_repair_slew_loads $corner {scan_en 0 test_mode 0} 150 3 10 4 9_post_slew_loads_$corner.rpt
}

set channel [open $build_dir/9_post_swaps.txt w]
puts $channel "# threshold swaps of the post-route stage (flow/post_route.tcl): reason instance old new"
foreach swap $vt_swaps { puts $channel $swap }
close $channel
set counts [dict create clock 0 setup 0 hold 0 slew 0]
foreach swap $vt_swaps { dict incr counts [lindex $swap 0] }
puts "post: [llength $vt_swaps] threshold swaps (clock [dict get $counts clock], setup [dict get $counts setup], hold [dict get $counts hold], slew [dict get $counts slew]), list in 9_post_swaps.txt; no cell added or moved, no wire changed"

global_connect
write_db $build_dir/9_post.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# No wire changed, so the parasitics read above still hold.
puts "post: after repair, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
foreach corner {ss tt ff} { report_slew_at $corner 9_post_after_slew_$corner.rpt }
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
