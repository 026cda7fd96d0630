# ----------------------------------------------------------------------
# hold.tcl : hold repair at the fast and slow corners, one mode
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl

# The second round reads its own slew step's database and writes under
# its own names (HOLD_FIRST, HOLD_TAG).
set first   [expr {[info exists ::env(HOLD_FIRST)] ? $::env(HOLD_FIRST) : "eco_3_slew"}]
set tag     [expr {[info exists ::env(HOLD_TAG)] ? $::env(HOLD_TAG) : "eco_4_hold"}]
set touched [expr {[info exists ::env(HOLD_TOUCHED)] ? $::env(HOLD_TOUCHED) : "hold"}]
set input   [expr {$eco_mode eq "func" ? "$eco_dir/$first.odb" : "$eco_dir/${tag}_func.odb"}]
set corners {ss ff}
open_eco_checkpoint $input $corners
read_corner_spef $corners
read_mode_sdc $eco_mode

set before [snapshot]
foreach corner $corners { puts [report_limits hold_$eco_mode $eco_mode $corner] }

# ----------------------------------------------------------------------
# Repair by threshold swaps
# ----------------------------------------------------------------------

# On each path under the margin, the cell with the most setup slack (over
# 30 ps) goes one threshold slower. The swaps keep footprints, pins and
# wires, so the extracted parasitics hold; delay cells follow only where
# the swaps fall short.
set eco_hold_margin 2
set vt_frozen 1
source flow/vt_swap.tcl
set vt_swaps {}
foreach corner {ff ss} { vt_repair_hold $corner $eco_hold_margin 30 6 }

# ----------------------------------------------------------------------
# Delay cells where the swaps fall short
# ----------------------------------------------------------------------

# A path with no cell to swap (run 12: a flop's QN straight into another
# flop's SI, -1.2 ps at FF after the swaps) gets a delay cell in front of
# its endpoint, at the endpoint's flop, where the endpoint's setup slack
# keeps the guard. The cells are named holdN, the name that the ECO
# check counts as a hold buffer, and the passes add one cell an endpoint
# until the margin holds. The cell is a BUFx2 at the slowest threshold,
# as some of stepping A's hold cells are: the kit's HB delay cells all
# have the xp67 output stage, and run 13's tries left two outputs over
# the 110 ps limit at SS on a single scan-input load (HB1xp67 122.1 ps,
# HB4xp67 131.7 ps).
set hold_cell        [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_setup_guard 60
set hold_passes      3
if {$hold_cell eq "NULL"} { error "hold: no master BUFx2_ASAP7_75t_R" }
set hold_index 0
set block [ord::get_db_block]
proc next_hold_name {} {
  global hold_index block
  while {[$block findInst hold$hold_index] ne "NULL" || [$block findNet hold${hold_index}_net] ne "NULL"} { incr hold_index }
  return hold$hold_index
}
set delay_cells 0
for {set pass 1} {$pass <= $hold_passes} {incr pass} {
  set endpoints [dict create]
  foreach corner {ff ss} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_hold_margin] {
      set pin [get_full_name [get_property $path_end endpoint]]
      dict set endpoints $pin 1
    }
  }
  if {![dict size $endpoints]} break
  set added 0
  dict for {pin unused} $endpoints {
    set setup [get_property [get_pins $pin] slack_max]
    if {![string is double -strict $setup] || $setup < $hold_setup_guard} {
      puts "hold: $pin left as it is, setup slack $setup ps"
      continue
    }
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL"} { error "hold: no database pin for $pin" }
    set net_name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    insert_cell $hold_cell [next_hold_name] $net_name NULL $iterm [$iterm getInst]
    incr added
  }
  incr delay_cells $added
  puts "hold: delay pass $pass: [dict size $endpoints] endpoints under $eco_hold_margin ps, $added delay cells"
  if {!$added} break
}
puts "hold: $delay_cells delay cells added"

foreach corner $corners { puts [report_limits hold_$eco_mode $eco_mode $corner] }
record_touched $before ${touched}_$eco_mode
global_connect
write_db $eco_dir/${tag}_$eco_mode.odb
