# ----------------------------------------------------------------------
# route_estimate.tcl : global route of the placed database for congestion
# ----------------------------------------------------------------------

source flow/load.tcl
open_checkpoint 6_placed.odb ss

set_global_routing_layer_adjustment [join $signal_layers -] $route_adjust
global_route -verbose -allow_congestion -congestion_report_file $build_dir/6_placed_congestion.rpt
