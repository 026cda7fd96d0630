# ----------------------------------------------------------------------
# synth.tcl : synthesis of the remap unit to ASAP7 cells
# ----------------------------------------------------------------------

source flow/settings.tcl
file mkdir $build_dir/lib

# ----------------------------------------------------------------------
# Source list
# ----------------------------------------------------------------------

# Kit macros are read from Liberty as black boxes, so their simulation
# models are left out of the list.
if {[info exists ::env(RTL_FILES)]} {
  set files $::env(RTL_FILES)
} elseif {[file exists design.json]} {
  set handle [open design.json]
  regexp {"files"\s*:\s*\[([^\]]*)\]} [read $handle] -> quoted
  close $handle
  set files [regexp -all -inline {[^",\s]+} $quoted]
} else {
  set files [concat rtl/rmu_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/rmu_pkg.sv]]
}
set files [lmap path $files { expr {[file rootname [file tail $path]] in $macro_masters ? [continue] : $path} }]

# ----------------------------------------------------------------------
# Libraries at the slow corner
# ----------------------------------------------------------------------

# ABC reads no compressed Liberty, so a run-time copy is unpacked.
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

yosys read_slang --top $design {*}$files
yosys hierarchy -check -top $design
yosys setattr -set keep 1 t:ICGx1*

# ----------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------

yosys synth -top $design -flatten -noabc
yosys opt_clean -purge

# Flops are named after the register bit they hold, which keeps the
# netlist comparable with the RTL and readable in timing reports.
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------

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
# Netlist and counts
# ----------------------------------------------------------------------

yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
yosys tee -q -o $build_dir/synth_cells.txt stat {*}[concat {*}[lmap lib $all_libs { list -liberty $lib }]]
