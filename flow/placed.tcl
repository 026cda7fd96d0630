# ----------------------------------------------------------------------
# placed.tcl : repair and detailed placement at both corners
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 5_scan.odb {ss ff}
read_sdc sdc/rmu_func.sdc

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------

# Both modes hold scan_en and test_mode by case analysis, and the resizer
# skips constant nets, so they are released for the electrical repair.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------

# Hold is left to the stage after the clock tree, because with ideal
# clocks its slack says nothing about the built tree.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
write_db $build_dir/6_placed.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

source flow/report.tcl
