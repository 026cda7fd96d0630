# ----------------------------------------------------------------------
# unit_boxes.tcl : cell boxes, nets and clock trees for pictures
# ----------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { global dbu; format %.3f [expr {double($value) / $dbu}] }
proc corners {box} { return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }
proc centre {box} { return "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]" }

set dump [open $::env(PICTURE_DUMP) w]
puts $dump "die  [corners [$block getDieArea]]"
puts $dump "core [corners [$block getCoreArea]]"

# ----------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------

# Taps, fill and decap are left out, so they take no part in the nets.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $dump "$kind [$inst getId] [$inst getName] [$master getName] [corners [$inst getBBox]]"
}

# ----------------------------------------------------------------------
# Signal nets
# ----------------------------------------------------------------------

# Clock and scan pins are left out, so a net ties cells only through the
# data they exchange.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set members {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK SE SI}} continue
    lappend members [[$iterm getInst] getId]
  }
  set members [lsort -integer -unique $members]
  if {[llength $members] > 1} { puts $dump "net [join $members]" }
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Each line is one driver to sink link, with the depth of the driver
# counted in buffers, inverters and clock gates from the port.
foreach clock {core_clk fabric_clk} {
  set port [$block findBTerm $clock]
  set queue [list [list [$port getNet] 0 [centre [$port getBBox]]]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level from
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set at [centre [$inst getBBox]]
      if {[[$inst getMaster] isBlock]} {
        set kind macro
        set at [centre [$iterm getBBox]]
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        set kind flop
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set kind gate
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set kind buffer
      } else {
        set kind other
      }
      set outputs {}
      if {$kind in {gate buffer}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
        }
        if {![llength $outputs]} { set kind load }
      }
      puts $dump "clock $clock $level $kind $from $at [$inst getName]"
      foreach output $outputs { lappend queue [list $output [expr {$level + 1}] $at] }
    }
  }
}
close $dump
puts "picture: cells, nets and clock trees of $::env(PICTURE_ODB) in $::env(PICTURE_DUMP)"
