# ----------------------------------------------------------------------
# split_clock_nets.tcl : clone the drivers of clock nets that span too far
# ----------------------------------------------------------------------
#
# The tree builder's last branch level drives the leaf buffers of a whole
# branch region from one BUFx16f, which can stand at the region's corner.
# In run 06 such nets (8 to 19 leaf buffers over up to 34 x 39 um) gave the
# far leaf buffers' inputs up to 185 ps at TT on global-route estimates,
# and 94 clock pins were over the 60 ps clock limit (specification,
# section 9.3): the wire's resistance, not the driver's load, sets that
# edge. Each such net is cut into groups of loads no wider than the leaf
# diameter, and each group beyond the first gets a copy of the driver on
# the same input net, part of the way to the group's centre. A copy stands
# at the same tree level as its original, so the branch's insertion delay
# does not grow by a buffer. On run 06's shift-stage database this left 37
# pins over 60 ps at TT on global-route estimates, worst 118 ps
# (runs/run06_closure.rst).
#
# split_clock_nets limit_ps max_diameter_um passes
#   limit_ps         a net is split when one of its loads is slower, at
#                    the slowest of the loaded corners (slew_max)
#   max_diameter_um  half-perimeter of a group's bounding box, at most
#   passes           rounds; a group still too slow is cut again
#   reach            where a copy stands, as a fraction of the way from
#                    the original driver to its group's centre: 1 shortens
#                    the copy's own net most, 0 keeps its input net as it was
#   trunk_reach      the same for a net that drives trunk buffers, which is
#                    cut in two at most; below 0 (the default) such nets
#                    are left as they are. With 0 (copies beside the
#                    original) the trial of run 06 made the next pass find
#                    121 slow nets instead of 1, so it is not used.
#   trunk_pattern    names of the trunk's buffers

