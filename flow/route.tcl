# ----------------------------------------------------------------------
# route.tcl : detailed routing and antenna check
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 8_grt.odb {ss tt ff}
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc

# ----------------------------------------------------------------------
# Transition repair after the timing repair
# ----------------------------------------------------------------------

# Setup and hold repair at global route leave load splits of up to 78
# sinks on a BUFx5 (195 ps), so transition is repaired once more here.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/9_route_congestion.rpt
check_placement -verbose
global_connect
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slew_at tt 9_route_slew_tt.rpt

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# The router's iterations are capped. At this size one iteration takes
# 35 to 65 minutes (run 04: 52 minutes for the first at 8 threads), so an
# uncapped run does not end within a working day; what is left after the
# cap stands in the DRC report and in the sign-off run.
set route_end_iter 3

detailed_route \
  -droute_end_iter $route_end_iter \
  -output_drc $build_dir/9_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# The kit's technology file has no antenna rules, so this reports the
# absence of violations rather than repairing any.
check_antennas -report_file $build_dir/9_route_antenna.rpt

write_db $build_dir/9_route.odb
