# ----------------------------------------------------------------------
# report.tcl : placed figures, worst paths, congestion, picture
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------

# Counted as sign-off counts them: placed cells leave out taps, fill and
# decap, and utilization puts cells, taps and macros over the core.
set placed_cells 0
set slvt_cells   0
set cell_area    0.0
set used_area    0.0
set macro_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr placed_cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts [format "report: placed_cells     %d" $placed_cells]
puts [format "report: cell_area_um2    %.1f" $cell_area]
puts [format "report: macro_area_um2   %.1f" $macro_area]
puts [format "report: core_um          %.2f x %.2f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "report: utilisation_pct  %.2f" [expr {100.0 * $used_area / $core_area}]]
puts [format "report: slvt_pct         %.2f (limit %.0f)" [expr {100.0 * $slvt_cells / $placed_cells}] [expr {100 * $max_slvt_share}]]

# ----------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------

set slow [sta::find_scene ss]
set fast [sta::find_scene ff]
puts "report: setup wns ss [sta::format_time [sta::worst_slack_scene $slow max] 1] ps"
puts "report: setup tns ss [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1] ps"
puts "report: hold wns ff  [sta::format_time [sta::worst_slack_scene $fast min] 1] ps, ideal clocks"

foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set names [lreverse [lmap pin [[$path_end path] pins] { sta::get_full_name $pin }]]
  set launch [lindex [lsearch -all -inline -regexp $names {/(CLK|clk)$}] end]
  set start [expr {$launch eq "" ? [lindex $names 0] : $launch}]
  set stages [llength [lsearch -all -regexp [lsort -unique $names] {/(Y|QN|GCLK|rd_out\[\d+\])$}]]
  puts [format "report: path %-56s -> %-44s slack %7.1f ps stages %d" \
    $start [lindex $names end] [sta::time_sta_ui [$path_end slack]] $stages]
}
report_checks -path_delay max -corner ss -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjust
global_route -allow_congestion -congestion_report_file $build_dir/6_placed_congestion.rpt

# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

proc um {value} { global dbu; format %.3f [expr {double($value) / $dbu}] }
set boxes [open $build_dir/6_placed.boxes w]
puts $boxes "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    puts $boxes "halo [um [expr {[$box xMin] - $halo}]] [um [expr {[$box yMin] - $halo}]] [um [expr {[$box xMax] + $halo}]] [um [expr {[$box yMax] + $halo}]]"
    set kind macro
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    set kind [expr {[[[$inst findITerm CLK] getNet] getName] eq "fabric_clk" ? "fabric" : "flop"}]
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(BUF|TAP)} $name]} {
    set kind buffer
  } else {
    set kind cell
  }
  puts $boxes "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  puts $boxes "pin [um [expr {[$box xMin] - 300}]] [um [expr {[$box yMin] - 300}]] [um [expr {[$box xMax] + 300}]] [um [expr {[$box yMax] + 300}]]"
}
close $boxes
set ::env(LAYOUT_BOXES) $build_dir/6_placed.boxes
set ::env(LAYOUT_PNG)   $build_dir/6_placed.png
exec klayout -zz -r scripts/layout_picture.py
puts "report: picture $build_dir/6_placed.png"
