# ----------------------------------------------------------------------
# wrong_pin_side.tcl : settings with the fabric link on the east edge
# ----------------------------------------------------------------------

source flow/settings.tcl

set pin_sides [linsert $pin_sides 0 {fab_* east}]
