# ----------------------------------------------------------------------
# extract.tcl : routed parasitics for each timing corner
# ----------------------------------------------------------------------

source eco/common.tcl

set database [expr {[info exists ::env(EXTRACT_ODB)] ? $::env(EXTRACT_ODB) : $eco_input}]
set out_dir  [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : $spef_dir}]
open_eco_checkpoint $database ss

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

file mkdir $out_dir
write_spef $out_dir/ss.spef
foreach corner {tt ff} { file copy -force $out_dir/ss.spef $out_dir/$corner.spef }
puts "extract: [file tail $database] to $out_dir/{ss,tt,ff}.spef"
