# ----------------------------------------------------------------------
# shift_hold.tcl : hold repair in scan shift after the tree
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 7_cts.odb {ss tt ff}
set ::clock_tree_built 1
read_sdc sdc/rmu_shift.sdc
estimate_parasitics -placement

# In shift the resets are timed as ordinary inputs against the scan
# clocks, so the reset synchronizers' removal and hold checks fail by up
# to 118 ps (run 05, fabric_rst_n at SS) unless the reset inputs are
# delayed here. The delay comes from hold cells, never from a weaker
# constraint.
puts "shift: before repair"
report_worst_slack -min
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect
write_db $build_dir/7_shift.odb

puts "shift: after repair"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
report_checks -path_delay min -corner ss -group_path_count 3 -digits 1
