# ----------------------------------------------------------------------------
# eco_route.tcl
# Detailed route of the ECO round's changed nets
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/route_lib.tcl
file mkdir $build_dir/reports

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set route_name [file rootname [file tail $::env(DB_OUT)]]
set_routing_layers -signal met1-met4 -clock met3-met4

# Changed nets on their new guides
set touched [read_net_names $block $::env(TOUCHED_IN)]
dict for {net_name net} $touched {
  $net clearGuides
}
set tech [ord::get_db_tech]
set stream [open $::env(GUIDES_IN)]
set count 0
while {[gets $stream line] >= 0} {
  lassign $line net_name layer via_layer x0 y0 x1 y1 congested
  set via [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
  odb::dbGuide_create [dict get $touched $net_name] [$tech findLayer $layer] $via \
    [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  incr count
}
close $stream
puts "eco: $count guides read for [dict size $touched] changed nets"

set drc_report $build_dir/reports/$route_name.drc.rpt
route_touched $block $touched $drc_report 6 $build_dir/${route_name}_attempt.odb
set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
puts "eco: $markers detailed-route markers left"

check_antennas -report_file $build_dir/reports/$route_name.antenna.rpt
estimate_parasitics -global_routing
source flow/report_timing.tcl
source flow/timing_table.tcl
write_db $::env(DB_OUT)
