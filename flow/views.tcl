# ----------------------------------------------------------------------
# views.tcl : hand-off views of one stepping, one step a session
# ----------------------------------------------------------------------

source flow/load.tcl

set step      $::env(VIEW_STEP)
if {$step ni {supply lef spef liberty sdc}} { error "unknown step $step" }

# Both supply pins with their use and at least one shape
proc check_supply_pins {lef_file} {
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "\n *PIN $net\n(.*?)\n *END $net\n" $text -> body]} { error "$lef_file has no pin $net" }
    if {![string match "*USE $use*" $body]} { error "$lef_file: pin $net is not USE $use" }
    set shapes [regexp -all -line {^\s*RECT } $body]
    if {!$shapes} { error "$lef_file: pin $net has no shapes" }
    puts [format "views: lef pin %-4s %-6s %d shapes" $net $use $shapes]
  }
}

# ----------------------------------------------------------------------
# Supply pins of a given abstract
# ----------------------------------------------------------------------

if {$step eq "supply"} {
  check_supply_pins $::env(VIEW_LEF)
  exit
}

set source    $::env(VIEW_SOURCE)
set view_dir  $::env(VIEW_DIR)
set view_name $::env(VIEW_NAME)

# The settings may not list the typical corner yet.
if {![dict exists $corner_files tt]} {
  dict set corner_files tt {
    asap7sc7p5t_AO_%VT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_%VT_TT_nldm_220122.lib.gz
    asap7sc7p5t_OA_%VT_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_%VT_TT_nldm_220123.lib
    asap7sc7p5t_SIMPLE_%VT_TT_nldm_211120.lib.gz
  }
}

# ASAP7's extraction rules hold one process corner, so the slow and the
# fast file carry the same extraction.
set spef_of {ss rcmax tt rcmax ff rcmin}

proc spef_file {corner} {
  global view_dir view_name spef_of
  return $view_dir/${view_name}_[dict get $spef_of $corner].spef
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------
# Abstract and pin map
# ----------------------------------------------------------------------

if {$step eq "lef"} {
  read_db $source/final.odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set lef_file $view_dir/$view_name.lef
  write_abstract_lef $lef_file

  check_supply_pins $lef_file

  # Each port group's edge, layers and span along its edge, in um from
  # the die's south or west corner
  set die [$block getDieArea]
  set groups [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set group [lindex [pin_rule [$bterm getName]] 0]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        } else {
          set edge inside
        }
        if {$edge in {west east}} {
          set low [um [expr {[$box yMin] - [$die yMin]}]]
          set high [um [expr {[$box yMax] - [$die yMin]}]]
        } else {
          set low [um [expr {[$box xMin] - [$die xMin]}]]
          set high [um [expr {[$box xMax] - [$die xMin]}]]
        }
        dict lappend groups $group [list [$bterm getName] $edge [[$box getTechLayer] getName] $low $high]
      }
    }
  }

  set rows {}
  dict for {group shapes} $groups {
    set edges  [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 2 }]]
    set ports  [llength [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]]
    set low    [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 3 }]]
    set high   [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 4 }]]
    set rule   [lindex [pin_rule [lindex $shapes 0 0]] 1]
    lappend rows [list [join $edges ,] $low $high $group $ports [join $layers ,] [expr {$edges eq $rule ? "" : "rule $rule"}]]
  }
  set report [open $view_dir/${view_name}_pins.rpt w]
  puts $report [format "%-6s %-14s %5s %-8s %9s %9s" edge group ports layers from_um to_um]
  foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row edges low high group ports layers note
    set line [string trimright [format "%-6s %-14s %5d %-8s %9.3f %9.3f %s" $edges $group $ports $layers $low $high $note]]
    puts $report $line
    puts "views: pins $line"
  }

  # Order along each edge and layer, as runs of neighbouring pins of one
  # group
  set shapes {}
  dict for {group list} $groups {
    foreach shape $list { lappend shapes [linsert $shape 0 $group] }
  }
  set runs {}
  set key {}
  foreach shape [lsort -index 2 [lsort -index 3 [lsort -real -index 4 $shapes]]] {
    lassign $shape group name edge layer low high
    if {[list $edge $layer $group] ne $key} {
      set key [list $edge $layer $group]
      lappend runs [list $edge $group {} $layer $low $high]
    }
    set last [lindex $runs end]
    lset last 2 [lsort -unique [concat [lindex $last 2] [list $name]]]
    lset last 5 [expr {max([lindex $last 5], $high)}]
    lset runs end $last
  }

  puts $report ""
  puts $report [format "%-6s %-14s %5s %-8s %9s %9s" edge run ports layer from_um to_um]
  foreach run $runs {
    lassign $run edge group names layer low high
    set line [format "%-6s %-14s %5d %-8s %9.3f %9.3f" $edge $group [llength $names] $layer $low $high]
    puts $report $line
    puts "views: run $line"
  }
  close $report
  puts [format "views: die %.2f x %.2f um" [um [$die dx]] [um [$die dy]]]
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

if {$step eq "spef"} {
  read_db $source/final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [spef_file ss]
  puts "views: spef [spef_file ss] from [file tail $platform_dir/rcx_patterns.rules]"
}

# ----------------------------------------------------------------------
# Timing model, one corner a session
# ----------------------------------------------------------------------

# With several corners loaded, a corner's model gets another corner's
# clock-to-output, so each Liberty is written in a session of its own.
if {$step eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  read_corners $corner
  read_db $source/final.odb
  read_spef [spef_file $corner]
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)

  foreach clock {core_clk fabric_clk} {
    puts [format "views: clock %-10s %s mean register arrival %.1f ps" $clock $corner [mean_clock_arrival $clock]]
  }
  report_clock_latency -include_internal_latency -digits 1

  set block [ord::get_db_block]
  write_timing_model -library_name ${view_name}_$corner -cell_name [$block getName] $view_dir/${view_name}_$corner.lib
  puts "views: liberty $view_dir/${view_name}_$corner.lib"
}

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# The reference pins of the port budgets are chosen against every
# corner's arrivals, so all three corners are loaded.
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  set corners {ss tt ff}
  read_corners $corners
  read_db $source/final.odb
  foreach corner $corners { read_spef -corner $corner [spef_file $corner] }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $view_dir/${view_name}_$mode.sdc
  puts "views: sdc $view_dir/${view_name}_$mode.sdc"
}
