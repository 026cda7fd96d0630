# ----------------------------------------------------------------------
# post_route.tcl : timing repair on extracted parasitics
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 9_route.odb {ss tt ff}
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# The extractor reads cut resistance from the technology, which the kit's
# LEF leaves at zero, so the values of the platform's RC file are set.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract_and_read {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {ss tt ff} { read_spef -corner $corner $build_dir/$name.spef }
}

# The resizer estimates each net that it changes from placement, and the
# extracted parasitics are read over the estimates for the rest. Run 07
# routed the whole database here first, and its detailed router then
# assigned tracks to every net again and stood at 4.6 million markers
# in its first iteration, so the global router is held in incremental
# mode alone (below), before any cell changes.
set_global_routing_layer_adjustment M2-M7 0.15
estimate_parasitics -placement
extract_and_read 9_post_before

puts "post: before repair, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_slew_at tt 9_post_before_slew_tt.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1 -fields {cap slew}

# ----------------------------------------------------------------------
# Net and cell state ahead of the repair
# ----------------------------------------------------------------------

# A net whose pins changed or moved loses its wires after the repair, so
# that the router draws it again. Everything else keeps its routing.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }

# The router follows every change from here in incremental mode, and at
# its end routes only the nets that changed. Run 06 called a second full
# global_route instead, which stopped in a segmentation fault after
# "checkConnectivity break, net core_rst_n". Without a router holding the
# design, run 05's repair crashed in addDirtyNet.
global_route -start_incremental

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The margins are small, because these parasitics are the sign-off's
# own kind and the routes change only where cells do.
set post_setup_margin 5
set post_hold_margin  5

# Rebuffering and buffer removal on a routed database build buffered
# trees of the nets, and both stopped on run 05's database (RSZ-0074,
# then crashes in the router's pin grid and in stitchTrees). Setup is
# repaired by threshold swaps and sizing alone, which leave every net's
# pins where they are.
repair_timing -setup -setup_margin $post_setup_margin \
  -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $post_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend changed_cells $inst
  }
}
set dirty [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set dirty [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name $net
  }
}
set rewired 0
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "post: [llength $changed_cells] cells added, resized or moved; [dict size $dirty] nets changed, $rewired of them unrouted"

# The incremental global route gives the unrouted nets their guides.
# The detailed router keeps the wires of every other net.
global_route -end_incremental -congestion_report_file $build_dir/9_post_congestion.rpt

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

set post_route_iter 8
source flow/route_retry.tcl
route_with_retry $build_dir/9_post.log 6 {SE} \
  -droute_end_iter $post_route_iter \
  -output_drc $build_dir/9_post_drc.rpt \
  -verbose 1

check_antennas -report_file $build_dir/9_post_antenna.rpt
global_connect
write_db $build_dir/9_post.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_and_read 9_post_after

puts "post: after repair and routing, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_slew_at tt 9_post_after_slew_tt.rpt
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner ss -group_path_count 20 -format end -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -digits 1
report_checks -path_delay min -corner ff -group_path_count 3 -digits 1
