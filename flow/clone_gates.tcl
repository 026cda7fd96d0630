# ----------------------------------------------------------------------
# clone_gates.tcl : clock-gate cloning ahead of the clock trees
# ----------------------------------------------------------------------

# Synthesis gives each enable one ICGx1, and the largest drive 193
# registers. The tree builder then hangs a buffered subtree of three or
# four levels under each gate and clocks the gate earlier by that much,
# so the enable logic loses the subtree's delay: up to 290 ps of the
# 1,250 ps period in run 05. Here each gate is cloned until every copy
# drives at most clone_max_sinks registers within a box of clone_max_span
# half-perimeter, and each copy sits at its group's centre and drives it
# directly. A gate's registers can lie far apart (a line slot's
# descriptor flops spread over 70 um in run 05), so the count alone left
# copies with 120 ps edges at the typical corner.
#
# The copies share the original's clock, enable and test-enable nets, so
# every register keeps its clock function; only the enable nets gain
# fanout, which transition repair buffers.

# Split a list of {iterm x y} into k groups of near-equal size by
# recursive bisection along the wider side of each group's box.
proc split_sinks {sinks k} {
  if {$k <= 1} { return [list $sinks] }
  set xs [lmap s $sinks { lindex $s 1 }]
  set ys [lmap s $sinks { lindex $s 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set k_low  [expr {$k / 2}]
  set n_low  [expr {int(round(double([llength $sorted]) * $k_low / $k))}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$n_low - 1}]] $k_low] \
    [split_sinks [lrange $sorted $n_low end] [expr {$k - $k_low}]]]
}

# Halve a group until its box is at most max_span (dbu) in half-perimeter
proc split_by_span {sinks max_span} {
  set xs [lmap s $sinks { lindex $s 1 }]
  set ys [lmap s $sinks { lindex $s 2 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || $span <= $max_span} { return [list $sinks] }
  set groups {}
  foreach half [split_sinks $sinks 2] { lappend groups {*}[split_by_span $half $max_span] }
  return $groups
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_driver_net {drivers x y} {
  set best 1e18
  set nearest NULL
  dict for {name iterm} $drivers {
    lassign [centre_of [$iterm getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [$iterm getNet]
    }
  }
  return $nearest
}

proc clone_clock_gates {max_sinks max_span_um master_name} {
  set block  [ord::get_db_block]
  set max_span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clone_gates: no master $master_name" }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }

  # The scan stage gave the test enable leaf buffers by location. A copy
  # takes its test enable from the nearest of them, not from the
  # original's, which may sit across the block.
  set enable_drivers {}
  foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se eq "NULL" || [$se getNet] eq "NULL"} continue
    foreach iterm [[$se getNet] getITerms] {
      if {[$iterm isOutputSignal]} { dict set enable_drivers [[$iterm getInst] getName] $iterm }
    }
  }
  if {[dict size $enable_drivers] == 0} { error "clone_gates: no test-enable drivers found" }

  set clones 0
  set largest 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} { error "clone_gates: [$gate getName] drives nothing" }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list $iterm {*}[centre_of [$iterm getInst]]]
    }
    set count [llength $sinks]
    set groups {}
    foreach group [split_sinks $sinks [expr {($count + $max_sinks - 1) / $max_sinks}]] {
      lappend groups {*}[split_by_span $group $max_span]
    }

    # The original keeps the first group; each further group gets a copy
    $gate swapMaster $master
    set index 0
    foreach group $groups {
      set largest [expr {max($largest, [llength $group])}]
      if {$index == 0} {
        set driver $gate
        set net    $gclk
      } else {
        set driver [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
        set net    [odb::dbNet_create $block "[$gclk getName]_clone_$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$driver findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set xs [lmap s $group { lindex $s 1 }]
      set ys [lmap s $group { lindex $s 2 }]
      set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
      set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      set se [$driver findITerm SE]
      if {$index == 0} { $se disconnect }
      $se connect [nearest_driver_net $enable_drivers $x $y]
      incr index
    }
  }
  puts [format "clone_gates: %d clock gates, %d copies added, at most %d registers and %.0f um a gate, master %s" \
    [llength $gates] $clones $largest $max_span_um $master_name]
}
