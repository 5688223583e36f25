# ----------------------------------------------------------------------------
# route_session.tcl
# Session set-up shared by the global route, its repair session and the ECO
# round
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

# Shift mode is repaired too: with the test pins free, the scan links and
# the reset pins' paths through the synchronizer bypass (bounded to one clk
# period in both modes) are timed at the func clocks, which are faster than
# shift's. signoff_l1_r3 found hold misses on scan links (-0.393 ns at ss)
# and recovery misses through the bypass (-0.148 ns in shift) that the func
# mode alone does not show.
unset_case_analysis [get_ports {scan_en test_mode}]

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

