# ----------------------------------------------------------------------
# common.tcl : views and checkpoints of the stepping B ECO
# ----------------------------------------------------------------------

source flow/load.tcl

set eco_dir      [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/rmu_b"}]
set eco_input    [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "build/rmu/9_clock_swap.odb"}]
set eco_mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set spef_dir     [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$eco_dir/spef"}]

# The flow's settings name the slow and fast views only
dict set corner_files tt {asap7sc7p5t_AO_%VT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_%VT_TT_nldm_220122.lib.gz
  asap7sc7p5t_OA_%VT_TT_nldm_211120.lib.gz asap7sc7p5t_SEQ_%VT_TT_nldm_220123.lib
  asap7sc7p5t_SIMPLE_%VT_TT_nldm_211120.lib.gz}

# ----------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------

# Corners are named even when one is read, so that every report and
# parasitics file can name its scene.
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
  }
}

# open_checkpoint reads from the build folder, so it is pointed at the
# database's own folder for the call.
proc open_eco_checkpoint {path corners} {
  global build_dir
  set flow_build_dir $build_dir
  set build_dir [file dirname $path]
  open_checkpoint [file tail $path] $corners
  set build_dir $flow_build_dir
}

proc read_mode_sdc {mode} {
  set ::clock_tree_built 1
  read_sdc sdc/rmu_b_$mode.sdc
}

# One extraction serves every corner, because the kit's rules hold a
# single process corner. Each corner still reads its own copy.
proc read_corner_spef {corners} {
  global spef_dir
  foreach corner $corners { read_spef -corner $corner $spef_dir/$corner.spef }
}
