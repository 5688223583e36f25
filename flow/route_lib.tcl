# ----------------------------------------------------------------------------
# route_lib.tcl
# Detailed routing with antenna repair, shared by the route stage and the ECO
# ----------------------------------------------------------------------------

set diode_master sky130_fd_sc_hd__diode_2

proc route_detailed {drc_report} {
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -verbose 1
}

# Up to three rounds: diodes beside the gates of the nets still over the
# ratio, then a detailed route again. The antenna report is written last.
proc repair_antenna_rounds {drc_report antenna_report} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $::diode_master -iterations 1 -ratio_margin 30
    check_placement -verbose
    global_connect
    route_detailed $drc_report
  }
  check_antennas -report_file $antenna_report
}
