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
#
# The repair runs without the mode's case analysis. Both modes hold
# scan_en and test_mode constant, and the repairer skips every net that
# a constant reaches, while the transition limit holds on those nets as
# on any other: on run 07's global-route database it found 33 nets to
# repair with the case analysis and 590 without, among them the
# scan-enable trunk input that signed off at 173.3 ps
# (scan_enable_trunk_40/A, 183.2 ps on the global-route estimate). In that
# trial the repair added 800 buffers and resized 330 cells (+0.6% area),
# setup went from +20.1 to +20.5 ps and hold from +9.3 to -4.1 ps (a line
# slot's descriptor input whose driver was made larger), and the hold
# repair below took hold back to +10.0 ps with 18 buffers.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/9_route_congestion.rpt
estimate_parasitics -global_routing

# The transition repair strings long-wire repeaters onto paths that the
# global-route stage had closed, so setup is repaired after it. Run 11
# lost 15 ps there (+18.2 to +3.7 ps); run 15 lost 166 ps (+25.1 to
# -140.6 ps, 12 repeaters on its worst path), and in a trial of these
# steps on its global-route database this repair took it to +24.5 ps,
# hold +8.7 ps, before detailed routing.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/9_route_congestion_hold.rpt
estimate_parasitics -global_routing
puts "route: before detailed routing"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose
global_connect
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slew_at tt 9_route_slew_tt.rpt

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------

# The router's iterations are capped. Its first iterations rework the
# whole die and take 35 to 65 minutes each at this size (run 07: 45, 47
# and 37 minutes for iterations 0 to 2 at 8 threads, 48,920, 9,322 and
# 6,822 markers), and the later ones work only around the markers (run
# 07's iteration 3: 16 minutes, 182 markers left). Run 07 stopped at that
# cap of 3 with 44 shorts among its 182 markers, and the shorts that
# sign-off reads in lvs are among them (net26495 to net34865, _051801_ to
# _082660_ and the rest). A router run on the routed database does not go on
# from there: it starts its schedule again (run 06: twelve further
# iterations took 209 markers to 381). So the cap is set where the later,
# local iterations can finish the work in the same session.
set route_end_iter 20

detailed_route \
  -droute_end_iter $route_end_iter \
  -output_drc $build_dir/9_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# The kit's technology file has no antenna rules, so this reports the
# absence of violations rather than repairing any.
check_antennas -report_file $build_dir/9_route_antenna.rpt

write_db $build_dir/9_route.odb
