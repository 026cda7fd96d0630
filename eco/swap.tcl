# ----------------------------------------------------------------------
# swap.tcl : threshold swaps on the routed and extracted ECO
# ----------------------------------------------------------------------

# The third round's routed database (run 16) read one data pin over
# 110 ps at SS, _153946_/B at 113.4 ps, on its own extraction. As in
# stepping A's post-route stage, every corner gets the driver swaps to
# the fastest threshold, and then a net still within 3 ps of the limit
# has its loads moved one threshold slower (smaller input pins) where
# their setup slack keeps 10 ps. Flops, macros and clock cells keep
# stepping A's cells. Swaps keep footprints, pins and wires, so the
# extraction of the routed database still holds.

source eco/common.tcl
source eco/report.tcl

set input  [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "9_post"}]
set output [expr {[info exists ::env(SWAP_OUTPUT)] ? $::env(SWAP_OUTPUT) : "eco_r3_8_swap"}]
set corners {ss tt ff}
open_eco_checkpoint $eco_dir/$input.odb $corners
read_corner_spef $corners
read_mode_sdc func

set before [snapshot]
foreach corner $corners { puts [report_limits swap func $corner] }

set vt_frozen 1
source flow/vt_swap.tcl
set vt_swaps {}
foreach corner $corners { vt_repair_slew $corner {scan_en 0 test_mode 0} ${output}_slew_$corner.rpt }
foreach corner $corners { vt_repair_slew_loads $corner {scan_en 0 test_mode 0} 110 3 10 4 ${output}_slew_loads_$corner.rpt }

foreach corner $corners { puts [report_limits swap func $corner] }
record_touched $before r3_swap
write_db $eco_dir/$output.odb
