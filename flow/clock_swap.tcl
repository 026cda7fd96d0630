# ----------------------------------------------------------------------
# clock_swap.tcl : threshold swaps after the clock ECO, wires kept
# ----------------------------------------------------------------------

# The clock ECO (flow/clock_eco.tcl) hangs loads of a clock net on a copy
# of its driver, which moves their arrivals: in run 17 the loads of
# clknet_5_16_0_core_clk's copy came 18 ps later at FF than through the
# original driver, and 13 scan-path endpoints (flop QN to the next flop's
# SI) missed hold at FF by up to 2.9 ps in the sign-off run. The post-route
# stage's hold and setup repair ran before the ECO, so this stage runs it
# again on the ECO's own extraction (9_clock_eco.spef), with the same
# margins: a swap for hold keeps 30 ps of setup slack through the cell, a
# swap for setup keeps 10 ps of hold slack. Swaps keep footprints, pins
# and wires (flow/vt_swap.tcl), so the extraction still holds after them
# and no router runs. Cells on the clock network are left out of the path
# searches, so the clock tree keeps its cells and its transitions.

source flow/load.tcl
open_checkpoint 9_clock_eco.odb {ss tt ff}
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc

estimate_parasitics -placement
foreach corner {ss tt ff} { read_spef -corner $corner $build_dir/9_clock_eco.spef }

puts "clock_swap: before repair, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1

source flow/vt_swap.tcl
set vt_swaps {}
vt_repair_hold ff 5 30 4
vt_repair_setup ss 3 10 2

# A hold swap puts a cell on a slower threshold, whose output edge is
# longer: every corner gets the post-route stage's driver swaps for data
# pins over their limit again.
foreach corner {ss tt ff} {
  vt_repair_slew $corner {scan_en 0 test_mode 0} 9_clock_swap_slew_$corner.rpt
}

set channel [open $build_dir/9_clock_swaps.txt w]
puts $channel "# threshold swaps after the clock ECO (flow/clock_swap.tcl): reason instance old new"
foreach swap $vt_swaps { puts $channel $swap }
close $channel
set counts [dict create clock 0 setup 0 hold 0 slew 0]
foreach swap $vt_swaps { dict incr counts [lindex $swap 0] }
puts "clock_swap: [llength $vt_swaps] threshold swaps (setup [dict get $counts setup], hold [dict get $counts hold], slew [dict get $counts slew]), list in 9_clock_swaps.txt; no cell added or moved, no wire changed"

global_connect
write_db $build_dir/9_clock_swap.odb

# No wire changed, so the parasitics read above still hold.
puts "clock_swap: after repair, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner ss -group_path_count 10 -format end -digits 1
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1
