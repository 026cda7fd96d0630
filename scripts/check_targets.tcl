# ----------------------------------------------------------------------
# check_targets.tcl : routed design against the unit's own targets
# ----------------------------------------------------------------------

source flow/load.tcl

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# The outline is sized for 56% utilization, and 54.0 to 58.0% passes.
set utilization_band {54.0 58.0}

# Planned 127,000 placed cells, 7% either side. The margin is about a
# third of the repair and hold buffers, the part that moves between runs.
set cell_band        {118000 136000}

# The 5% OCV derate on a 400 ps tree stays near 20 ps.
set insertion_max    400

# Skew above a tenth of the period eats the hold and setup margins.
set skew_share       0.10

set slvt_bar         [format "<=%.0f%%" [expr {100 * $max_slvt_share}]]
set utilization_bar  [join $utilization_band -]%
set cell_bar         [join $cell_band -]
set insertion_bar    <=${insertion_max}ps
set skew_bar         [format "<=%.0f%%period" [expr {100 * $skew_share}]]

set checked_clocks   {core_clk fabric_clk}
set corners          {ss ff}
set database         [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/rmu/final.odb"}]
set parasitics       [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
set spef_file        $build_dir/check_targets.spef

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

set failed {}

proc verdict {name value bar ok {note ""}} {
  global failed
  if {!$ok} { lappend failed $name }
  puts [string trimright [format "targets: %-24s %-12s %-14s %s %s" $name $value $bar [expr {$ok ? "PASS" : "FAIL"}] $note]]
}

proc finish {} {
  global failed
  if {[llength $failed]} {
    puts "targets: FAIL ([join $failed {, }])"
    exit 1
  }
  puts "targets: PASS"
  exit 0
}

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

# open_checkpoint reads from the build folder, so for the call it is
# pointed at the folder that holds the database.
set flow_build_dir $build_dir
set build_dir [file dirname $database]
if {![file exists $database]} {
  set message "no database at $database"
} elseif {[catch { open_checkpoint [file tail $database] $corners } message]} {
  set message "$database does not load: $message"
} else {
  set message ""
}
set build_dir $flow_build_dir
if {$message ne ""} {
  puts "detail: $message"
  verdict slvt         none $slvt_bar        0
  verdict utilization  none $utilization_bar 0
  verdict placed_cells none $cell_bar        0
  foreach clock $checked_clocks {
    verdict ${clock}_insertion_[lindex $corners 0] none $insertion_bar 0
    foreach corner $corners { verdict ${clock}_skew_$corner none $skew_bar 0 }
  }
  finish
}

if {[info exists ::env(TARGETS_CASE)]} {
  puts "detail: case $::env(TARGETS_CASE)"
  source $::env(TARGETS_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Cells, Vt mix and utilization
# ----------------------------------------------------------------------

# Counted as sign-off counts placed_cells, and utilization puts cells,
# taps and macros over the core.
set placed_cells 0
set slvt_cells   0
set used_area    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* $name] || ![$inst isPlaced]} continue
  incr placed_cells
  if {[string match *_SL $name]} { incr slvt_cells }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set slvt_share [expr {$placed_cells ? 100.0 * $slvt_cells / $placed_cells : 100.0}]
set utilization [expr {$core_area > 0 ? 100.0 * $used_area / $core_area : 0.0}]
puts [format "detail: %d placed cells, %d SLVT, %.1f um2 used of %.1f um2 core" $placed_cells $slvt_cells $used_area $core_area]

lassign $utilization_band low high
lassign $cell_band fewest most
verdict slvt         [format %.2f%% $slvt_share]  $slvt_bar        [expr {$placed_cells > 0 && $slvt_share <= 100 * $max_slvt_share}]
verdict utilization  [format %.2f%% $utilization] $utilization_bar [expr {$utilization >= $low && $utilization <= $high}]
verdict placed_cells $placed_cells                $cell_bar        [expr {$placed_cells >= $fewest && $placed_cells <= $most}]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set note ""
set clock_error ""
if {$parasitics eq "placement"} {
  set note "(estimate: placement parasitics)"
} elseif {$parasitics ne "extracted"} {
  set clock_error "PARASITICS=$parasitics is not a known source"
} else {

  # Extraction on a database without detailed routing would time the
  # clocks on pin loads alone, so every net with a load must have wires.
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  if {$unrouted} {
    set clock_error "$unrouted nets have no detailed routing"
  } else {

    # The kit's rules hold one process corner, so one extraction serves
    # both timing corners. Each corner reads the file for itself, because
    # one read shared by both corners times the fast corner differently.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file mkdir [file dirname $spef_file]
    write_spef $spef_file
    foreach corner $corners { read_spef -corner $corner $spef_file }

    # Every driver with a load must be annotated. Unused outputs and the
    # tree's dummy loads are listed too, and they have no wire edge.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing 0
    foreach line [split $annotation \n] {
      if {![regexp {^\s+(\S+)$} $line -> name]} continue
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        incr missing
        continue
      }
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      if {[$edges has_next]} { incr missing }
      $edges finish
    }
    puts "detail: parasitics from [file tail $platform_dir/rcx_patterns.rules], $missing loaded drivers unannotated"
    if {$missing} { set clock_error "$missing loaded drivers have no extracted parasitics" }
  }
}

# The SDC propagates the clocks once the tree is built
set ::clock_tree_built 1
if {$clock_error eq "" && [catch { read_sdc sdc/rmu_func.sdc } message]} {
  set clock_error "the functional constraints do not apply, [lindex [split $message \n] 0]"
}
if {$clock_error eq "" && $parasitics eq "placement"} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Clock insertion delay and skew
# ----------------------------------------------------------------------

# Latency of the rising edge at a clock pin, port to pin, late, in ps
proc latency {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set worst ""
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lindex $tag 1] ne $corner || [lindex $tag 3] ne $clock} continue
    if {[lindex $tag 5] ne "(clock"} continue
    if {[lindex $tag 6] ne "prop)"} { $paths finish; error "$clock is not propagated" }
    set edge [expr {[lindex $tag 4] eq "^" ? "rise" : "fall"}]
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
    if {$worst eq "" || $time > $worst} { set worst $time }
  }
  $paths finish
  return $worst
}

