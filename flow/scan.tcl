# ----------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 4_place.odb ss

set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [$block getDbUnitsPerMicron]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# ----------------------------------------------------------------------
# Clock domain of every flop
# ----------------------------------------------------------------------

set domain [clock_domains $block]

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------

# Flops that start a cone, looking back through a few gates
proc cone_flops {net depth} {
  set inst [driver_of $net]
  if {$inst eq "NULL"} { return {} }
  if {[is_flop $inst]} { return [list [$inst getName]] }
  if {$depth == 0} { return {} }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[cone_flops [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

# Flops that a net reaches forward through single-fanout gates
proc next_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      foreach out [output_nets $inst] { lappend found {*}[next_flops $out [expr {$depth - 1}]] }
    } else {
      lappend found [$inst getName]
    }
  }
  return $found
}

# A first stage takes a foreign flop in its input cone and feeds exactly
# one flop of its own domain, its second stage.
set second_stage [dict create]
dict for {name clock} $domain {
  set inst [$block findInst $name]
  set foreign 0
  foreach source [cone_flops [pin_net $inst D] 4] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} { set foreign 1 }
  }
  if {!$foreign} continue
  set followers [lsort -unique [next_flops [pin_net $inst QN] 3]]
  if {[llength $followers] == 1 && [dict exists $domain [lindex $followers 0]]} {
    dict set second_stage $name [lindex $followers 0]
  }
}
puts "scan: [dict size $second_stage] synchronizer first stages"

# ----------------------------------------------------------------------
# Swap to scan flops
# ----------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set members [dict create core_clk {} fabric_clk {}]
dict for {name clock} $domain {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {[llength [lmap pattern $scan_skip { expr {[string match $pattern $master_name] ? 1 : [continue]} }]]} continue
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix]} {
    error "scan: $name is a [[$inst getMaster] getName], which has no scan twin"
  }
  set scan_flop [$db findMaster SDFH${drive}_$suffix]

  # The scan flop has more pins, so it replaces the plain one under the
  # same name instead of a master swap.
  set nets [lmap pin {CLK D QN} { pin_net $inst $pin }]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_flop $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm SE] connect $scan_enable
  dict lappend members $clock $inst
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Chains 0 to 14 take equal vertical strips of the core flops, and each
# strip is walked in a serpentine of 2 um bands.
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / 2000}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set core_flops [lmap item [lsort -integer -index 0 [lmap inst [dict get $members core_clk] {
  list [lindex [$inst getLocation] 0] $inst }]] { lindex $item 1 }]
set strip [expr {int(ceil([llength $core_flops] / double($chain_count - 1)))}]
set chains {}
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
  lappend chains [serpentine [lrange $core_flops [expr {$chain * $strip}] [expr {($chain + 1) * $strip - 1}]]]
}
lappend chains [serpentine [dict get $members fabric_clk]]

# A second stage is moved right behind its first stage, and no chain may
# end on a first stage.
proc keep_synchronizers {chain} {
  global second_stage block
  set seconds [lmap inst [dict values $second_stage] { $block findInst $inst }]
  set order {}
  foreach inst $chain {
    if {$inst in $seconds} continue
    lappend order $inst
    if {[dict exists $second_stage [$inst getName]]} {
      set follower [$block findInst [dict get $second_stage [$inst getName]]]
      if {$follower in $chain} { lappend order $follower }
    }
  }
  foreach inst $chain {
    if {$inst in $seconds && $inst ni $order} { lappend order $inst }
  }
  if {[dict exists $second_stage [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain clock position instance"
set index 0
foreach chain $chains {
  set chain [keep_synchronizers $chain]
  set clock [expr {$index == $fabric_chain ? "fabric_clk" : "core_clk"}]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_${index}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $report "$index $clock $position [$inst getName]"
    incr position
  }

  # The tie cell that held the output low gives way to a port buffer.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set tie [driver_of $port_net]
  if {$tie ne "NULL"} { odb::dbInst_destroy $tie }
  set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm Y] connect $port_net
  lassign [[lindex $chain end] getLocation] x y
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  puts "scan: chain $index on $clock, [llength $chain] flops"
  incr index
}
close $report

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# Timing repair leaves scan_en alone, because both modes hold it by case
# analysis, so its loads are split here into local groups under buffers.
proc buffer_loads {net master bin prefix} {
  global block
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $bin}] [expr {$y / $bin}]" $iterm
  }

  # Dense bins are split further, so no buffer drives more than 24 pins.
  set split [dict create]
  dict for {key iterms} $groups {
    for {set first 0} {$first < [llength $iterms]} {incr first 24} {
      dict set split "$key $first" [lrange $iterms $first [expr {$first + 23}]]
    }
  }
  set groups $split
  set count 0
  dict for {key iterms} $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set driver [odb::dbInst_create $block $master ${prefix}_$count]
    set local [odb::dbNet_create $block ${prefix}_net_$count]
    foreach iterm $iterms { $iterm connect $local }
    [$driver findITerm Y] connect $local
    [$driver findITerm A] connect $net
    $driver setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $driver setPlacementStatus PLACED
    incr count
  }
  return $count
}

set leaves [buffer_loads $scan_enable [$db findMaster BUFx4_ASAP7_75t_L] [expr {7 * $dbu}] scan_enable_leaf]
set trunks [buffer_loads $scan_enable [$db findMaster BUFx12f_ASAP7_75t_L] [expr {40 * $dbu}] scan_enable_trunk]
set roots  [buffer_loads $scan_enable [$db findMaster BUFx16f_ASAP7_75t_L] [expr {150 * $dbu}] scan_enable_root]
puts "scan: scan_en drives $roots root, $trunks trunk and $leaves leaf buffers"

global_connect

write_db $build_dir/5_scan.odb
