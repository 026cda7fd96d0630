# ----------------------------------------------------------------------
# report.tcl : limits, checks and touched instances of the ECO
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Checks per corner
# ----------------------------------------------------------------------

# Violators of one check as {pin limit value slack}, from the report.
# The command is built as a list, because the report runs in a scope of
# its own and pin names hold brackets.
proc check_violators {check corner {net ""}} {
  set command [list report_check_types $check -violators -scenes $corner -digits 2 -no_line_splits]
  if {$net ne ""} { lappend command -net $net }
  with_output_to_variable report $command
  set rows {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      lappend rows [list $pin $limit $value $slack]
    }
  }
  return $rows
}

# A pin of the clock network, gated clocks included, which the ECO
# leaves alone
proc on_clock_net {name} {
  set pin [sta::find_pin $name]
  expr {$pin ne "NULL" && [sta::is_clock $pin]}
}

# An instance pin by the timer's name. The database escapes the
# brackets in its names, so the instance is found through the timer.
proc find_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin instance] eq "NULL"} { return NULL }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} { return NULL }
  $inst findITerm [string range $name [expr {[string last / $name] + 1}] end]
}

# Transition over the limit, data nets and clock nets apart
proc slew_summary {corner} {
  set data 0
  set clock 0
  set worst_data 0.0
  set worst_clock 0.0
  foreach row [check_violators -max_slew $corner] {
    lassign $row pin limit value slack
    if {$slack >= 0} continue
    if {[on_clock_net $pin]} {
      incr clock
      set worst_clock [expr {max($worst_clock, $value)}]
    } else {
      incr data
      set worst_data [expr {max($worst_data, $value)}]
    }
  }
  return [list $data $worst_data $clock $worst_clock]
}

# Endpoints below zero, worst slack and total, in ps
proc slack_summary {corner delay} {
  set count 0
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack >= 0} continue
    incr count
    set total [expr {$total + $slack}]
  }
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
  return [list $count $worst $total]
}

# One row of the limits table for a mode and corner
proc report_limits {stage mode corner} {
  lassign [slew_summary $corner] data worst_data clock worst_clock
  lassign [slack_summary $corner min] hold_count hold_worst hold_total
  lassign [slack_summary $corner max] setup_count setup_worst setup_total
  return [format "%s: %-5s %-2s data slew over %5d worst %6.1f ps, clock slew over %5d worst %6.1f ps, hold failing %5d worst %7.1f ps total %9.1f ps, setup failing %5d worst %7.1f ps" \
    $stage $mode $corner $data $worst_data $clock $worst_clock $hold_count $hold_worst $hold_total $setup_count $setup_worst]
}

# ----------------------------------------------------------------------
# Touched instances
# ----------------------------------------------------------------------

# Master and location of every instance, to compare after a step
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Lists each instance that the step added, resized or moved
proc record_touched {before step} {
  global eco_dir
  set added 0
  set resized 0
  set moved 0
  set channel [open $eco_dir/touched_$step.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      puts $channel "$step added $name $master"
      incr added
      continue
    }
    lassign [dict get $before $name] old_master x y
    if {$old_master ne $master} {
      # A swap between the kit's L, R and SL cells keeps footprint and pins
      if {[regsub {_(SL|L|R)$} $old_master {} ] eq [regsub {_(SL|L|R)$} $master {}]} {
        puts $channel "$step swapped $name $master"
      } else {
        puts $channel "$step resized $name $master"
      }
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      puts $channel "$step moved $name $master"
      incr moved
    }
  }
  close $channel
  puts "$step: $added added, $resized resized, $moved moved"
}

# ----------------------------------------------------------------------
# Parasitics of reconnected nets
# ----------------------------------------------------------------------

# The timer drops the extracted parasitics of a net as soon as one of its
# pins is disconnected or connected: run 12's slew step, which read the
# buffered nets so, saw pin loads alone, left BUFx4f buffers on nets of
# up to 39 loads, and the routed result had 208 pins over 110 ps at SS
# (all on nets of 13 such buffers and one moved driver). So a step that
# reconnects a net reads its extracted wire capacitance first and sets
# it back as the net's wire load afterwards. A lumped wire load leaves
# out the resistance that slows the far loads, which the steps' targets
# keep a margin for.

# The extracted wire capacitance of a net, in the libraries' unit (fF)
proc net_wire_cap {net_name} {
  with_output_to_variable report [list report_net -digits 4 $net_name]
  set number {[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
  if {![regexp "Wire capacitance: ($number)(?:-($number))?" $report -> low high]} {
    error "eco: no wire capacitance for net $net_name in: [string range $report 0 200]"
  }
  return [expr {$high ne "" ? max($low, $high) : $low}]
}

# Wire capacitance of a net from one pin to a cell placed beside it; the
# cell is about a placement row away once legalized
set eco_stub_cap 0.5

# Inserts a cell with one input and one output on a net: with drive set
# the cell takes over every load of the net from its driver pin, else it
# is put in front of the one load pin. Returns the new instance.
proc insert_cell {master name net_name driver_iterm load_iterm place_inst} {
  global eco_stub_cap
  set block [ord::get_db_block]
  set net [sta::sta_to_db_net [get_nets $net_name]]
  if {$net eq "NULL"} { error "eco: no database net $net_name" }
  set wire [net_wire_cap $net_name]
  set cell [odb::dbInst_create $block $master $name]
  if {$cell eq "NULL"} { error "eco: instance $name could not be made" }
  set new_net [odb::dbNet_create $block ${name}_net]
  if {$new_net eq "NULL"} { error "eco: net ${name}_net could not be made" }
  set moved [expr {$driver_iterm ne "NULL" ? $driver_iterm : $load_iterm}]
  $moved disconnect
  $moved connect $new_net
  foreach iterm [$cell getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set input [expr {[$mterm getIoType] eq "INPUT"}]
    # Driver side: old driver -> new net -> cell -> old net -> loads.
    # Load side: old net -> cell -> new net -> the load pin.
    if {$driver_iterm ne "NULL"} {
      $iterm connect [expr {$input ? $new_net : $net}]
    } else {
      $iterm connect [expr {$input ? $net : $new_net}]
    }
  }
  lassign [$place_inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set_load $wire [get_nets $net_name]
  set_load $eco_stub_cap [get_nets ${name}_net]
  return $cell
}
