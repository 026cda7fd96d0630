# ----------------------------------------------------------------------
# clock_eco.tcl : clock leaves over the TT limit, split on the routed database
# ----------------------------------------------------------------------
#
# Run 11 routed with 5 clock pins over 60 ps at TT (worst 63.3 ps), all
# on two leaves of gate copies whose far loads lie 22 to 26 um from the
# leaf buffer, against the 13 um that specification section 9.3 derives
# for such a leaf on M2 and M3. This stage reads the post-route database
# with the routed extraction at TT alone, and for each clock net with a
# sink over the target it gives the far loads (those nearer the slow
# pins' centre than the driver) a copy of the leaf buffer at their centre,
# fed from the leaf buffer's own input net. Every other instance is
# locked while the copies are legalized. The leaf and parent nets lose
# their wires, and the global and detailed routers route them again on
# the routed database.
#
#   CLOCK_ECO_TARGET_PS  sink transition that calls for a split (58); sinks
#                        are the clock pins of flops, gate copies and
#                        macros, not the inputs of tree buffers
#
# Writes 9_clock_eco.odb (the post-route database unchanged when no sink
# is over the target); prints 'clock_eco: ...' lines. It fails when a
# net to split has no buffer driver, when a copy cannot be placed, or
# when the router stops.

source flow/load.tcl
source flow/split_clock_nets.tcl
source flow/route_retry.tcl

set target_ps [expr {[info exists ::env(CLOCK_ECO_TARGET_PS)] ? $::env(CLOCK_ECO_TARGET_PS) : 58}]

open_checkpoint 9_post.odb tt
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/9_post_before.spef
set block [ord::get_db_block]

# The time unit of the loaded libraries, for slew_max
set unit_ps [expr {[sta::unit_scale time] < 1e-10 ? 1.0 : 1000.0}]

# ----------------------------------------------------------------------
# Sinks over the target
# ----------------------------------------------------------------------

set over [dict create]
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [clock_net_loads $net] {
    # Sinks only: the inputs of tree buffers and dummy loads carry the
    # branch edges, which the tree builder balances
    if {[string match {*BUF*} [[[$iterm getInst] getMaster] getName]] || [string match {*INV*} [[[$iterm getInst] getMaster] getName]]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew]} { error "clock_eco: no transition at $name" }
    set slew [expr {$slew * $unit_ps}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target_ps} { dict lappend over [$net getName] [list $iterm $slew] }
  }
}
puts [format "clock_eco: %d clock nets with sinks over %.1f ps at tt, worst %.1f ps" [dict size $over] $target_ps $worst]

# Nothing to split: the post-route database goes on unchanged
if {![dict size $over]} {
  write_db $build_dir/9_clock_eco.odb
  puts "clock_eco: no sink over the target, 9_post.odb written unchanged as 9_clock_eco.odb"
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
  $copy setLocation [expr {$fx / [llength $far]}] [expr {$fy / [llength $far]}]
  $copy setPlacementStatus PLACED
  lappend copies $copy
  lappend dirty_nets $net [$input getNet] $copy_net
  set slews [lmap row $rows { format %.1f [lindex $row 1] }]
  puts "clock_eco: $net_name: [llength $far] of [expr {[llength $far] + [llength [clock_net_loads $net]]}] loads to $name (sinks over: [join $slews {, }] ps)"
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
global_route -end_incremental -congestion_report_file $build_dir/9_clock_eco_congestion.rpt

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
