# ----------------------------------------------------------------------
# review_runs.tcl : the flow runs that the review table asks for
# ----------------------------------------------------------------------

# Finding 10: timing of the paths that end at the TLB macro address
# pins, which the crossbar drives, at the slow corner. Finding 11: clock transition at every
# clock pin (registers, clock gates, macros) after the tree, at both
# corners. Reads CHECKPOINT from the build folder, with global-route
# parasitics where the database has routes, placement estimates before.
# Prints lines starting with 'review:' and fails when a section can't
# be measured.

source flow/load.tcl
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "final.odb"}]
open_checkpoint $checkpoint {ss ff}
set ::clock_tree_built 1
read_sdc sdc/rmu_func.sdc
if {[string match 7_* $checkpoint]} {
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  estimate_parasitics -global_routing
  set parasitics "global-route estimates"
}
puts "review: $checkpoint with $parasitics"

# ----------------------------------------------------------------------
# Finding 10: paths to the TLB address pins
# ----------------------------------------------------------------------

set address_pins [get_pins -quiet gen_bank*u_macro/addr_in*]
if {[llength $address_pins] == 0} { error "review: no TLB address pins found" }
set paths [find_timing_paths -to $address_pins -path_delay max -corner ss -group_path_count 1]
if {[llength $paths] == 0} { error "review: no path to a TLB address pin" }
set path [lindex $paths 0]
puts [format "review: finding 10: worst path to a TLB address pin at SS: slack %.1f ps, from %s to %s" \
  [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -to $address_pins -path_delay max -corner ss -digits 1

# ----------------------------------------------------------------------
# Finding 11: clock transition at clock pins
# ----------------------------------------------------------------------

set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {![get_property $pin is_clock]} continue
  lappend clock_pins $pin
}
if {[llength $clock_pins] == 0} { error "review: no clock pins found" }
# slew_max is the worst over the loaded corners, which is the slow one
set worst 0
set worst_pin ""
set over 0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew]} { error "review: no slew at [get_full_name $pin]" }
  if {$slew > 60.0} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "review: finding 11: %d clock pins, worst transition %.1f ps at %s, %d above 60 ps (worst corner)" \
  [llength $clock_pins] $worst $worst_pin $over]
