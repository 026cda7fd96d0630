# ----------------------------------------------------------------------
# slew_split.tcl : third slew round on the routed ECO
# ----------------------------------------------------------------------

# The second round (eco/slew_routed.tcl) repairs on one reading of the
# timer, but the timer drops the extracted parasitics of nets that the
# step has not touched once the step makes an instance or a net: on run
# 16 a scan-enable load read 155.9 ps before the first pass and 33.6 ps
# after it, with only its driver resized. That step therefore judged
# itself on lumped loads throughout and counted 0 pins over 110 ps,
# where a new session on its database reads 23 at SS and 31 at FF. This
# round reads the extraction of the routed second round again after each
# pass, so every net that it has not split is judged on its extracted
# wires, a split net on its whole extracted tree (which still holds the
# wire to the loads that moved) and a new net on its share of that wire
# as a lumped load. It also buffers a group of far loads that lies near
# the driver once the driver has no larger size or a resize in an
# earlier pass has not brought the net under the target.

source eco/common.tcl
source eco/report.tcl
source eco/sizes.tcl

set corners {ss tt ff}
set input   [expr {[info exists ::env(SLEW_INPUT)] ? $::env(SLEW_INPUT) : "eco_r2_6_route"}]
set output  [expr {[info exists ::env(SLEW_OUTPUT)] ? $::env(SLEW_OUTPUT) : "eco_r3_3_slew"}]
set tag     [expr {[info exists ::env(SLEW_TAG)] ? $::env(SLEW_TAG) : "r3_slew"}]
open_eco_checkpoint $eco_dir/$input.odb $corners
read_corner_spef $corners
read_mode_sdc func

set block  [ord::get_db_block]
set before [snapshot]
foreach corner $corners { puts [report_limits slew_split func $corner] }

# ----------------------------------------------------------------------
# Threshold swaps of the drivers
# ----------------------------------------------------------------------

set vt_frozen 1
source flow/vt_swap.tcl
set vt_swaps {}
foreach corner $corners { vt_repair_slew $corner {scan_en 0 test_mode 0} eco_${tag}_$corner.rpt }

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Lumped loads of the nets that this step makes, as net -> capacitance
set new_net_loads [dict create]

# The extraction again for every corner, then the new nets' lumped loads
proc reload_parasitics {} {
  global corners spef_dir new_net_loads
  foreach corner $corners { read_spef -corner $corner $spef_dir/$corner.spef }
  dict for {name cap} $new_net_loads { set_load $cap [get_nets $name] }
}

# ----------------------------------------------------------------------
# Pins over the target
# ----------------------------------------------------------------------

set slew_target   104
set group_um      15
set share_um      10
set near_um       20
set min_um        5
set seg_um        40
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

set buffer_index 0
proc next_buffer_name {prefix} {
  global buffer_index block
  while {[$block findInst $prefix$buffer_index] ne "NULL" || [$block findNet ${prefix}${buffer_index}_net] ne "NULL"} { incr buffer_index }
  return $prefix$buffer_index
}

# ----------------------------------------------------------------------
# Far-load buffers, larger drivers
# ----------------------------------------------------------------------

# As in the second round, over-target loads are grouped by place, with
# the net's other loads within share_um of a group's centre, and a driver
# pin over the target or a group near the driver asks for a larger
# driver. A group beyond near_um of the driver gets repeaters on the way
# to it; a near group (over min_um away) gets a buffer at its centre where
# the driver cannot grow or was already resized by an earlier pass. Wire
# capacitances are read for every net of a pass before its first change.
set far_buffers 0
set resized 0
set driver_buffers 0
set split_nets [dict create]
set resized_nets [dict create]
set unfixed_ports {}

