# ----------------------------------------------------------------------
# load.tcl : views and checkpoints shared by every stage
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

proc liberty_files {corner} {
  global corner_files lib_dir vt_list macro_masters
  set files {}
  foreach vt $vt_list {
    foreach name [dict get $corner_files $corner] {
      lappend files $lib_dir/[string map [list %VT [string map {L LVT R RVT SL SLVT} $vt]] $name]
    }
  }
  foreach macro $macro_masters { lappend files $lib_dir/$macro.lib }
  return $files
}

# Liberty for the named corners; with two, both are timed in one session.
proc read_corners {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [liberty_files $corner] { read_liberty -corner $corner $file }
    }
  } else {
    foreach file [liberty_files $corners] { read_liberty $file }
  }
}

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

# A checkpoint with its libraries, parasitics settings and dont-use list
proc open_checkpoint {name corners} {
  global build_dir dont_use platform_dir layer_rc_m8 layer_rc_m9 signal_layers clock_layers clock_wire
  read_corners $corners
  read_db $build_dir/$name
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $layer_rc_m8
  set_layer_rc -layer M9 -resistance $layer_rc_m9
  set_wire_rc -clock -layer $clock_wire
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $dont_use
}
