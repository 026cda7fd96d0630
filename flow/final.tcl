# ----------------------------------------------------------------------
# final.tcl : fill, final database, DEF and netlist
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 9_fix.odb ss

filler_placement $fill_cells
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
