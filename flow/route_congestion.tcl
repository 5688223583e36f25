# ----------------------------------------------------------------------------
# route_congestion.tcl
# Whole global route of a database, to measure its congestion
# ----------------------------------------------------------------------------

# Reads DB_IN (for example the ECO round's edited database, written before
# its detailed route), routes every net globally with the global route
# stage's layers and reserved capacity, and prints the overflow and the
# congested gcells. It writes no database.

source flow/common.tcl
source flow/route_lib.tcl
file mkdir $build_dir/reports

set name [file rootname [file tail $::env(DB_IN)]]
route_layer_settings
set congestion $build_dir/reports/$name.whole_route.congestion.rpt
file delete $congestion
set ::route_log ""
tee -variable ::route_log [list global_route -allow_congestion -congestion_report_file $congestion]
set overflow [overflow_count $congestion $::route_log]
puts "route_congestion: $name overflow $overflow"
if {$overflow} {
  puts [exec grep -E "comment|bbox" $congestion]
}
