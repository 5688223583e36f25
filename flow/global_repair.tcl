# ----------------------------------------------------------------------------
# global_repair.tcl
# Repair after the antenna diodes, on the guides, in a session of its own
# ----------------------------------------------------------------------------

# The global route stage (flow/global_route.tcl) ends with the antenna
# diodes, whose load costs setup on the nets that they join. In the session
# that placed them the resizer stops on their incremental parasitics
# (EST-0104); read back from the database with its guides, the same repair
# round runs. On route_l1_s's placement with 12,025 diodes it took setup from
# -0.765 to +0.017 ns and hold from -0.115 to +0.010 ns, with no overflow, 316
# cells changed and 27 nets left over the antenna ratio on the guides.

source flow/route_session.tcl

route_layer_settings
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]
set congestion $build_dir/reports/$route_name.congestion.rpt
set reports $build_dir/reports/$route_name

estimate_parasitics -global_routing
puts [format "route: after the diodes setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
if {[worst_slack -max] < 0.0 || [worst_slack -min] < 0.0} {
  set overflow [repair_round $block $tie_master $congestion "the repair after the diodes" \
    $reports.congestion_repair.rpt]
} else {
  # An incremental route with no edit reroutes nothing and reports the
  # overflow of the guides as they stand.
  global_route -start_incremental
  set overflow [route_global $congestion none "with no repair" $reports.congestion_repair.rpt incremental]
}
global_connect
check_placement -verbose

file delete $build_dir/reports/$route_name.limits
route_limit $overflow $overflow_limit "at the end of the repair" $reports.congestion_repair.rpt
check_antennas -report_file $build_dir/reports/$route_name.antenna_guides.rpt

# ----------------------------------------------------------------------------
# Global-route reports
# ----------------------------------------------------------------------------

# The database keeps the route guides, which the detailed route stage reads.
source flow/route_reports.tcl
