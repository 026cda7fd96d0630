# ----------------------------------------------------------------------
# clock_eco.tcl : clock nets over the clock limit, split on the routed database
# ----------------------------------------------------------------------
#
# The SDC holds every pin on a clock path to 60 ps at every corner: the
# clock pins of flops, gate copies and macros, and the inputs of the tree's
# own buffers. Run 11 routed with 5 sinks over 60 ps at TT (worst 63.3 ps),
# all on two leaves of gate copies whose far loads lie 22 to 26 um from the
# leaf buffer, against the 13 um that specification section 9.3 derives
# for such a leaf on M2 and M3. Run 15 routed with 6 leaf-buffer inputs
# over 60 ps at SS (worst 64.9 ps at clkbuf_leaf_452_core_clk/A), which a
# reading of sinks at TT alone did not see.
#
# This stage reads the post-route database with the routed extraction at
# SS, TT and FF, and for each clock net with an input pin (sink or tree
# buffer) over the target at any of them, it gives the far loads (those
# nearer the slow pins' centre than the driver) a copy of the net's driver
# part of the way towards their centre, fed from the driver's own input
# net. A copy stands at
# its original's tree level, so no branch grows by a buffer. Every other
# instance is locked while the copies are legalized. The split nets and
# their input nets lose their wires, and the global and detailed routers
# route them again on the routed database.
#
#   CLOCK_ECO_TARGET_PS  transition that calls for a split (57): the
#                        limit less 3 ps for the new wires, which the
#                        stage judges on no extraction of its own
#   CLOCK_ECO_REACH      where a copy stands, as a fraction of the way
#                        from the driver to its far loads' centre (0.5)
#
# In run 17's first form the copies stood at the far loads' centre and
# the incremental global route was not resistance-aware: the split nets'
# pins fell to 23 to 38 ps at SS, but their input nets grew to reach the
# copies, and the trunk net clknet_3_4_0_core_clk went to 98.8 ps at the
# input of the copy that it fed 46 um from its driver (clknet_5_23_0 to
# 61.3 ps). A copy now stands half way, and the changed nets are routed
# resistance-aware, as the global-route stage routes every net since
# run 15.
#
# Writes 9_clock_eco.odb (the post-route database unchanged when no net is
# to be split); prints 'clock_eco: ...' lines. A net over the target that
# a block port drives is named and not split. The stage fails when a pin
# has no transition, when a net to split is driven by a cell other than a
# buffer, when a copy cannot be placed, or when the router stops. The clock pins of the
# result are read again on its own extraction by make check-clock-slews.

source flow/load.tcl
source flow/split_clock_nets.tcl
source flow/route_retry.tcl

set target_ps [expr {[info exists ::env(CLOCK_ECO_TARGET_PS)] ? $::env(CLOCK_ECO_TARGET_PS) : 57}]
set reach     [expr {[info exists ::env(CLOCK_ECO_REACH)] ? $::env(CLOCK_ECO_REACH) : 0.5}]
set corners {ss tt ff}

open_checkpoint 9_post.odb $corners
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $build_dir/9_post_before.spef }
set block [ord::get_db_block]

# The time unit of the loaded libraries, for slew_max
set unit_ps [expr {[sta::unit_scale time] < 1e-10 ? 1.0 : 1000.0}]

# ----------------------------------------------------------------------
# Clock pins over the target
# ----------------------------------------------------------------------

# slew_max is the largest transition over the loaded corners
set over [dict create]
set worst 0.0
set worst_name ""
set pins 0
set over_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [clock_net_loads $net] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew]} { error "clock_eco: no transition at $name ($slew)" }
    set slew [expr {$slew * $unit_ps}]
    incr pins
    if {$slew > $worst} { set worst $slew; set worst_name $name }
    if {$slew > $target_ps} {
      dict lappend over [$net getName] [list $iterm $slew]
      incr over_pins
    }
  }
}
if {$pins == 0} { error "clock_eco: no input pin on a CLOCK net" }
puts [format "clock_eco: %d of %d clock pins over %.1f ps at %s, on %d nets, worst %.1f ps at %s" \
  $over_pins $pins $target_ps [join $corners /] [dict size $over] $worst $worst_name]

