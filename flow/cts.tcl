# ----------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock leaves and timing repair
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 6_placed.odb {ss tt ff}

# Stage parameters of the branch-net split (split_clock_nets.tcl)
set cts_split_limit    40
set cts_split_diameter 25
read_sdc sdc/rmu_func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well ahead of the registers that feed them. Their clock pins
# are taken off here and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ----------------------------------------------------------------------
# Clock-gate copies
# ----------------------------------------------------------------------

# Each gate is cloned to drive at most clone_max_sinks registers within
# clone_max_span, so that no buffered subtree hangs under it
# (flow/clone_gates.tcl). The load of a copy is sized in the
# specification, section 9.3. The enable nets gain fanout, so transition
# is repaired here before the trees are built.
source flow/clone_gates.tcl
clone_clock_gates $clone_max_sinks $clone_max_span $clone_master
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# Only the two root nets get trees: the gate copies drive their
# registers directly. The gates are sinks of the register tree, clustered
# as registers are, and balanced with them (-no_insertion_delay): with
# the gates on a macro tree of their own, clocked ahead by their insertion
# delay, the trial on run 05's placed database failed by -97 ps and
# 32.9 ns before repair, and with them on the register tree by -68 ps and
# 14.6 ns (run 05 without copies: -124 ps and 62.8 ns).
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets {core_clk fabric_clk} \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_buffer $cts_leaf_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size \
  -macro_clustering_max_diameter $cts_cluster_diameter \
  -no_insertion_delay \
  -repair_clock_nets

# ----------------------------------------------------------------------
# SRAM leaf buffers
# ----------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own, fed from the leaf net of the
# nearest ungated register of its clock. The leaf nets also clock the gate
# copies, whose registers drive the SRAM inputs, so the SRAM clock comes a
# leaf buffer after the leaf net and about one gate delay ahead of those
# registers. Fed a level earlier, from the net ahead of that leaf buffer,
# the SRAMs were clocked about 270 ps ahead of the gated registers at
# global route in run 05, and the TLB address paths failed by 277 ps.
proc nearest_register_leaf {x y clock} {
  global block domain
  set nearest NULL
  set best 1e18
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![dict exists $domain [$inst getName]]} continue
    if {[dict get $domain [$inst getName]] ne $clock} continue
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance >= $best} continue
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set best $distance
        set nearest [$iterm getInst]
      }
    }
  }
  return [list $nearest $best]
}

set domain [clock_domains $block]
set sram_leaf [$db findMaster $cts_sram_buffer]
set count 0
foreach entry $sram_clocks {
  lassign $entry sram clock
  set box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [nearest_register_leaf $pin_x $pin_y $clock] leaf distance
  if {$leaf eq "NULL"} { error "cts: no register leaf buffer near [$sram getName]" }
  set feed [[$leaf findITerm Y] getNet]
  set buffer [odb::dbInst_create $block $sram_leaf "clkbuf_sram_$count"]
  set net [odb::dbNet_create $block "clknet_sram_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation [expr {$pin_x - 4 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %-48s fed beside %s, register %.1f um away" [$sram getName] [$leaf getName] [expr {double($distance) / $dbu}]]
  incr count
}

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# The port budgets count from the mean register arrival, which needs the
# propagated tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Branch nets that span too far
# ----------------------------------------------------------------------

# The builder's last branch level left the far leaf buffers' inputs of
# run 06 at up to 185 ps at TT on global-route estimates (94 clock pins
# over 60 ps). Those branch nets are cut into groups of 25 um with a copy
# of their driver each, judged at the slowest corner against 40 ps, since
# the edges grew by about a third from placement to global route. The
# trial on run 06's shift-stage database is in runs/run06_closure.rst.
source flow/split_clock_nets.tcl
split_clock_nets $cts_split_limit $cts_split_diameter 2 0.5

# Loads behind a macro get a copy of their net's driver on their side
# (run 10: every clock pin over 60 ps at TT was on a net whose wire went
# round a macro). On run 07's global-route database this split 46 nets
# below the trunk with 47 copies, leaf 199, leaf 591 and the branch net
# 6_33 among them.
split_macro_straddles 1.0
detailed_placement
estimate_parasitics -placement

puts "cts: before repair"
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------

# The scan and test enables are held by case analysis in the SDC, so the
# resizer leaves their nets alone, and shift-mode hold is repaired after
# the routed database by the same command in the shift constraints.
# Setup is repaired on the worst part of the endpoints here, and in full
# on the global-route parasitics, because a full pass on placement
# estimates takes longer than the whole routing stage.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns $cts_repair_tns
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
write_db $build_dir/7_cts.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

puts "cts: after repair"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_slew_at tt 7_cts_slew_tt.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1
