# ----------------------------------------------------------------------
# slew.tcl : data-net transition to stepping B's limit
# ----------------------------------------------------------------------

source eco/common.tcl
source eco/report.tcl

open_eco_checkpoint $eco_input ss
read_corner_spef ss
read_mode_sdc func

set block  [ord::get_db_block]
set before [snapshot]
puts [report_limits slew func ss]

# ----------------------------------------------------------------------
# Sizing and buffering
# ----------------------------------------------------------------------

# The resizer sizes or buffers each net as it finds best. Its options
# -pre_placement and -buffer_gain act ahead of placement, so none of them
# makes it size first on a routed database. The margin leaves room for
# the new wires, which are timed on estimates until the next extraction.
repair_design -slew_margin 5 -cap_margin $cap_margin

puts [report_limits slew func ss]
record_touched $before slew
write_db $eco_dir/eco_3_slew.odb
