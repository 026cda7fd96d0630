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
# the edits were made in earlier ones. Each touched instance is moved off
# its place and back, which marks its nets for routing.
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjust
global_route -start_incremental
dict for {name unused} $touched_insts {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 1}] $y
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco_7_congestion.rpt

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

check_antennas -report_file $eco_dir/eco_7_antenna.rpt
write_db $eco_dir/9_post.odb