proc summary {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

proc measure_clock {clock corner} {
  sta::worst_slack_scene [sta::find_scene $corner] max
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set time [latency $pin $clock $corner]
    if {$time eq ""} { error "[get_full_name $pin] has no arrival of $clock" }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $time
    } else {
      lappend registers $time
    }
  }
  if {![llength $registers]} { error "no registers on $clock" }
  return [list [llength $registers] [summary $registers] [llength $macros] [expr {[llength $macros] ? [summary $macros] : {}}]]
}

set first_corner [lindex $corners 0]
foreach clock $checked_clocks {
  set object [expr {$clock_error eq "" ? [sta::find_clock $clock] : "NULL"}]
  set clock_skew_bar $skew_bar
  if {$object ne "NULL"} {
    set skew_max [format %.0f [expr {$skew_share * [sta::time_sta_ui [$object period]]}]]
    set clock_skew_bar <=${skew_max}ps
  }

  foreach corner $corners {
    if {$clock_error ne ""} {
      set failure $clock_error
    } elseif {$object eq "NULL"} {
      set failure "no clock $clock in the constraints"
    } elseif {[sta::find_scene $corner] eq "NULL"} {
      set failure "no corner $corner"
    } elseif {[catch { measure_clock $clock $corner } figures]} {
      set failure [lindex [split $figures \n] 0]
    } else {
      set failure ""
    }

    if {$failure ne ""} {
      puts [string trimright "detail: $clock $corner not measured, $failure $note"]
      set insertion none
      set skew none
      set insertion_ok 0
      set skew_ok 0
    } else {
      lassign $figures count latencies macro_count macro_latencies
      lassign $latencies low mean high spread
      set insertion_ok [expr {$high <= $insertion_max}]
      set skew_ok [expr {$spread <= $skew_max}]
      set insertion [format %.1fps $high]
      set skew [format %.1fps $spread]
      puts [string trimright [format "detail: %-10s %s %6d registers, insertion min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps %s" \
        $clock $corner $count $low $mean $high $spread $note]]
      if {$macro_count} {
        lassign $macro_latencies low mean high
        puts [string trimright [format "detail: %-10s %s %6d SRAM clock pins, arrival min %6.1f mean %6.1f max %6.1f ps %s" \
          $clock $corner $macro_count $low $mean $high $note]]
      } else {
        puts [string trimright "detail: $clock $corner no SRAM clock pins $note"]
      }
    }

    if {$corner eq $first_corner} {
      verdict ${clock}_insertion_$corner $insertion $insertion_bar $insertion_ok $note
    }
    verdict ${clock}_skew_$corner $skew $clock_skew_bar $skew_ok $note
  }
}

finish
