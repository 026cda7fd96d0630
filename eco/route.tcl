# ----------------------------------------------------------------------
# route.tcl : route the nets that the ECO touched
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl

# The first round routes eco_6_legal.odb to eco_7_route.odb, the second
# its own legalized database to 9_post.odb (ROUTE_INPUT, ROUTE_OUTPUT,
# ROUTE_TAG for the reports and log, ROUTE_TOUCHED for the lists).
set input   [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "eco_6_legal"}]
set output  [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "eco_7_route"}]
set tag     [expr {[info exists ::env(ROUTE_TAG)] ? $::env(ROUTE_TAG) : "eco_7"}]
set lists   [expr {[info exists ::env(ROUTE_TOUCHED)] ? $::env(ROUTE_TOUCHED) : "slew hold_func hold_shift legal"}]

open_eco_checkpoint $eco_dir/$input.odb ss
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------

set touched_insts [dict create]
foreach list $lists {
  set file $eco_dir/touched_$list.txt
  if {![file exists $file]} { error "route: $file is missing" }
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
  check_antennas -report_file $eco_dir/${tag}_antenna.rpt
  write_db $eco_dir/$output.odb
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
global_route -end_incremental -congestion_report_file $eco_dir/${tag}_congestion.rpt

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

# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on pins of flops that the ECO did not touch, at the start
# of its third iteration. Run 12 stopped so on
# u_line_slots.gen_slot[3].fwd_vpn[14]_reg/SI; run 13 on four SI and SE
# pins of line-slot flops, that one among them, all within 40 um of each
# other (three within 4 um), and each retry that cleared only the named
# pin's net stopped on a neighbour. So after a stop the retry destroys the
# wires of the named pins' nets and of the nets on the scan-in pin of
# every flop within ECO_ROUTE_CLEAR_UM (default 4 um) of a named pin;
# scan-in nets are two-pin nets between neighbouring flops. Scan-enable
# leaf nets are cleared only where named: run 12's first try cleared every
# net on an SE pin (2,032 nets) and its first iteration stood at 17,350
# markers at 80%, 47 GB in use, when it was stopped. Each attempt starts
# from pin access again (run 13: about 70 minutes to the stop).
source flow/route_retry.tcl
set clear_um [expr {[info exists ::env(ECO_ROUTE_CLEAR_UM)] ? $::env(ECO_ROUTE_CLEAR_UM) : 4}]
set route_attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]

proc pin_iterm {block pin} {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set term [string range $pin [expr {$slash + 1}] end]
  # The database keeps the escapes of the names as the log prints them
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { error "route: DRT-1231 names $pin, and no instance $inst_name exists" }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route: DRT-1231 names $pin, which has no net" }
  return $iterm
}

# Nets to clear for the pins named by DRT-1231: each named pin's net, and
# the net on the SI pin of each flop whose outline lies within the radius
# of the named pin's instance
proc access_clear_nets {block pins radius_dbu} {
  set nets [dict create]
  set boxes {}
  foreach pin $pins {
    set iterm [pin_iterm $block $pin]
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    lappend boxes [list [expr {[$box xMin] - $radius_dbu}] [expr {[$box yMin] - $radius_dbu}] \
                        [expr {[$box xMax] + $radius_dbu}] [expr {[$box yMax] + $radius_dbu}]]
  }
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        dict set nets [[$si getNet] getName] [$si getNet]
        break
      }
    }
  }
  return $nets
}

# The pins that stopped runs 12 and 13 on run 12's layout can be handled
# before the first attempt as after a stop (ROUTE_PRECLEAR=1). Run 14
# (commit c1f744b) routed so, by default then. On run 15's layout the
# list names flops elsewhere, and run 16's first route stopped on another
# pin after clearing 228 nets around them, so the build leaves it off.
set seen_1231 {
  u_line_slots.gen_slot\[3\].fwd_vpn\[14\]_reg/SI
  u_line_slots.gen_slot\[6\].desc_known_reg/SI
  u_line_slots.gen_slot\[7\].wait_entry\[3\]_reg/SI
  u_line_slots.gen_slot\[25\].fwd_vpn\[6\]_reg/SE
}
set handled [dict create]
set cleared 0
set seen_pins {}
if {[info exists ::env(ROUTE_PRECLEAR)] && $::env(ROUTE_PRECLEAR)} {
  # A list element loses its backslashes; the log prints them
  foreach pin $seen_1231 { lappend seen_pins $pin; dict set handled [string map {[ \\[ ] \\]} $pin] 1 }
  dict for {name net} [access_clear_nets $block $seen_pins [expr {round($clear_um * 1000)}]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route: before the first attempt: wires of $cleared nets destroyed around the [llength $seen_pins] pins of DRT-1231 in runs 12 and 13"
}

for {set attempt 1} {1} {incr attempt} {
  set started [clock seconds]
  set failed [catch {
    detailed_route -output_drc $eco_dir/${tag}_route_drc.rpt -droute_end_iter 12 -verbose 1
  } message]
  set minutes [expr {([clock seconds] - $started) / 60}]
  if {!$failed} {
    puts "route: attempt $attempt finished after $minutes min"
    break
  }
  puts "route: attempt $attempt stopped after $minutes min: [lindex [split $message \n] 0]"
  if {![string match *DRT-1231* $message]} { error $message }
  if {$attempt >= $route_attempts} { error "route: $route_attempts attempts stopped on DRT-1231" }
  set log $eco_dir/${tag}_route.log
  if {![file exists $log]} { error "route: log $log is missing, so the pin of DRT-1231 is unknown" }
  set pins {}
  foreach pin [access_errors $log] {
    if {![dict exists $handled $pin]} { lappend pins $pin; dict set handled $pin 1 }
  }
  if {![llength $pins]} { error "route: DRT-1231 named no pin that an earlier retry had not handled" }
  set cleared 0
  dict for {name net} [access_clear_nets $block $pins [expr {round($clear_um * 1000)}]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route: attempt $attempt: DRT-1231 on [join $pins {, }]; wires of $cleared nets destroyed (named pins' nets and scan-in nets within $clear_um um)"
  if {!$cleared} { error "route: DRT-1231 names no pin with a routed net or neighbour that was not already cleared" }
}

# A net left without a wire by the router fails the step.
set open_nets {}
foreach net [routable_nets $block] {
  if {[$net getWire] eq "NULL"} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} {
  write_db $eco_dir/${tag}_route_open.odb
  error "route: [llength $open_nets] nets without wires after detailed routing: [lrange $open_nets 0 9]"
}
puts "route: every routable net has a wire"

check_antennas -report_file $eco_dir/${tag}_antenna.rpt
write_db $eco_dir/$output.odb
