# ----------------------------------------------------------------------
# place.tcl : timing-driven global placement
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 3_pdn.odb ss
read_sdc sdc/rmu_func.sdc

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjust
set_macro_extension 2

global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $build_dir/4_place.odb
