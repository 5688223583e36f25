# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed route on the global route's guides, and its antenna report
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/route_lib.tcl
file mkdir $build_dir/reports

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set route_name [file rootname [file tail $::env(DB_OUT)]]
set block [ord::get_db_block]

# No placement padding here: the tie cells were padded for the placer's
# legalizations, and only diodes are added below. A diode has no poly and no
# npc layer, so it may abut a conb_1 without breaking npc.2; with the padding
# set, check_placement stopped run route_l1_g on a diode beside
# u_ppm1/_953_ (DPL-0033) after a clean detailed route.
set_routing_layers -signal met1-met4 -clock met3-met4

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build_dir/reports/$route_name.drc.rpt
route_detailed $drc_report
write_db $build_dir/${route_name}_droute.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The pins that the wires leave over the ratio are reported here and get
# their diodes in the ECO round's antenna step (flow/eco_antenna.tcl),
# which routes only the nets that got one. The global route stage placed
# them on its guides until run route_l1_p, where its 1,129 diodes took the
# overflow from 0 to 46. repair_antennas on these wires placed 5,837 diodes
# (run route_l1_h).
check_antennas -report_file $build_dir/reports/$route_name.antenna.rpt
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
puts "route: $markers detailed-route markers left"

estimate_parasitics -global_routing
source flow/report_timing.tcl
source flow/timing_table.tcl

write_db $::env(DB_OUT)
