# ----------------------------------------------------------------------
# sizes.tcl : drive strengths of the kit's cells
# ----------------------------------------------------------------------

# Drive strength from a cell name: x1p5 -> 1.5, xp67 -> 0.67, x6f -> 6
proc drive_of {name} {
  if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base drive fast vt]} { return "" }
  set value [string map {p .} $drive]
  if {[string index $value 0] eq "."} { set value 0$value }
  return [list $base $value $fast $vt]
}

# The next larger cell of the same function and threshold with the same
# signal pins, or NULL
proc next_size {master} {
  set own [drive_of [$master getName]]
  if {$own eq ""} { return NULL }
  lassign $own base drive fast vt
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  set best NULL
  set best_key ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [drive_of [$candidate getName]]
      if {$other eq ""} continue
      lassign $other obase odrive ofast ovt
      if {$obase ne $base || $ovt ne $vt} continue
      set key [expr {$odrive + ($ofast eq "f" ? 0.01 : 0)}]
      if {$key <= $drive + ($fast eq "f" ? 0.01 : 0)} continue
      if {[lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] ne $pins} continue
      if {$best_key eq "" || $key < $best_key} {
        set best $candidate
        set best_key $key
      }
    }
  }
  return $best
}
