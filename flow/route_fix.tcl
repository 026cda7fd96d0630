# ----------------------------------------------------------------------
# route_fix.tcl : further router iterations on the routed database
# ----------------------------------------------------------------------

# The route stage stops after its capped iterations with violations left
# (run 05: 1,624 after four). Run again on the routed database, the
# router keeps the wires it has and reworks the regions around the
# violations, so this stage costs a fraction of the first.

source flow/load.tcl
open_checkpoint 9_route.odb ss
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc

set fix_end_iter 12

source flow/route_retry.tcl
route_with_retry $build_dir/9_fix.log 6 {SE} \
  -droute_end_iter $fix_end_iter \
  -output_drc $build_dir/9_fix_drc.rpt \
  -drc_report_iter_step 4 \
  -verbose 1

check_antennas -report_file $build_dir/9_fix_antenna.rpt

write_db $build_dir/9_fix.odb
