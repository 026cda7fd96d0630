# ----------------------------------------------------------------------
# unit_size.tcl : synthesis with each unit kept, for the size table
# ----------------------------------------------------------------------

source flow/settings.tcl
file mkdir $build_dir/lib

# ----------------------------------------------------------------------
# Sources and libraries, as the flow reads them
# ----------------------------------------------------------------------

set handle [open design.json]
regexp {"files"\s*:\s*\[([^\]]*)\]} [read $handle] -> quoted
close $handle
set files [regexp -all -inline {[^",\s]+} $quoted]
set files [lmap path $files { expr {[file rootname [file tail $path]] in $macro_masters ? [continue] : $path} }]

proc unpacked {name} {
  global lib_dir build_dir
  set target $build_dir/lib/[file rootname [file tail $name]]
  if {[file extension $name] ne ".gz"} { return $lib_dir/$name }
  if {![file exists $target]} { exec gzip -dc $lib_dir/$name > $target }
  return $target
}

set synth_libs {}
foreach name [dict get $corner_files ss] {
  lappend synth_libs [unpacked [string map [list %VT [string map {L LVT R RVT SL SLVT} $synth_vt]] $name]]
}
set seq_lib [lsearch -inline $synth_libs *SEQ*]
set comb_libs [lsearch -all -inline -not $synth_libs *SEQ*]

set all_libs [lmap macro $macro_masters { string cat $lib_dir/ $macro .lib }]
foreach vt $vt_list {
  foreach name [dict get $corner_files ss] {
    lappend all_libs [unpacked [string map [list %VT [string map {L LVT R RVT SL SLVT} $vt]] $name]]
  }
}
foreach lib $all_libs {
  yosys read_liberty -lib -ignore_miss_func $lib
}

# ----------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------

yosys read_slang --keep-hierarchy --top $design {*}$files
yosys hierarchy -check -top $design
yosys setattr -set keep 1 t:ICGx1*

# Each unit instance that the top module holds keeps its boundary, and
# everything below it is flattened into it. The elaborator names a module
# after its instance, so a unit is matched by its prefix.
set units {
  rmu_async_fifo rmu_front_end rmu_issue rmu_line_slots rmu_dc_array
  rmu_pass_pipe rmu_elem_gen rmu_xbar_fwd rmu_tlb_bank rmu_xbar_ret
  rmu_miss_table rmu_walker rmu_events
}
foreach unit $units {
  yosys setattr -mod -set keep_hierarchy 1 ${unit}\$*
}

# ----------------------------------------------------------------------
# Generic synthesis and mapping
# ----------------------------------------------------------------------

yosys synth -top $design -flatten -noabc
yosys opt_clean -purge

set dont_use_args [concat {*}[lmap pattern $dont_use { list -dont_use $pattern }]]
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt -purge
yosys abc -D $synth_period {*}[concat {*}[lmap lib $comb_libs { list -liberty $lib }]] {*}$dont_use_args
yosys opt_clean -purge

yosys setundef -zero
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf {*}$synth_buffer
yosys opt_clean -purge
yosys check -assert

# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

yosys tee -q -o $build_dir/unit_size.txt stat -top $design {*}[concat {*}[lmap lib $all_libs { list -liberty $lib }]]
yosys tee -q -o $build_dir/unit_size.json stat -json -top $design {*}[concat {*}[lmap lib $all_libs { list -liberty $lib }]]
