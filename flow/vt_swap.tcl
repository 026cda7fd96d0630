# ----------------------------------------------------------------------
# vt_swap.tcl : timing repair by threshold-voltage swaps alone
# ----------------------------------------------------------------------
#
# The kit's L, R and SL cells of one function and drive share their
# footprint and pins (the three LEFs differ in the threshold layers), so
# a swap leaves every wire of a routed database where it is and needs no
# router. Run 07's post-route stage, whose repair added cells and routed
# the changed nets, stopped twice in the detailed router (4.6 and 5.6
# million markers in its first iteration, then a segmentation fault after
# "checkConnectivity break"), so these swaps are the post-route repair.
#
# Faster: R -> L -> SL. Slower: SL -> L -> R.

# With vt_frozen set to 1 (stepping B's ECO), macros, flops and cells that
# drive a clock net are never swapped, so that the clock tree and every
# register keep stepping A's cells.
if {![info exists vt_frozen]} { set vt_frozen 0 }

proc vt_kept {inst} {
  global vt_frozen
  if {!$vt_frozen} { return 0 }
  if {[[$inst getMaster] isBlock] || [is_flop $inst]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} { return $vt }
  return ""
}

proc vt_neighbour {master_name direction} {
  set vt [vt_of $master_name]
  if {$vt eq ""} { return "" }
  set order {R L SL}
  set index [lsearch $order $vt]
  incr index [expr {$direction eq "faster" ? 1 : -1}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name [regsub {_(SL|L|R)$} $master_name _[lindex $order $index]]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { return "" }
  return $master
}

# Slacks and margins are in the libraries' time unit, ps.

# Worst slack over an instance's signal pins, or a large value
proc inst_slack {inst kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Instances on a path, launching flop first, clock network left out
proc path_insts {path_end} {
  set block [ord::get_db_block]
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    # The database and the timer escape names differently, so the
    # instance is found through the timer
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} { error "vt: no database instance for [get_full_name $pin]" }
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  return $insts
}

proc swap_inst {inst master label} {
  global vt_swaps
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  lappend vt_swaps [list $label [$inst getName] $old [$master getName]]
}

# Setup: every cell on a failing path goes one threshold faster, where the
# hold slack through it keeps hold_guard. Passes until none fails or
# none can be swapped.
proc vt_repair_setup {corner margin hold_guard passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} { return }
    # The paths are read before any swap, which invalidates them
    set paths [lmap path_end $ends { path_insts $path_end }]
    set swapped 0
    foreach insts $paths {
      foreach inst $insts {
        if {[vt_kept $inst]} continue
        set master [vt_neighbour [[$inst getMaster] getName] faster]
        if {$master eq ""} continue
        if {[inst_slack $inst hold] < $hold_guard} continue
        swap_inst $inst $master setup
        incr swapped
      }
    }
    puts "vt: setup pass $pass: [llength $ends] endpoints under $margin ps, $swapped swaps"
    if {!$swapped} { return }
  }
}

# Hold: on a failing path, the cell with the most setup slack goes one
# threshold slower, where that slack is above setup_guard.
proc vt_repair_hold {corner margin setup_guard passes} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $ends]} { return }
    set paths [lmap path_end $ends { path_insts $path_end }]
    set swapped 0
    foreach insts $paths {
      set best ""
      set best_slack $setup_guard
      foreach inst $insts {
        if {[vt_kept $inst]} continue
        set master [vt_neighbour [[$inst getMaster] getName] slower]
        if {$master eq ""} continue
        set slack [inst_slack $inst setup]
        if {$slack > $best_slack} {
          set best [list $inst $master]
          set best_slack $slack
        }
      }
      if {$best ne ""} {
        swap_inst {*}$best hold
        incr swapped
      }
    }
    puts "vt: hold pass $pass: [llength $ends] endpoints under $margin ps, $swapped swaps"
    if {!$swapped} { return }
  }
}

