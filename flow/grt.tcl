# ----------------------------------------------------------------------
# grt.tcl : global routing with repair on routed estimates
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 7_shift.odb {ss tt ff}
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc

# ----------------------------------------------------------------------
# Clock drivers of slow nets
# ----------------------------------------------------------------------

# The branch-net split of the tree stage hangs each driver copy on its
# original's input net, so a trunk net of run 07 drove 13 BUFx16f from a
# BUFx12f at its region's corner (91 ps at TT on placement estimates).
# Such a net's driver becomes a BUFx24 and moves half way to the middle
# of its loads: in a trial on the shift-stage database this left one
# clock pin over 60 ps at TT (the root buffer's input), where sizing
# alone left 19.
set grt_clock_slew_limit 65
set grt_clock_driver     [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
estimate_parasitics -placement
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set worst 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $worst} { set worst $slew }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$driver eq "NULL" || $worst <= $grt_clock_slew_limit} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  lassign [$driver getLocation] x y
  $driver swapMaster $grt_clock_driver
  $driver setPlacementStatus PLACED
  $driver setLocation [expr {($x + $centre_x) / 2}] [expr {($y + $centre_y) / 2}]
  puts [format "grt: clock net %-32s %2d loads, %.1f ps at SS, driver %s moved to the middle" \
    [$net getName] [llength $xs] $worst [$driver getName]]
}
detailed_placement
estimate_parasitics -placement

# Run 05's first detailed-routing pass left 46,000 markers on M2 and
# 19,000 on M3 against 8,000 on M4 and under 1,000 above, with no global
# overflow at 0.25 on every layer. The lower layers get the larger cut.
foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router weighs each layer's resistance, so that long nets take direct
# paths on the low-resistance layers. Without it, run 15 sent the clock
# trunk clknet_5_4_0_core_clk, whose loads lie on both sides of two data
# SRAM columns, round the top of the columns (95 um over its pins' span):
# 379 ps at two buffer inputs at SS, skew 294 ps, worst setup -177 ps and
# hold -171 ps before repair. With it, on the same database, no clock net
# strayed over 20 um beyond its pins' span except the two ports' nets, no
# clock-buffer input was over its limit, skew read 158 ps and the worst
# setup and hold were -15.3 and -6.6 ps.
pin_access
global_route -congestion_report_file $build_dir/8_grt_congestion.rpt -congestion_iterations 100 -resistance_aware
estimate_parasitics -global_routing

puts "grt: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_grt_congestion_timing.rpt
estimate_parasitics -global_routing

check_placement -verbose
global_connect
write_db $build_dir/8_grt.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

puts "grt: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slew_at tt 8_grt_slew_tt.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
