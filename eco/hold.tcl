# ----------------------------------------------------------------------
# hold.tcl : hold repair at the fast and slow corners, one mode
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl

set input   [expr {$eco_mode eq "func" ? "$eco_dir/eco_3_slew.odb" : "$eco_dir/eco_4_hold_func.odb"}]
set corners {ss ff}
open_eco_checkpoint $input $corners
read_corner_spef $corners
read_mode_sdc $eco_mode

set before [snapshot]
foreach corner $corners { puts [report_limits hold_$eco_mode $eco_mode $corner] }

# ----------------------------------------------------------------------
# Repair with the delay cells
# ----------------------------------------------------------------------

# The platform's *xp* pattern bars the HB delay cells, and the plain
# buffers are barred here, so that every hold buffer is a delay cell.
# A small margin covers the new wires, which are timed on estimates until
# the routed database is extracted. The buffer cap keeps both modes within
# the stepping's share of touched instances.
set eco_hold_margin    2
set eco_buffer_percent 1.5
set_dont_use [get_lib_cells */BUF*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent -verbose
set_dont_use $hold_cells

foreach corner $corners { puts [report_limits hold_$eco_mode $eco_mode $corner] }
record_touched $before hold_$eco_mode
write_db $eco_dir/eco_4_hold_$eco_mode.odb