proc clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc iterm_xy {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

proc group_diameter {points} {
  set xs {}; set ys {}
  foreach p $points { lappend xs [lindex $p 0]; lappend ys [lindex $p 1] }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Lloyd's k-means on the loads' locations, seeded by farthest points so
# that the result does not depend on any random draw.
proc cluster_points {points k} {
  set n [llength $points]
  set centres [list [lindex $points 0]]
  while {[llength $centres] < $k} {
    set best -1; set far 0
    for {set i 0} {$i < $n} {incr i} {
      lassign [lindex $points $i] x y
      set near 1e18
      foreach c $centres {
        set d [expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}]
        if {$d < $near} { set near $d }
      }
      if {$near > $far} { set far $near; set best $i }
    }
    lappend centres [lindex $points $best]
  }
  set assign {}
  for {set round 0} {$round < 50} {incr round} {
    set next {}
    foreach p $points {
      lassign $p x y
      set best 0; set near 1e18
      for {set c 0} {$c < $k} {incr c} {
        set d [expr {abs($x - [lindex $centres $c 0]) + abs($y - [lindex $centres $c 1])}]
        if {$d < $near} { set near $d; set best $c }
      }
      lappend next $best
    }
    if {$next eq $assign} break
    set assign $next
    set centres {}
    for {set c 0} {$c < $k} {incr c} {
      set sx 0; set sy 0; set m 0
      foreach p $points a $assign {
        if {$a == $c} { incr sx [lindex $p 0]; incr sy [lindex $p 1]; incr m }
      }
      lappend centres [expr {$m ? [list [expr {$sx / $m}] [expr {$sy / $m}]] : [list 0 0]}]
    }
  }
  return $assign
}

proc split_clock_nets {limit_ps max_diameter_um passes {reach 0.5} {trunk_reach -1} {trunk_pattern {clkbuf_[0-9]*}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set max_diameter [expr {round($max_diameter_um * $dbu)}]
  set copies 0
  set split_nets 0
  set lone {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set work {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [clock_net_driver $net]
      if {$driver eq "NULL"} continue
      # Only nets that drive buffers are cut: the leaf nets are sized by
      # the tree builder's clustering. The builder's dummy loads
      # (inverters) on these nets go with a group.
      if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set below_trunk 1
      set buffers_only 1
      foreach iterm [clock_net_loads $net] {
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        if {!([string match BUF* $load_master] || [string match CKINV* $load_master])} { set buffers_only 0; break }
        if {[string match $trunk_pattern [$load getName]]} { set below_trunk 0 }
      }
      if {!$buffers_only || (!$below_trunk && $trunk_reach < 0)} continue
      set worst 0
      foreach iterm [clock_net_loads $net] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {$worst > $limit_ps} { lappend work [list $net $driver $worst [expr {$below_trunk ? $reach : $trunk_reach}]] }
    }
    puts "clocksplit: pass $pass, [llength $work] clock nets with a load over $limit_ps ps"
    if {![llength $work]} break
    foreach item $work {
      lassign $item net driver worst net_reach
      set loads [clock_net_loads $net]
      set points {}
      foreach iterm $loads { lappend points [iterm_xy $iterm] }
      if {[llength $loads] < 2} {
        lappend lone [$net getName]
        continue
      }
      set k 2
      while {1} {
        set assign [cluster_points $points $k]
        set wide 0
        for {set c 0} {$c < $k} {incr c} {
          set group {}
          foreach p $points a $assign { if {$a == $c} { lappend group $p } }
          if {[llength $group] && [group_diameter $group] > $max_diameter} { set wide 1 }
        }
        if {!$wide || $k >= [llength $loads] || ($net_reach == $trunk_reach && $k >= 2)} break
        incr k
      }
      set inst [$driver getInst]
      lassign [$inst getLocation] x0 y0
      set master [$inst getMaster]
      set input {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
      }
      if {$input eq ""} { error "clocksplit: [$inst getName] has no connected input" }
      set in_net [$input getNet]
      set in_pin [[$input getMTerm] getName]
      set out_pin [[$driver getMTerm] getName]
      set ndr [$net getNonDefaultRule]
      set names {}
      for {set c 0} {$c < $k} {incr c} {
        set sx 0; set sy 0; set m 0
        foreach p $points a $assign {
          if {$a == $c} { incr sx [lindex $p 0]; incr sy [lindex $p 1]; incr m }
        }
        if {!$m} continue
        set cx [expr {round($x0 + $net_reach * ($sx / $m - $x0))}]
        set cy [expr {round($y0 + $net_reach * ($sy / $m - $y0))}]
        if {$c == 0} {
          $inst setLocation $cx $cy
          continue
        }
        set name "[$inst getName]_split${pass}_$c"
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block "[$net getName]_split${pass}_$c"]
        if {$copy_net eq "NULL"} { error "clocksplit: net [$net getName]_split${pass}_$c exists" }
        $copy_net setSigType CLOCK
        if {$ndr ne "NULL"} { $copy_net setNonDefaultRule $ndr }
        [$copy findITerm $in_pin] connect $in_net
        [$copy findITerm $out_pin] connect $copy_net
        foreach iterm $loads a $assign {
          if {$a == $c} {
            $iterm disconnect
            $iterm connect $copy_net
          }
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr copies
        lappend names $name
      }
      incr split_nets
      puts [format "clocksplit: %-40s %2d loads, %.1f ps, %d groups (%s)" [$net getName] [llength $loads] $worst $k [join $names " "]]
    }
  }
  global_connect
  puts "clocksplit: $split_nets nets split, $copies driver copies added"
  if {[llength $lone]} { puts "clocksplit: not split (one load): [join [lsort -unique $lone] { }]" }
}

# ----------------------------------------------------------------------
# Clock nets whose loads lie behind a macro
# ----------------------------------------------------------------------
#
# Distances above are measured on placement estimates, which do not see
# macros, and the global router routes leaf nets from M2, where a macro
# blocks M1 to M4. In run 10 the three clock nets over the 60 ps limit
# at TT each had loads on both sides of a macro, and their wires went
# round the macro's end (leaf 199: six loads 25 um west of its driver
# across a TLB macro, wire up to y = 148 um and back). A load is behind
# a macro when the macro, grown by a margin, spans the whole box between
# the driver and the load across the line that joins them, so that every
# Manhattan path inside that box crosses it. The loads behind one macro
# on one side form a group, and each group gets a copy of the driver on
# the same input net at the group's centre, as in split_clock_nets.
#
# split_macro_straddles margin_um trunk_pattern
#   margin_um      the macro's box grows by this much on every side
#   trunk_pattern  names of the trunk's buffers; a net that drives one is
#                  left as it is

proc macro_boxes {block margin} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  return $boxes
}

# The macro and side that stand between driver (x0 y0) and load (x y),
# or "" when some Manhattan path in their box passes the macros
proc blocking_macro {boxes x0 y0 x y} {
  set xlo [expr {min($x0, $x)}]; set xhi [expr {max($x0, $x)}]
  set ylo [expr {min($y0, $y)}]; set yhi [expr {max($y0, $y)}]
  foreach box $boxes {
    lassign $box name bx0 by0 bx1 by1
    # Across x: the macro lies between them and spans the box's height
    if {$bx0 > $xlo && $bx1 < $xhi && $by0 <= $ylo && $by1 >= $yhi} {
      return [list $name [expr {$x < $x0 ? "west" : "east"}]]
    }
    # Across y
    if {$by0 > $ylo && $by1 < $yhi && $bx0 <= $xlo && $bx1 >= $xhi} {
      return [list $name [expr {$y < $y0 ? "south" : "north"}]]
    }
  }
  return ""
}

proc split_macro_straddles {margin_um {trunk_pattern {clkbuf_[0-9]*}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes [macro_boxes $block [expr {round($margin_um * $dbu)}]]
  set copies 0
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    # Trunk nets run on M4 to M7 and pass over the macros, and a copy on
    # them would unbalance the upper tree, so only nets below the trunk
    # (leaf nets and the last branch level) are split.
    set trunk 0
    foreach iterm [clock_net_loads $net] {
      if {[string match $trunk_pattern [[$iterm getInst] getName]]} { set trunk 1; break }
    }
    if {$trunk} continue
    lassign [$inst getLocation] x0 y0
    set groups [dict create]
    foreach iterm [clock_net_loads $net] {
      lassign [iterm_xy $iterm] x y
      set side [blocking_macro $boxes $x0 $y0 $x $y]
      if {$side ne ""} { dict lappend groups $side $iterm }
    }
    if {![dict size $groups]} continue
    set master [$inst getMaster]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { error "clocksplit: [$inst getName] has no connected input" }
    set in_net [$input getNet]
    set in_pin [[$input getMTerm] getName]
    set out_pin [[$driver getMTerm] getName]
    set ndr [$net getNonDefaultRule]
    set index 0
    set names {}
    dict for {side loads} $groups {
      incr index
      set sx 0; set sy 0
      foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        incr sx $x; incr sy $y
      }
      set m [llength $loads]
      set name "[$inst getName]_macro$index"
      set copy [odb::dbInst_create $block $master $name]
      if {$copy eq "NULL"} { error "clocksplit: instance $name exists" }
      set copy_net [odb::dbNet_create $block "[$net getName]_macro$index"]
      if {$copy_net eq "NULL"} { error "clocksplit: net [$net getName]_macro$index exists" }
      $copy_net setSigType CLOCK
      if {$ndr ne "NULL"} { $copy_net setNonDefaultRule $ndr }
      [$copy findITerm $in_pin] connect $in_net
      [$copy findITerm $out_pin] connect $copy_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {$sx / $m}] [expr {$sy / $m}]
      $copy setPlacementStatus PLACED
      incr copies
      lappend names "$name ([lindex $side 1] of [lindex $side 0], $m loads)"
    }
    incr split_nets
    puts "clocksplit: [$net getName]: [join $names {, }]"
  }
  global_connect
  puts "clocksplit: $split_nets nets with loads behind a macro, $copies driver copies added"
}
