# ----------------------------------------------------------------------------
# global_route.tcl
# Global route and its timing
# ----------------------------------------------------------------------------

source flow/route_session.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Routing layers and reserved capacity (flow/route_lib.tcl).
route_layer_settings

# Overflow limits (ROUTE_FIRST_OVERFLOW_LIMIT and ROUTE_OVERFLOW_LIMIT in the
# Makefile): the first whole route is held to the first, and the route whose
# guides go to the detailed route (this stage's last, or the repair
# session's, flow/global_repair.tcl) to the second; the incremental routes
# between them only report theirs. Each held figure goes to the stage's
# limits file (route_limit in flow/route_lib.tcl), and a route over its limit
# is a miss of the own check route_limits at sign-off, not a stop.
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]
# ROUTE_FIRST_OVERFLOW_LIMIT, where set, holds the first whole route to a
# limit of its own: the repair rounds route the congested nets again, and
# the repair session's last route is still held to ROUTE_OVERFLOW_LIMIT.
set first_limit [expr {[info exists ::env(ROUTE_FIRST_OVERFLOW_LIMIT)] && $::env(ROUTE_FIRST_OVERFLOW_LIMIT) ne "" ? $::env(ROUTE_FIRST_OVERFLOW_LIMIT) : $overflow_limit}]

file delete $build_dir/reports/$route_name.limits
pin_access
set congestion $build_dir/reports/$route_name.congestion.rpt
set reports $build_dir/reports/$route_name
set overflow [route_global $congestion $first_limit "at the first route" $reports.congestion_first.rpt]

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------

# Clock nets whose sinks see more than 0.20 ns of slew at the slow corner on
# the guides' parasitics get repeaters or a stronger driver
# (flow/clock_leaf_lib.tcl); the ECO round does the same again on sign-off's
# extraction. Every other cell stays where it is while the new cells are
# legalized (flow/legalize_lib.tcl), and only the nets that they touch are
# routed again, incrementally.
estimate_parasitics -global_routing
set clock_plan [clock_leaf_plan $block 0.20]
global_route -start_incremental
set before [placement_snapshot $block]
# insert_buffer on the guides' parasitics asks the detailed placer for a
# legal place before any legalization has set up its grid, and the session
# stopped there with a floating-point exception (dpl::Opendp::pointOffMacro);
# the repeaters are inserted on placement parasitics, as before that run.
estimate_parasitics -placement
set clock_cells [clock_leaf_apply $block $clock_plan 300 sky130_fd_sc_hd__clkbuf_8]
legalize_changed $block $before $tie_master
check_placement -verbose
global_connect
set overflow [route_global $congestion none "after the clock repeaters" \
  $reports.congestion_clock.rpt incremental]

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Setup read about 3 ns worse on the guides' parasitics than after the tree
# (route_l1_i: -3.153 ns against +0.021), since the router detours nets round
# the hub's centre; the clock repeaters above leave hold misses. Repair runs
# here on the guides, so that the detailed route starts with timing nearly
# met and the ECO round stays small. In run route_l1_e such a repair raised
# the overflow from 12 to 193, because legalizing its cells moved their
# neighbours in the crowded mouth of bank 0's channel: here every unchanged
# cell is locked while the new and resized cells are legalized
# (flow/legalize_lib.tcl), and only their nets are routed again, by an
# incremental global route.
#
# In run route_l1_q (this stage with two repair rounds, without diodes) the
# first round's incremental route ended at 2, the second's at 2 again, and
# a whole route of the repaired placement at 44, mostly at bank 0's lower
# macro's corner, where repair_design's buffer wire16812 left a net from
# x = 826 to 1,561 um round the macro. Those loops came from the capacity
# reserved on met1 and met2 (runs/route_detour.rst); with the present
# reservation the rounds run again, and route_l1_s ended two of them at
# +0.015 ns with no overflow. ROUTE_REPAIR_ROUNDS is 1 in the Makefile: in
# route_l1_al a second round stopped on GRT-0229, an underflow of the
# incremental route's edge usage (runs/route_rtl_b33672b.rst).
set repair_rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 0}]
for {set round 1} {$round <= $repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  if {[worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0} {
    break
  }
  set overflow [repair_round $block $tie_master $congestion "repair round $round" \
    $reports.congestion_repair$round.rpt]
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas on the guides
# ----------------------------------------------------------------------------

# Every detailed route in this build draws every net again, so a round of
# diodes after it costs a second whole route (2 to 4 hours). The diodes go in
# here, on the guides, with a margin of 30% on the ratio so that the detailed
# route's longer wires stay within it; the router places and routes them
# incrementally. In run route_l1_p, with met1 and met2 reserved at 0.40 and
# 0.30, this took the overflow from 0 to 46 (1,129 diodes); the reservation
# is now 0.30 and 0.20. On route_l1_s's guides, 12,025 diodes took 1,025
# nets over the ratio to 21 with no overflow, but setup from +0.015 to
# -0.765 ns (an a21o_1 in u_jacobi driving 118 fF at 1.5 ns of slew): their
# load is repaired in a session of its own (flow/global_repair.tcl), since
# the resizer stops on the incremental parasitics of the cells that
# repair_antennas added in this one (EST-0104). Put ahead of the repair
# rounds instead, the diodes left no legal site for a repeater of
# repair_design (DPL-0036, wire16713 in route_l1_s's placement).
# ROUTE_ANTENNA_ITERATIONS = 0 turns the step off.
set antenna_iterations [expr {[info exists ::env(ROUTE_ANTENNA_ITERATIONS)] ? $::env(ROUTE_ANTENNA_ITERATIONS) : 0}]
if {$antenna_iterations > 0} {
  check_antennas -report_file $build_dir/reports/$route_name.antenna_guides_before.rpt
  set before [llength [$block getInsts]]
  repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin 30
  puts "route: antenna repair on the guides added [expr {[llength [$block getInsts]] - $before}] cells"
  check_placement -verbose
  global_connect
  # An incremental route with no edit reroutes nothing and reports the
  # overflow of the guides as they stand.
  global_route -start_incremental
  set overflow [route_global $congestion none "after the antenna repair" \
    $reports.congestion_antenna.rpt incremental]
}

# ----------------------------------------------------------------------------
# Overflow at the end of the stage
# ----------------------------------------------------------------------------

# The guides that the detailed route reads are those of the repair session
# (flow/global_repair.tcl), whose last route the limit holds; this stage's
# last route only reports its overflow. In run route_l1_u the repair rounds
# left 1 (one gcell in the hub, 19 tracks used of 18) and the diodes kept it;
# the repair session's incremental route ended at 0.
puts "route: global route overflow $overflow at the end of the stage"
# Without the repair session (ROUTE_REPAIR_SESSION=0) these guides go to the
# detailed route, so the limit holds them here.
if {[info exists ::env(ROUTE_REPAIR_SESSION)] && $::env(ROUTE_REPAIR_SESSION) == 0} {
  route_limit $overflow $overflow_limit "at the end of the stage" $congestion
}
check_antennas -report_file $build_dir/reports/$route_name.antenna_guides.rpt

# ----------------------------------------------------------------------------
# Global-route reports
# ----------------------------------------------------------------------------

# The database keeps the route guides; the repair session reads it
# (flow/global_repair.tcl).
source flow/route_reports.tcl
