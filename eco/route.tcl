# ----------------------------------------------------------------------
# route.tcl : route the nets that the ECO touched
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl

open_eco_checkpoint $eco_dir/eco_6_legal.odb ss
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------

set touched_insts [dict create]
foreach file [glob -nocomplain $eco_dir/touched_*.txt] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 4 && [lindex $line 1] ne "swapped"} { dict set touched_insts [lindex $line 2] 1 }
  }
  close $channel
}

set touched_nets [dict create]
dict for {name unused} $touched_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched_nets [$net getName] $net
  }
}

# Nets that lost their wires in an earlier step have none now
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { dict set touched_nets [$net getName] $net }
}
puts "route: [dict size $touched_insts] touched instances, [dict size $touched_nets] nets to route"

# Threshold swaps keep every wire, so with no cell added or moved there is
# nothing to route, and the router is not run.
if {![dict size $touched_nets]} {
  puts "route: no net to route; the router was not run"
  check_antennas -report_file $eco_dir/eco_7_antenna.rpt
  write_db $eco_dir/9_post.odb
  exit
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The incremental router follows only edits made inside its session, and
# the edits were made in earlier ones. It reroutes a dirty net only when
# one of its pins lands in another routing cell than the one it read at
# the session's start; a net it does not reroute keeps its old guides,
# and a net made by an earlier step has none, so the detailed router
# leaves it without a wire. Run 12's first form of this step (each
# touched instance moved by 1 dbu and back inside the incremental
# session) left all 269 nets made by the slew step without guides and,
# after the detailed router, without wires. So each touched instance is
# moved 10 um aside before the session starts, which the router reads as
# its place, and back inside the session: every net on a touched
# instance then has a pin in another routing cell and is routed anew.
# ECO_ROUTE_SHIFT=0 leaves the instances in place, the bad case of the
# guide check below (make check-eco-route-bad).
set die   [$block getDieArea]
set shift [expr {[info exists ::env(ECO_ROUTE_SHIFT)] ? $::env(ECO_ROUTE_SHIFT) : 10000}]
set moved {}
dict for {name unused} $touched_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set dx [expr {$x + 2 * $shift < [$die xMax] ? $shift : -$shift}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] $y
  lappend moved [list $inst $x $y $status]
}
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjust
global_route -start_incremental
foreach item $moved {
  lassign $item inst x y status
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
# The router destroys the old wires of the nets it routes anew and frees
# their tracks in its capacity map, so no wire is destroyed here.
global_route -end_incremental -congestion_report_file $eco_dir/eco_7_congestion.rpt

# Every signal net with two pins or more has guides now, or the detailed
# router would leave it open.
proc routable_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}
set unguided {}
foreach net [routable_nets $block] {
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
}
if {[llength $unguided]} {
  error "route: [llength $unguided] nets without guides after global routing: [lrange $unguided 0 9]"
}
puts "route: every routable net has guides"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231 on a pin whose
# own net's old wires block its access (run 06, scan-enable pins). The
# retry destroys the wires of the named pins' nets and runs again. No net
# loses its wires beforehand: run 12's first try cleared every net on an
# SE pin first (2,032 nets beside the 2,193 touched ones), and the
# router's first iteration stood at 17,350 markers at 80% with 47 GB in
# use at 4 threads when it was stopped.
source flow/route_retry.tcl
route_with_retry $eco_dir/eco_7_route.log 6 {} \
  -output_drc $eco_dir/eco_7_route_drc.rpt \
  -droute_end_iter 12 \
  -verbose 1

# A net left without a wire by the router fails the step.
set open_nets {}
foreach net [routable_nets $block] {
  if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} {
  write_db $eco_dir/eco_7_route_open.odb
  error "route: [llength $open_nets] nets without wires after detailed routing: [lrange $open_nets 0 9]"
}
puts "route: every routable net has a wire"

check_antennas -report_file $eco_dir/eco_7_antenna.rpt
write_db $eco_dir/9_post.odb
