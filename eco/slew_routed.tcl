# ----------------------------------------------------------------------
# slew_routed.tcl : second slew round on the routed ECO
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl
source eco/sizes.tcl

set corners {ss tt ff}
set input   [expr {[info exists ::env(SLEW_INPUT)] ? $::env(SLEW_INPUT) : "eco_7_route"}]
open_eco_checkpoint $eco_dir/$input.odb $corners
read_corner_spef $corners
read_mode_sdc func

set block  [ord::get_db_block]
set before [snapshot]
foreach corner $corners { puts [report_limits slew_routed func $corner] }

# ----------------------------------------------------------------------
# Threshold swaps of the drivers
# ----------------------------------------------------------------------

set vt_frozen 1
source flow/vt_swap.tcl
set vt_swaps {}
foreach corner $corners { vt_repair_slew $corner {scan_en 0 test_mode 0} eco_r2_slew_$corner.rpt }

# ----------------------------------------------------------------------
# Pins over the target on the routed wires
# ----------------------------------------------------------------------

# The first round read its new nets on lumped loads, and routing added
# the wire resistance that those leave out. On run 14's routed database
# the pins still over 110 ps were mostly far loads of long nets, at FF as
# at SS, so here the loads of a long net are split among buffers placed
# at their groups rather than given a larger driver. Every pin is read on
# the extracted wires of this round's input, at all three corners.
set slew_target   104
set group_um      15
set share_um      10
set near_um       20
set slew_passes   4
set small_buffer  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set large_buffer  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
if {$small_buffer eq "NULL" || $large_buffer eq "NULL"} { error "slew: buffer masters missing" }
set dbu [$block getDbUnitsPerMicron]

dict for {port value} {scan_en 0 test_mode 0} { unset_case_analysis [get_ports $port] }
set_max_transition $slew_target [current_design]

# Violating data pins of every corner as net -> pin -> worst value
proc over_by_net {corners target} {
  set nets [dict create]
  foreach corner $corners {
    foreach row [check_violators -max_slew $corner] {
      lassign $row pin limit value slack
      if {$limit < $target - 0.5 || [on_clock_net $pin]} continue
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {![llength $net]} { error "slew: $pin has no net" }
      set name [get_full_name $net]
      set old 0.0
      if {[dict exists $nets $name $pin]} { set old [dict get $nets $name $pin] }
      dict set nets $name $pin [expr {max($old, $value)}]
    }
  }
  return $nets
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Single-linkage groups of points {key x y} within link of each other
proc group_points {points link} {
  set groups {}
  foreach point $points {
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach other $group {
        if {[distance [lrange $point 1 2] [lrange $other 1 2]] <= $link} { set near 1; break }
      }
      if {$near} { lappend joined {*}$group } else { lappend rest $group }
    }
    lappend rest [list {*}$joined $point]
    set groups $rest
  }
  return $groups
}

# A buffer whose input joins the net and whose output drives the given
# loads on a new net, placed with its centre at x y
proc insert_far_buffer {master name net loads x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  if {$cell eq "NULL"} { error "slew: instance $name could not be made" }
  set new_net [odb::dbNet_create $block ${name}_net]
  if {$new_net eq "NULL"} { error "slew: net ${name}_net could not be made" }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach iterm [$cell getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $new_net}]
  }
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  return $cell
}

# ----------------------------------------------------------------------
# Far-load buffers, larger drivers
# ----------------------------------------------------------------------

# Over-target loads of a net are grouped by place. A group farther than
# near_um from the driver gets a buffer at its centre, which also takes
# the net's other loads within share_um of that centre. A group near the
# driver, or a driver pin over the target itself, means the driver is
# too weak: it gets the next size, or a buffer at its output where the
# ECO keeps the driver. Nets that a step reconnects lose their extracted
# parasitics in the timer, so they are read on lumped loads from here on
# (the old net keeps its extracted wire capacitance, a new net the share
# of it that its span gives).
set far_buffers 0
set resized 0
set driver_buffers 0
set split_nets [dict create]
set unfixed_ports {}
set buffer_index 0

proc next_buffer_name {prefix} {
  global buffer_index block
  while {[$block findInst $prefix$buffer_index] ne "NULL" || [$block findNet ${prefix}${buffer_index}_net] ne "NULL"} { incr buffer_index }
  return $prefix$buffer_index
}

