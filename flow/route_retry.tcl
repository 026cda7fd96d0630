# ----------------------------------------------------------------------
# route_retry.tcl : detailed routing of a routed database, with retries
# ----------------------------------------------------------------------
#
# Run again on a routed database, the router can stop with DRT-1231 (a pin
# without an access point) on a pin whose own net's wires block every
# access: run 06's route-fix stage stopped so, seven minutes in, on
# u_dc_array.gen_set[188].plru[0]_reg/SE. The error names the pin only in
# the log, so the stage's own log is read: the wires of the net on each
# named pin are destroyed, and the router runs again.
#
# route_with_retry log attempts args
#   log       the stage's log file, which holds the router's messages
#   attempts  runs of the router at most
#   args      the arguments of detailed_route

proc access_errors {log} {
  set pins {}
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

proc route_with_retry {log attempts args} {
  set block [ord::get_db_block]
  set handled [dict create]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$args} message]} {
      puts "route: attempt $attempt finished"
      return
    }
    puts "route: attempt $attempt stopped: [lindex [split $message \n] 0]"
    if {![string match *DRT-1231* $message]} { error $message }
    if {$attempt >= $attempts} { error "route: $attempts attempts stopped on DRT-1231" }
    if {![file exists $log]} { error "route: log $log is missing, so the pin of DRT-1231 is unknown" }
    set cleared 0
    foreach pin [access_errors $log] {
      if {[dict exists $handled $pin]} continue
      dict set handled $pin 1
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set term [string range $pin [expr {$slash + 1}] end]
      # The database keeps the escapes of the names as the log prints them
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "route: DRT-1231 names $pin, and no instance $inst_name exists" }
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route: DRT-1231 names $pin, which has no net" }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
        puts "route: wires of [$net getName] destroyed for $pin"
      } else {
        puts "route: [$net getName] on $pin has no wires"
      }
    }
    if {!$cleared} { error "route: DRT-1231 names no pin with a routed net that was not already cleared" }
  }
}