# Data pins over their transition limit, with the mode's case analysis
# released: each one's driver goes to the fastest threshold.
proc vt_repair_slew {corner ports report} {
  global build_dir
  set block [ord::get_db_block]
  dict for {port value} $ports { unset_case_analysis [get_ports $port] }
  report_check_types -max_slew -corner $corner -violators > $build_dir/$report
  set drivers [dict create]
  set channel [open $build_dir/$report]
  while {[gets $channel line] >= 0} {
    if {[string first VIOLATED $line] < 0} continue
    set pin [lindex $line 0]
    set limit [lindex $line 1]
    if {![string is double -strict $limit]} { close $channel; error "vt: unread line in $report: $line" }
    if {$limit < 100} continue
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {![llength $net]} { close $channel; error "vt: $pin has no net" }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst eq "NULL"} { close $channel; error "vt: no database instance for [get_full_name $driver]" }
      dict set drivers [$inst getName] $inst
    }
  }
  close $channel
  dict for {name inst} $drivers {
    if {[vt_kept $inst]} continue
    while {[set master [vt_neighbour [[$inst getMaster] getName] faster]] ne ""} {
      swap_inst $inst $master slew
    }
  }
  report_check_types -max_slew -corner $corner -violators > $build_dir/$report
  set left 0
  set channel [open $build_dir/$report]
  while {[gets $channel line] >= 0} {
    if {[string first VIOLATED $line] >= 0 && [lindex $line 1] >= 100} { incr left }
  }
  close $channel
  dict for {port value} $ports { set_case_analysis $value [get_ports $port] }
  puts "vt: slew: [dict size $drivers] drivers of data pins over their limit at $corner swapped to the fastest threshold; $left data pins over after, list in $report"
}

# Clock tree: every buffer, inverter and gate copy that drives a clock net
# goes to the fastest threshold. The tree's delay is mostly its cells',
# so the swap shortens every branch in about the same ratio and the skew
# with it. On run 09's final database it took core_clk's insertion at SS
# from 406.4 ps to 349.3 ps and its skew from 125.6 ps to 108.7 ps
# (3,339 cells, SLVT share 0.89% to 3.55%), with the wires as routed.
proc vt_clock_tree {} {
  set block [ord::get_db_block]
  set swapped [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $swapped [$inst getName]]} continue
      if {[[$inst getMaster] isBlock] || [is_flop $inst]} continue
      set moved 0
      while {[set master [vt_neighbour [[$inst getMaster] getName] faster]] ne ""} {
        swap_inst $inst $master clock
        set moved 1
      }
      if {$moved} { dict set swapped [$inst getName] 1 }
    }
  }
  puts "vt: clock: [dict size $swapped] clock-tree cells swapped to the fastest threshold"
}

# Data pins still over the limit less a margin after the driver swaps, at
# one corner with the mode's case analysis released. On a long net the far
# loads' transition is mostly the wire's, which a faster driver barely
# shortens; the loads' own input pins are the part that a swap can reach.
# The kit's slower thresholds have the smaller input pins (BUFx6f at FF:
# SL 1.446 fF, L 1.389, R 1.333), so each load on such a net goes one
# threshold slower where the setup slack through it keeps setup_guard.
# The data limit is lowered to the target for the search and set back
# after it.
proc vt_repair_slew_loads {corner ports limit margin setup_guard passes report} {
  global build_dir
  set target [expr {$limit - $margin}]
  dict for {port value} $ports { unset_case_analysis [get_ports $port] }
  set_max_transition $target [current_design]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    report_check_types -max_slew -corner $corner -violators > $build_dir/$report
    set nets [dict create]
    set channel [open $build_dir/$report]
    while {[gets $channel line] >= 0} {
      if {[string first VIOLATED $line] < 0} continue
      set pin [lindex $line 0]
      set pin_limit [lindex $line 1]
      if {![string is double -strict $pin_limit]} { close $channel; error "vt: unread line in $report: $line" }
      if {$pin_limit < 100} continue
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {![llength $net]} { close $channel; error "vt: $pin has no net" }
      dict set nets [get_full_name $net] $net
    }
    close $channel
    if {![dict size $nets]} break
    set swapped 0
    dict for {name net} $nets {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        if {$inst eq "NULL"} { error "vt: no database instance for [get_full_name $load]" }
        if {[[$inst getMaster] isBlock] || [vt_kept $inst]} continue
        set master [vt_neighbour [[$inst getMaster] getName] slower]
        if {$master eq ""} continue
        if {[inst_slack $inst setup] < $setup_guard} continue
        swap_inst $inst $master slew
        incr swapped
      }
    }
    incr total $swapped
    puts "vt: slew loads pass $pass at $corner: [dict size $nets] nets with data pins over $target ps, $swapped loads swapped"
    if {!$swapped} break
  }
  report_check_types -max_slew -corner $corner -violators > $build_dir/$report
  set left 0
  set channel [open $build_dir/$report]
  while {[gets $channel line] >= 0} {
    if {[string first VIOLATED $line] >= 0 && [lindex $line 1] >= 100} { incr left }
  }
  close $channel
  set_max_transition $limit [current_design]
  dict for {port value} $ports { set_case_analysis $value [get_ports $port] }
  puts "vt: slew loads at $corner: $total loads swapped one threshold slower; $left data pins over $target ps after, list in $report"
}