for {set pass 1} {$pass <= $slew_passes} {incr pass} {
  set over [over_by_net $corners $slew_target]
  if {![dict size $over]} break
  set changed 0
  dict for {net_name pins} $over {
    set sta_net [get_nets $net_name]
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL"} { error "slew: no database net $net_name" }
    set driver_pin [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
    if {![llength $driver_pin]} {
      lappend unfixed_ports $net_name
      continue
    }
    set driver_iterm [find_iterm [get_full_name $driver_pin]]
    if {$driver_iterm eq "NULL"} { error "slew: no database pin for [get_full_name $driver_pin]" }
    set driver [$driver_iterm getInst]
    set driver_xy [iterm_xy $driver_iterm]
    set weak_driver [dict exists $pins [get_full_name $driver_pin]]

    # Far groups of the over-target loads, once a net
    set points {}
    if {![dict exists $split_nets $net_name]} {
      dict for {pin value} $pins {
        set iterm [find_iterm $pin]
        if {$iterm eq "NULL" || $iterm eq $driver_iterm} continue
        lappend points [list $iterm {*}[iterm_xy $iterm]]
      }
    }
    set groups [group_points $points [expr {$group_um * $dbu}]]
    set wire_cap [net_wire_cap $net_name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $dbu)}]
    foreach group $groups {
      set cx 0.0
      set cy 0.0
      foreach point $group { set cx [expr {$cx + [lindex $point 1]}]; set cy [expr {$cy + [lindex $point 2]}] }
      set cx [expr {round($cx / [llength $group])}]
      set cy [expr {round($cy / [llength $group])}]
      if {[distance $driver_xy [list $cx $cy]] <= $near_um * $dbu} {
        set weak_driver 1
        continue
      }
      set loads [lmap point $group { lindex $point 0 }]
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver_iterm || [lsearch -exact $loads $iterm] >= 0} continue
        if {![$iterm isInputSignal]} continue
        if {[distance [iterm_xy $iterm] [list $cx $cy]] <= $share_um * $dbu} { lappend loads $iterm }
      }
      set master [expr {[llength $loads] > 8 ? $large_buffer : $small_buffer}]
      set name [next_buffer_name eco_far_buf_]
      set cell [insert_far_buffer $master $name $net $loads $cx $cy]
      set reach 0
      foreach iterm $loads { set reach [expr {max($reach, [distance [list $cx $cy] [iterm_xy $iterm]])}] }
      set_load [expr {$wire_cap * min(1.0, 2.0 * $reach / $span)}] [get_nets ${name}_net]
      puts [format "slew: %s on %s: %d loads from %.1f um away, worst %.1f ps" $name $net_name [llength $loads] \
        [expr {[distance $driver_xy [list $cx $cy]] / double($dbu)}] [tcl::mathfunc::max {*}[dict values $pins]]]
      incr far_buffers
      incr changed
    }
    if {[llength $groups]} {
      set_load $wire_cap $sta_net
      dict set split_nets $net_name 1
    }

    # Driver too weak for what stays on its net
    if {!$weak_driver} continue
    set larger [expr {[vt_kept $driver] ? "NULL" : [next_size [$driver getMaster]]}]
    if {$larger ne "NULL"} {
      $driver swapMaster $larger
      incr resized
      incr changed
      continue
    }
    if {[dict exists $split_nets driver:$net_name]} continue
    insert_cell $large_buffer [next_buffer_name eco_drv_buf_] $net_name $driver_iterm NULL $driver
    dict set split_nets driver:$net_name 1
    incr driver_buffers
    incr changed
  }
  puts "slew: pass $pass: [dict size $over] nets with pins over $slew_target ps, $changed changes"
  if {!$changed} break
}

set_max_transition 110 [current_design]
foreach corner $corners {
  set left [llength [lsearch -all -not [lmap row [check_violators -max_slew $corner] {
    expr {[lindex $row 1] < 100 || [on_clock_net [lindex $row 0]] ? "clock" : "data"} }] clock]]
  puts "slew: $corner: $left data pins over 110 ps (changed nets on lumped loads)"
}
dict for {port value} {scan_en 0 test_mode 0} { set_case_analysis $value [get_ports $port] }
puts "slew: $far_buffers far-load buffers, $resized drivers resized, $driver_buffers buffers at drivers"
if {[llength $unfixed_ports]} { puts "slew: nets driven by a port, left as they are: [join [lsort -unique $unfixed_ports] {, }]" }

# ----------------------------------------------------------------------
# Setup by threshold swaps
# ----------------------------------------------------------------------

# A buffer adds its delay to the far loads, and run 14's setup miss
# (-2.0 ps at SS) is on this database too. Swaps keep every wire.
vt_repair_setup ss 3 5 6
foreach corner $corners { puts [report_limits slew_routed func $corner] }

global_connect
record_touched $before r2_slew
write_db $eco_dir/eco_r2_3_slew.odb
