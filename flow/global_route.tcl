# ----------------------------------------------------------------------------
# global_route.tcl
# Global route and its timing
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/legalize_lib.tcl
source flow/route_lib.tcl
source flow/clock_leaf_lib.tcl
file mkdir $build_dir/reports

if {$flow_corners ne "slow fast"} {
  error "route: set FLOW_CORNERS to \"slow fast\" for setup and hold repair"
}

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set route_name [file rootname [file tail $::env(DB_OUT)]]
set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2 in the GDS. The SRAM port 1 ties are
# placed and fixed by the floorplan with free sites beside them, so only the
# others get padding.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master && ![$inst isFixed]} {
    dpl::set_padding_inst $inst 1 1
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Routing layers and reserved capacity (flow/route_lib.tcl).
route_layer_settings

# The global route must end without overflow before the detailed route
# (ROUTE_OVERFLOW_LIMIT, 0 in the Makefile). The first whole route and the
# stage's last route are held to the limit; the incremental routes between
# them only report theirs. Over the limit the stage writes its database
# with the guides for inspection and stops.
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]

# A global route, whole or the end of an incremental one, its congestion
# report and, unless the limit is "none", the overflow limit. Returns the
# overflow. The router writes an incremental route's report to the file
# named in the session's first global_route call, not to one named at
# -end_incremental (run route_l1_p wrote its repair round's report over the
# first one), so every call names the same file, and each report is kept
# under its own name afterwards.
proc route_global {congestion overflow_limit label kept {mode whole}} {
  file delete $congestion
  set ::route_log ""
  if {$mode eq "whole"} {
    set command [list global_route -allow_congestion -congestion_report_file $congestion]
  } else {
    set command [list global_route -end_incremental -allow_congestion -congestion_report_file $congestion]
  }
  tee -variable ::route_log $command
  set overflow [overflow_count $congestion $::route_log]
  file delete $kept
  if {[file exists $congestion]} {
    file copy $congestion $kept
  }
  if {$overflow_limit ne "none" && $overflow > $overflow_limit} {
    puts [exec head -n 40 $congestion]
    write_db $::build_dir/[file rootname [file tail $::env(DB_OUT)]]_overflow.odb
    error "route: global route overflow $overflow $label, over the limit $overflow_limit, see $kept"
  }
  puts "route: global route overflow $overflow $label"
  if {$overflow} {
    puts [exec grep -E "comment|bbox" $congestion]
  }
  return $overflow
}

pin_access
set congestion $build_dir/reports/$route_name.congestion.rpt
set reports $build_dir/reports/$route_name
set overflow [route_global $congestion $overflow_limit "at the first route" $reports.congestion_first.rpt]

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------

# Clock nets whose sinks see more than 0.20 ns of slew at the slow corner on
# the guides' parasitics get repeaters or a stronger driver
# (flow/clock_leaf_lib.tcl); the ECO round does the same again on sign-off's
# extraction. Every other cell stays where it is while the new cells are
# legalized (flow/legalize_lib.tcl), and only the nets that they touch are
# routed again, incrementally.
#
# The stage used to put one antenna diode here beside each gate pin that
# the guides left over the ratio: in run route_l1_p its 1,129 diodes took
# the overflow from 0 to 46, mostly where bank 0's channel meets the hub,
# and the repair rounds below left 1. The diodes now go in after the
# detailed route, on the routed wires (flow/detail_route.tcl).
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
# x = 826 to 1,561 um round the macro. The rounds are therefore off unless
# ROUTE_REPAIR_ROUNDS asks for them (0 in the Makefile); timing is repaired
# by the ECO round on sign-off's extraction (flow/eco.tcl).
set repair_rounds [expr {[info exists ::env(ROUTE_REPAIR_ROUNDS)] ? $::env(ROUTE_REPAIR_ROUNDS) : 0}]
set repair_margin_setup 0.10
set repair_margin_hold  0.10
for {set round 1} {$round <= $repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  if {[worst_slack -max] >= 0.0 && [worst_slack -min] >= 0.0} {
    break
  }
  global_route -start_incremental
  set before [placement_snapshot $block]
  repair_design
  repair_timing -setup -setup_margin $repair_margin_setup -repair_tns 100
  # Hold is repaired on placement parasitics: on the guides' parasitics the
  # resizer routes each new buffer's nets again in the congested grid, and
  # the hold repair of run route_l1_n had not ended after 25 minutes. Hold
  # paths are short, and their misses here come from the clock arrivals.
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $repair_margin_hold
  legalize_changed $block $before $tie_master
  puts "route: repair round $round changed [llength [changed_cells $block $before]] cells,\
    [llength [added_cells $block $before]] of them added"
  set overflow [route_global $congestion none "after repair round $round" \
    $reports.congestion_repair$round.rpt incremental]
}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Overflow at the end of the stage
# ----------------------------------------------------------------------------

# The guides that the detailed route reads are those of the last route,
# which the limit holds. Incremental routes with no edit between them
# change nothing (a probe on route_l1_q's database: 44 four times over).
if {$overflow > $overflow_limit} {
  write_db $build_dir/${route_name}_overflow.odb
  error "route: global route overflow $overflow at the end of the stage, over the limit $overflow_limit"
}
puts "route: global route overflow $overflow at the end of the stage"
check_antennas -report_file $build_dir/reports/$route_name.antenna_guides.rpt

# ----------------------------------------------------------------------------
# Global-route reports
# ----------------------------------------------------------------------------

# The database keeps the route guides, which the detailed route stage reads.
estimate_parasitics -global_routing
source flow/report_timing.tcl
source flow/timing_table.tcl
write_db $::env(DB_OUT)
write_guides $build_dir/$route_name.guide
