# ----------------------------------------------------------------------------
# detail_route.tcl
# Detailed route and antenna repair on the global route's guides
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

# Antennas are repaired on the detailed route's wires, not on the guides,
# in up to three rounds (flow/route_lib.tcl). In
# runs route_l1_e and route_l1_f, repair on the guides found about 1,600 nets
# over the ratio, inserted over 5,300 diodes, still left about 1,400, and the
# incremental global route that followed had not ended after 14 minutes (over
# an hour in route_l1_e). Each round here places diodes beside the gates of
# the nets still over the ratio and routes again; the SRAM inputs carry the
# gate area of the flow's LEF copy, so nets into the macros are repaired too.
repair_antenna_rounds $drc_report $build_dir/reports/$route_name.antenna.rpt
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
