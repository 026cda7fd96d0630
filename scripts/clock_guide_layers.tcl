# ----------------------------------------------------------------------
# clock_guide_layers.tcl : global-route guides of the clock nets by layer
# ----------------------------------------------------------------------

# Counts the guide boxes of leaf clock nets (those that drive a flop, a
# clock gate or a macro clock pin) and of the other clock nets, by layer,
# to show which nets the global router holds to the clock layers.
# Usage: CHECKPOINT=8_grt.odb openroad -no_init -exit scripts/clock_guide_layers.tcl

source flow/load.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "8_grt.odb"}]
read_db $build_dir/$checkpoint

set block [ord::get_db_block]
puts [format "guides: clock layers %d to %d, signal layers %d to %d (routing levels)" \
  [$block getMinLayerForClock] [$block getMaxLayerForClock] \
  [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]

set counts [dict create]
set nets {leaf 0 other 0}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set kind other
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
      set kind leaf
      break
    }
  }
  dict incr nets $kind
  foreach guide [$net getGuides] {
    dict incr counts "$kind [[$guide getLayer] getName]"
  }
}

set total 0
foreach kind {leaf other} {
  puts [format "guides: %-5s clock nets %d" $kind [dict get $nets $kind]]
  foreach key [lsort [dict keys $counts "$kind *"]] {
    puts [format "guides: %-5s %-3s %6d boxes" $kind [lindex $key 1] [dict get $counts $key]]
    incr total [dict get $counts $key]
  }
}
if {$total == 0} {
  puts "guides: no clock guide in $checkpoint"
  exit 1
}
