# ----------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and taps
# ----------------------------------------------------------------------

source flow/load.tcl
read_physical
read_corners ss
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set row_height 0.270
set site_width 0.054

initialize_floorplan -site $site \
  -die_area  [list 0 0 [expr {$core_width + 2 * $die_margin}] [expr {$core_height + 2 * $die_margin}]] \
  -core_area [list $die_margin $die_margin [expr {$core_width + $die_margin}] [expr {$core_height + $die_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $die_margin
set core_y0 $die_margin

# ----------------------------------------------------------------------
# Descriptor cache, three columns on the south edge
# ----------------------------------------------------------------------

# The tag and first data columns face east. The second data column faces
# west, so both data columns share the channel between them, where the
# way select and the check bits sit.
set tag_ram   [macros_of fakeram_256x128]
set data_rams [macros_of fakeram_256x64]
set dc_width  16.72
set dc_data_h 42.0

# The two data macros of a column stand one row apart. The macro's M4
# obstruction covers all of it, and its lowest pin (rd_out[0]) lies
# 0.048 um above its bottom edge, so abutted, that pin's access lay
# within the kit's 0.072 um spacing of wide M4 to the lower macro's
# obstruction: run 10's router ended with exactly these two markers.
set dc_data_gap 0.27

proc snap {value step} { expr {$step * round($value / $step)} }

set x_tag   [snap [expr {$core_x0 + $dc_west * $core_width}] $site_width]
set x_data0 [snap [expr {$x_tag + $dc_width + $dc_channel}] $site_width]
set x_data1 [snap [expr {$x_data0 + $dc_width + $dc_channel}] $site_width]

place_macro -macro_name [lindex $tag_ram 0] -location [list $x_tag $core_y0] -orientation MY
foreach {index x orient} [list 0 $x_data0 MY 1 $x_data0 MY 2 $x_data1 R0 3 $x_data1 R0] {
  set y [expr {$core_y0 + ($index % 2) * ($dc_data_h + $dc_data_gap)}]
  place_macro -macro_name [lindex $data_rams $index] -location [list $x $y] -orientation $orient
}

# ----------------------------------------------------------------------
# TLB, two columns of four bank pairs around the crossbar
# ----------------------------------------------------------------------

# Names sort by bank and then by way, so consecutive macros form a bank.
# Way 0 is mirrored and way 1 is not, and both face the bank's channel.
set tlb_rams   [macros_of fakeram7_128x64]
set tlb_width  16.72
set tlb_height 21.6
set pair_width [expr {2 * $tlb_width + $tlb_channel}]
set stack      [expr {4 * $tlb_height + 3 * 2 * $macro_halo}]
set x_centre   [expr {$core_x0 + $tlb_centre * $core_width}]
set y_base     [snap [expr {$core_y0 + ($core_height - $stack) / 2}] $row_height]

# Rows under the stacks would be too short for taps, so the stacks then
# move flush with the south edge.
if {$y_base - $core_y0 < $edge_row_min} { set y_base $core_y0 }

set bank 0
foreach {way0 way1} $tlb_rams {
  set column [expr {$bank / 4}]
  set x_pair [expr {$column == 0 ? $x_centre - $xbar_channel / 2 - $pair_width : $x_centre + $xbar_channel / 2}]
  set y      [snap [expr {$y_base + (3 - $bank % 4) * ($tlb_height + 2 * $macro_halo)}] $row_height]
  place_macro -macro_name $way0 -location [list [snap $x_pair $site_width] $y] -orientation MY
  place_macro -macro_name $way1 -location [list [snap [expr {$x_pair + $tlb_width + $tlb_channel}] $site_width] $y] -orientation R0
  incr bank
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ----------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Pins by prefix
# ----------------------------------------------------------------------

set edge_names {west left east right north top south bottom}
set groups {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict lappend groups [lrange [pin_rule [$bterm getName]] 1 end] [$bterm getName]
}

set die_width  [expr {$core_width + 2 * $die_margin}]
dict for {rule ports} $groups {
  lassign $rule side from to
  set edge [dict get $edge_names $side]
  if {$from eq ""} {
    set_io_pin_constraint -pin_names $ports -region $edge:*
  } else {
    set_io_pin_constraint -pin_names $ports -region $edge:[expr {$from * $die_width}]-[expr {$to * $die_width}]
  }
}
# The east edge holds about 1,000 pins. Placed as tightly as the tracks
# allow, they took a third of the edge in run 05, and the router's last
# violations all sat among them. A pin every 0.288 um on each of M4 and
# M6 (six M4 tracks) needs about 145 um, so the pins spread over the
# whole edge with five free tracks between neighbours.
set pin_spacing 0.288
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
  -min_distance $pin_spacing -corner_avoidance 2.0

# ----------------------------------------------------------------------
# Pin access strip
# ----------------------------------------------------------------------

# The placer keeps 3 um clear along the east core edge, so the pins' M4
# and M6 stubs reach the port registers through empty rows. The blockage
# is soft, because the edge taps stand in it and a hard one fails the
# placement check.
set strip_width 3.0
set core_x1 [expr {$core_x0 + $core_width}]
set strip [odb::dbBlockage_create $block \
  [expr {round(($core_x1 - $strip_width) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round(($core_y0 + $core_height) * $dbu)}]]
$strip setSoft

write_db $build_dir/2_floorplan.odb
