# ----------------------------------------------------------------------
# final.tcl : fill, final database, DEF and netlist
# ----------------------------------------------------------------------

# FINAL_INPUT  routed database in the build folder: 9_clock_swap.odb for
#              stepping A, 9_post.odb for stepping B's ECO

source flow/load.tcl
if {![info exists ::env(FINAL_INPUT)]} { error "final: FINAL_INPUT not set" }
open_checkpoint $::env(FINAL_INPUT) ss

# The filler placer fills each threshold's implant with its own cells
# (DPL-0050 with the RVT fillers alone), so every threshold's fillers
# are given.
set vt_fill_cells {}
foreach vt $vt_list {
  foreach cell $fill_cells { lappend vt_fill_cells [regsub {_R$} $cell "_$vt"] }
}
filler_placement $vt_fill_cells
check_placement -verbose
global_connect

# The DEF is written before any extraction, which would drop the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v
puts "final: database, DEF and netlist written"