for {set pass 1} {$pass <= $slew_passes} {incr pass} {
  set over [over_by_net $corners $slew_target]
  if {![dict size $over]} break
  set wire_caps [dict create]
  dict for {net_name pins} $over { dict set wire_caps $net_name [net_wire_cap $net_name] }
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
    set larger [expr {[vt_kept $driver] ? "NULL" : [next_size [$driver getMaster]]}]
    set split_near [expr {$larger eq "NULL" || [dict exists $resized_nets $net_name]}]

    set points {}
    if {![dict exists $split_nets $net_name]} {
      dict for {pin value} $pins {
        set iterm [find_iterm $pin]
        if {$iterm eq "NULL" || $iterm eq $driver_iterm} continue
        lappend points [list $iterm {*}[iterm_xy $iterm]]
      }
    }
    set groups [group_points $points [expr {$group_um * $dbu}]]
    set wire_cap [dict get $wire_caps $net_name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $dbu)}]
    set buffered 0
    foreach group $groups {
      set cx 0.0
      set cy 0.0
      foreach point $group { set cx [expr {$cx + [lindex $point 1]}]; set cy [expr {$cy + [lindex $point 2]}] }
      set cx [expr {round($cx / [llength $group])}]
      set cy [expr {round($cy / [llength $group])}]
      set away [distance $driver_xy [list $cx $cy]]
      if {$away <= $near_um * $dbu && !($split_near && $away > $min_um * $dbu)} {
        set weak_driver 1
        continue
      }
      set loads [lmap point $group { lindex $point 0 }]
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver_iterm || [lsearch -exact $loads $iterm] >= 0} continue
        if {![$iterm isInputSignal]} continue
        if {[distance [iterm_xy $iterm] [list $cx $cy]] <= $share_um * $dbu} { lappend loads $iterm }
      }
      # A group near the driver gets one buffer at its centre. A far
      # group gets repeaters on the straight line from the driver to its
      # centre, one per seg_um of Manhattan distance less one and at least
      # one, evenly spaced: the last drives the group, each other one the
      # next. A buffer at the group's centre alone would leave the whole
      # wire from the driver in front of its input (run 16's second round:
      # inputs of such buffers at up to 209.6 ps at SS after routing).
      set dx [expr {$cx - [lindex $driver_xy 0]}]
      set dy [expr {$cy - [lindex $driver_xy 1]}]
      if {$away <= $near_um * $dbu} {
        set fractions {1.0}
      } else {
        set count [expr {max(1, int(ceil((abs($dx) + abs($dy)) / double($seg_um * $dbu))) - 1)}]
        set fractions {}
        for {set k $count} {$k >= 1} {incr k -1} { lappend fractions [expr {$k / double($count + 1)}] }
      }
      set reach 0
      foreach iterm $loads { set reach [expr {max($reach, [distance [list $cx $cy] [iterm_xy $iterm]])}] }
      set stage_loads $loads
      set stage_reach $reach
      set previous_xy [list $cx $cy]
      set names {}
      foreach fraction $fractions {
        set x [expr {round([lindex $driver_xy 0] + $fraction * $dx)}]
        set y [expr {round([lindex $driver_xy 1] + $fraction * $dy)}]
        set master [expr {[llength $stage_loads] > 8 || [llength $names] ? $large_buffer : $small_buffer}]
        set name [next_buffer_name eco_r3_buf_]
        set cell [insert_far_buffer $master $name $net $stage_loads $x $y]
        dict set new_net_loads ${name}_net [expr {$wire_cap * min(1.0, (2.0 * $stage_reach + [distance [list $x $y] $previous_xy]) / $span)}]
        lappend names $name
        set stage_loads [list [$cell findITerm A]]
        set stage_reach 0
        set previous_xy [list $x $y]
        incr far_buffers
      }
      puts [format "slew: %s on %s: %d loads from %.1f um away, worst %.1f ps" [join $names ,] $net_name [llength $loads] \
        [expr {$away / double($dbu)}] [tcl::mathfunc::max {*}[dict values $pins]]]
      incr changed
      incr buffered
    }
    if {$buffered} { dict set split_nets $net_name 1 }

    # Driver too weak for what stays on its net
    if {!$weak_driver} continue
    if {$larger ne "NULL"} {
      $driver swapMaster $larger
      dict set resized_nets $net_name 1
      incr resized
      incr changed
      continue
    }
    if {[dict exists $split_nets driver:$net_name]} continue
    set name [next_buffer_name eco_r3_drv_]
    insert_cell $large_buffer $name $net_name $driver_iterm NULL $driver
    dict set new_net_loads ${name}_net $eco_stub_cap
    dict set split_nets driver:$net_name 1
    incr driver_buffers
    incr changed
  }
  reload_parasitics
  puts "slew: pass $pass: [dict size $over] nets with pins over $slew_target ps, $changed changes; extraction read again"
  if {!$changed} break
}

# The count below reads the untouched and resized nets on their
# extracted wires and the nets that this step made on lumped loads.
set_max_transition 110 [current_design]
foreach corner $corners {
  set left [llength [lsearch -all -not [lmap row [check_violators -max_slew $corner] {
    expr {[lindex $row 1] < 100 || [on_clock_net [lindex $row 0]] ? "clock" : "data"} }] clock]]
  puts "slew: $corner: $left data pins over 110 ps"
}
dict for {port value} {scan_en 0 test_mode 0} { set_case_analysis $value [get_ports $port] }
puts "slew: $far_buffers load buffers, $resized drivers resized, $driver_buffers buffers at drivers"
if {[llength $unfixed_ports]} { puts "slew: nets driven by a port, left as they are: [join [lsort -unique $unfixed_ports] {, }]" }

# ----------------------------------------------------------------------
# Setup by threshold swaps
# ----------------------------------------------------------------------

vt_repair_setup ss 3 5 6
foreach corner $corners { puts [report_limits slew_split func $corner] }

global_connect
record_touched $before $tag
write_db $eco_dir/$output.odb
