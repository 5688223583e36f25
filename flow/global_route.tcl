# ----------------------------------------------------------------------------
# global_route.tcl
# Global route and its timing
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/legalize_lib.tcl
source flow/route_lib.tcl
source flow/antenna_lib.tcl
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

# One-unit overflows remain where the data pins of bank 0's lower macros
# meet the gcell row over the macro edge (runs route_l1_d and route_l1_e: 12,
# all there; route_l1_i: 19 after the diodes and clock repeaters, all in the
# same gcell rows). Up to the limit below the stage goes on to detailed routing,
# which has the reserved capacity to resolve them, and each one is listed in
# the log.
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]

# One whole global route, its congestion report and the overflow limit.
proc route_global {congestion overflow_limit label} {
  file delete $congestion
  set ::route_log ""
  tee -variable ::route_log [list global_route -allow_congestion -congestion_report_file $congestion]
  set overflow [overflow_count $congestion $::route_log]
  if {$overflow > $overflow_limit} {
    puts [exec head -n 40 $congestion]
    write_db $::build_dir/[file rootname [file tail $::env(DB_OUT)]]_overflow.odb
    error "route: global route overflow $overflow $label, over the limit $overflow_limit, see $congestion"
  }
  if {$overflow} {
    puts "route: global route overflow $overflow $label, within the limit $overflow_limit:"
    puts [exec grep -E "comment|bbox" $congestion]
  }
}

pin_access
set congestion $build_dir/reports/$route_name.congestion.rpt
route_global $congestion $overflow_limit "before the diodes"

# ----------------------------------------------------------------------------
# Long clock wires and antenna diodes
# ----------------------------------------------------------------------------

# Clock nets whose sinks see more than 0.20 ns of slew at the slow corner on
# the guides' parasitics get repeaters or a stronger driver
# (flow/clock_leaf_lib.tcl); the ECO round does the same again on sign-off's
# extraction. Each gate pin that the guides put over the antenna ratio with
# no diffusion on its layer gets one diode beside it (flow/antenna_lib.tcl).
# Both are read before any edit: after insert_buffer the antenna checker
# found no global route (ANT-0008). The new cells are legalized with the
# others, then the whole global route runs again: repair_antennas' own
# incremental route after its diodes had not ended after 14 minutes
# (route_l1_f) and over an hour (route_l1_e). Its jumpers, tried alone on
# these guides, mended 117 of 1,163 nets. The detailed route's wires are
# checked again in flow/detail_route.tcl.
estimate_parasitics -global_routing
set clock_plan [clock_leaf_plan $block 0.20]
set antenna_report $build_dir/reports/$route_name.antenna_guides.rpt
check_antennas -report_file $antenna_report

set diodes [place_antenna_diodes $block $antenna_report $diode_master 500 antenna_diode]
estimate_parasitics -placement
set clock_cells [clock_leaf_apply $block $clock_plan 300 sky130_fd_sc_hd__clkbuf_8]
puts "route: [move_off_macros $block [concat $clock_cells $diodes]] cells moved off the macros"
detailed_placement
check_placement -verbose
global_connect

route_global $congestion $overflow_limit "after the diodes"
check_antennas -report_file $build_dir/reports/$route_name.antenna_diodes.rpt

# ----------------------------------------------------------------------------
# No repair on global-route parasitics
# ----------------------------------------------------------------------------

# Timing is repaired after the tree (flow/cts.tcl) and again in the ECO round
# on sign-off's extracted parasitics (flow/eco.tcl), not here. In run
# route_l1_e repair on global-route parasitics brought clk from -2.187 to
# -0.114 ns, but legalizing its 407 new buffers and 335 resized cells in the
# crowded mouth of bank 0's channel and the hub centre raised the overflow
# from 12 to 193, and the incremental route that followed detoured nets round
# them: clk fell to -3.372 ns, and antenna repair then stalled in the
# incremental maze route.

# ----------------------------------------------------------------------------
# Global-route reports
# ----------------------------------------------------------------------------

# The database keeps the route guides, which the detailed route stage reads.
estimate_parasitics -global_routing
source flow/report_timing.tcl
source flow/timing_table.tcl
write_db $::env(DB_OUT)
write_guides $build_dir/$route_name.guide