# A net driven by a block port (the clock ports' nets to the root
# buffers) has no driver in the block to copy: its edge comes from the
# SDC's driving cell. Such a net is named and left to the check after
# the stage (make check-clock-slews), which fails on any pin over 60 ps.
foreach net_name [dict keys $over] {
  set net [$block findNet $net_name]
  if {[clock_net_driver $net] ne "NULL" || ![llength [$net getBTerms]]} continue
  set slews [lmap row [dict get $over $net_name] { format "%s %.1f" [[[lindex $row 0] getInst] getName]/[[[lindex $row 0] getMTerm] getName] [lindex $row 1] }]
  puts "clock_eco: $net_name is driven by a port, not split (over: [join $slews {, }] ps)"
  dict unset over $net_name
}

# Nothing to split: the post-route database goes on unchanged
if {![dict size $over]} {
  write_db $build_dir/9_clock_eco.odb
  puts "clock_eco: no clock net to split, 9_post.odb written unchanged as 9_clock_eco.odb"
  exit
}

# ----------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------

proc manhattan {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }

set copies {}
set dirty_nets {}
global_route -start_incremental
dict for {net_name rows} $over {
  set net [$block findNet $net_name]
  set driver [clock_net_driver $net]
  if {$driver eq "NULL"} { error "clock_eco: $net_name has no driver" }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} { error "clock_eco: $net_name is driven by [$master getName], not a buffer" }
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
  }
  if {$input eq ""} { error "clock_eco: [$inst getName] has no connected input" }
  set driver_xy [iterm_xy $driver]
  set sx 0; set sy 0
  foreach row $rows {
    lassign [iterm_xy [lindex $row 0]] x y
    incr sx $x; incr sy $y
  }
  set centre [list [expr {$sx / [llength $rows]}] [expr {$sy / [llength $rows]}]]
  set far {}
  foreach iterm [clock_net_loads $net] {
    set xy [iterm_xy $iterm]
    if {[manhattan $xy $centre] < [manhattan $xy $driver_xy]} { lappend far $iterm }
  }
  if {![llength $far] || [llength $far] == [llength [clock_net_loads $net]]} {
    error "clock_eco: $net_name: no load group to split ([llength $far] of [llength [clock_net_loads $net]])"
  }
  set fx 0; set fy 0
  foreach iterm $far {
    lassign [iterm_xy $iterm] x y
    incr fx $x; incr fy $y
  }
  set name "[$inst getName]_eco"
  set copy [odb::dbInst_create $block $master $name]
  if {$copy eq "NULL"} { error "clock_eco: instance $name exists" }
  set copy_net [odb::dbNet_create $block "${net_name}_eco"]
  if {$copy_net eq "NULL"} { error "clock_eco: net ${net_name}_eco exists" }
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $copy_net setNonDefaultRule [$net getNonDefaultRule] }
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign $driver_xy dx dy
  $copy setLocation [expr {round($dx + $reach * ($fx / [llength $far] - $dx))}] [expr {round($dy + $reach * ($fy / [llength $far] - $dy))}]
  $copy setPlacementStatus PLACED
  lappend copies $copy
  lappend dirty_nets $net [$input getNet] $copy_net
  set slews [lmap row $rows { format "%s %.1f" [[[lindex $row 0] getInst] getName]/[[[lindex $row 0] getMTerm] getName] [lindex $row 1] }]
  puts "clock_eco: $net_name ([$master getName]): [llength $far] of [expr {[llength $far] + [llength [clock_net_loads $net]]}] loads to $name (over: [join $slews {, }] ps)"
}

# Only the copies move: every other instance is locked around the placer
set status [dict create]
foreach inst [$block getInsts] {
  if {$inst in $copies} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name original} $status { [$block findInst $name] setPlacementStatus $original }
foreach copy $copies {
  lassign [$copy getLocation] x y
  puts [format "clock_eco: %s placed at %.3f %.3f um" [$copy getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
check_placement -verbose
global_connect

foreach net [lsort -unique $dirty_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -resistance_aware -congestion_report_file $build_dir/9_clock_eco_congestion.rpt

if {[info exists ::env(CLOCK_ECO_NO_ROUTE)]} {
  puts "clock_eco: CLOCK_ECO_NO_ROUTE set, the detailed router was not run"
  write_db $build_dir/9_clock_eco_placed.odb
  exit
}

# ----------------------------------------------------------------------
# Detailed route on the routed database
# ----------------------------------------------------------------------

route_with_retry $build_dir/9_clock_eco.log 6 {} \
  -droute_end_iter 20 \
  -output_drc $build_dir/9_clock_eco_drc.rpt \
  -verbose 1
check_antennas -report_file $build_dir/9_clock_eco_antenna.rpt
write_db $build_dir/9_clock_eco.odb
