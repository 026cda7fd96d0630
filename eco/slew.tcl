# ----------------------------------------------------------------------
# slew.tcl : data-net transition to stepping B's limit
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl
source eco/sizes.tcl

open_eco_checkpoint $eco_input ss
read_corner_spef ss
read_mode_sdc func

set block  [ord::get_db_block]
set before [snapshot]
puts [report_limits slew func ss]

# ----------------------------------------------------------------------
# Threshold swaps of the drivers
# ----------------------------------------------------------------------

# Each driver of a data pin over the limit goes to the fastest threshold,
# which keeps its footprint, pins and wires.
set vt_frozen 1
source flow/vt_swap.tcl
set vt_swaps {}
vt_repair_slew ss {scan_en 0 test_mode 0} eco_3_slew_ss.rpt
puts [report_limits slew func ss]

# ----------------------------------------------------------------------
# Larger drivers, then buffers
# ----------------------------------------------------------------------

# A pin still over the target after the swaps gets a larger driver of the
# same function and threshold. A driver that has no larger size, or that
# the ECO keeps (flops, macros, clock-tree cells), gets a buffer at its
# output that takes over the net's loads, and the buffer is sized up in
# the passes that follow. A resized driver keeps its net's extracted
# parasitics; a buffered net keeps its extracted wire capacitance as a
# lumped wire load (insert_cell). The router lays every changed net anew,
# and a lumped load leaves out the wire resistance, so the target lies
# 5 ps below the limit. Run 13's target of 95 ps reached 1,926 drivers
# and touched 2,027 cells, and its detailed route did not converge; on the
# same input a target of 105 ps touched 578 cells (132 buffers, 446 resized)
# and also left no data pin over 110 ps.
set slew_target  105
set slew_passes  16
set slew_buffer  BUFx6f_ASAP7_75t_SL

set resized 0
set buffered 0
set buffered_nets [dict create]
set unfixed_ports {}
set buffer_master [[ord::get_db] findMaster $slew_buffer]
if {$buffer_master eq "NULL"} { error "slew: no master $slew_buffer" }
dict for {port value} {scan_en 0 test_mode 0} { unset_case_analysis [get_ports $port] }
set_max_transition $slew_target [current_design]

for {set pass 1} {$pass <= $slew_passes} {incr pass} {
  set drivers [dict create]
  foreach row [check_violators -max_slew ss] {
    lassign $row pin limit value slack
    # Clock-path pins carry the 60 ps clock limit and stay as built
    if {$limit < $slew_target - 0.5 || [on_clock_net $pin]} continue
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {![llength $net]} { error "slew: $pin has no net" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      lappend unfixed_ports [get_full_name $net]
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL"} { error "slew: no database instance for [get_full_name $driver]" }
    dict set drivers [$inst getName] [list $inst [get_full_name $net]]
  }
  if {![dict size $drivers]} break
  set changed 0
  dict for {name entry} $drivers {
    lassign $entry inst net_name
    set larger [expr {[vt_kept $inst] ? "NULL" : [next_size [$inst getMaster]]}]
    if {$larger ne "NULL"} {
      $inst swapMaster $larger
      incr resized
      incr changed
      continue
    }
    if {[dict exists $buffered_nets $net_name]} continue
    set net [sta::sta_to_db_net [get_nets $net_name]]
    if {$net eq "NULL"} { error "slew: no database net $net_name" }
    set out_iterm NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} { set out_iterm $iterm }
    }
    if {$out_iterm eq "NULL"} { error "slew: $name drives no pin of $net_name" }
    # The buffer stands at the driver and drives the old net with its
    # loads; the driver drives a new net to the buffer's input.
    insert_cell $buffer_master eco_slew_buf_$buffered $net_name $out_iterm NULL $inst
    dict set buffered_nets $net_name 1
    incr buffered
    incr changed
  }
  puts "slew: pass $pass: [dict size $drivers] drivers over $slew_target ps, $changed changed"
  if {!$changed} break
}

set_max_transition 110 [current_design]
set left [llength [lsearch -all -not [lmap row [check_violators -max_slew ss] {
  expr {[lindex $row 1] < 100 || [on_clock_net [lindex $row 0]] ? "clock" : "data"} }] clock]]
dict for {port value} {scan_en 0 test_mode 0} { set_case_analysis $value [get_ports $port] }
puts "slew: $resized drivers resized, $buffered buffers added; $left data pins over 110 ps at ss on the extracted wires"
if {[llength $unfixed_ports]} { puts "slew: nets driven by a port, left as they are: [join [lsort -unique $unfixed_ports] {, }]" }

puts [report_limits slew func ss]
global_connect
record_touched $before slew
write_db $eco_dir/eco_3_slew.odb
