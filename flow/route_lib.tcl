# ----------------------------------------------------------------------------
# route_lib.tcl
# Detailed routing, shared by the route stage and the ECO
# ----------------------------------------------------------------------------

set diode_master sky130_fd_sc_hd__diode_2

proc route_detailed {drc_report} {
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -verbose 1
}

# A detailed route on a routed database can stop with DRT-1231, a pin
# without an access point, on a net that the edits did not touch (the ECO
# probe on the first routed layout stopped so in its third iteration, on a
# register's RESET_B). The nets of that pin's cell then lose their wires,
# get guides from an incremental global route, and the route runs again, up
# to `attempts` times. Any other error stops the stage.
proc route_detailed_recovering {block drc_report attempts} {
  for {set attempt 1} {1} {incr attempt} {
    set ::route_log ""
    if {![catch {tee -variable ::route_log [list route_detailed $drc_report]} message]} {
      return
    }
    if {$attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $::route_log -> pin]} {
      error "route: detailed route stopped ($message) after $attempt attempts"
    }
    set sep [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$sep - 1}]]]
    if {$inst eq "NULL"} {
      error "route: no cell for $pin"
    }
    global_route -start_incremental
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    global_route -end_incremental -allow_congestion
    puts "route: no access point on $pin; $cleared nets of its cell routed again (attempt [expr {$attempt + 1}])"
  }
}
