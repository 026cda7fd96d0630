# ----------------------------------------------------------------------
# load.tcl : views and checkpoints shared by every stage
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

proc liberty_files {corner} {
  global corner_files lib_dir vt_list macro_masters
  set files {}
  foreach vt $vt_list {
    foreach name [dict get $corner_files $corner] {
      lappend files $lib_dir/[string map [list %VT [string map {L LVT R RVT SL SLVT} $vt]] $name]
    }
  }
  foreach macro $macro_masters { lappend files $lib_dir/$macro.lib }
  return $files
}

# Liberty for the named corners; with two, both are timed in one session.
proc read_corners {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
    }
  } else {
    foreach file [liberty_files $corners] { read_liberty $file }
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

# A checkpoint with its libraries, parasitics settings and dont-use list
proc open_checkpoint {name corners} {
  global build_dir dont_use platform_dir layer_rc_m8 layer_rc_m9 signal_layers clock_layers clock_wire
  read_corners $corners
  read_db $build_dir/$name
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $layer_rc_m8
  set_layer_rc -layer M9 -resistance $layer_rc_m9
  set_wire_rc -clock -layer $clock_wire
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $dont_use
}

proc is_flop {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Flop name to clock port, traced through buffers, inverters and clock
# gates, which is all that stands on a clock before the tree is built
proc clock_domains {block} {
  set domain [dict create]
  foreach clock {core_clk fabric_clk} {
    set queue [list [[$block findBTerm $clock] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $inst] && $pin eq "CLK"} {
          dict set domain [$inst getName] $clock
        } elseif {([string match ICG* $name] && $pin eq "CLK") || [regexp {^(BUF|INV|CKINV)} $name]} {
          lappend queue {*}[output_nets $inst]
        }
      }
    }
  }
  return $domain
}

# The pin side rule of a port, first match in the settings' order
proc pin_rule {port} {
  global pin_sides
  foreach rule $pin_sides {
    set pattern [lindex $rule 0]
    if {[string first * $pattern] < 0 ? $port eq $pattern : [string match [string map {[ \\[ ] \\]} $pattern] $port]} {
      return $rule
    }
  }
  error "no pin side for $port"
}

# Pins over the transition limits at one corner, to a report file, each
# counted by the limit that OpenSTA gives it. OpenSTA gives the inputs of
# clock-tree buffers the data limit (150 ps), not the SDC's 60 ps on clock
# paths, so the clock count holds sinks alone: scripts/clock_pin_slews.tcl
# reads every clock pin against 60 ps.
proc report_slew_at {corner file} {
  global build_dir
  report_check_types -max_slew -corner $corner -violators > $build_dir/$file
  set over_clock 0
  set over_data 0
  set fp [open $build_dir/$file]
  while {[gets $fp line] >= 0} {
    if {[string first VIOLATED $line] < 0} continue
    set limit [lindex $line 1]
    if {![string is double -strict $limit]} { error "slew: unread line in $file: $line" }
    if {$limit < 100} { incr over_clock } else { incr over_data }
  }
  close $fp
  puts "slew: $corner: $over_clock clock sinks over 60 ps, $over_data other pins (tree-buffer inputs among them) over 150 ps, list in $file"
  report_check_types -max_slew -corner $corner -digits 1
}
