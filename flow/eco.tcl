# ----------------------------------------------------------------------------
# eco.tcl
# Timing ECO round on the routed database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/legalize_lib.tcl
source flow/route_lib.tcl
source flow/clock_leaf_lib.tcl
source flow/antenna_lib.tcl
file mkdir $build_dir/reports

if {$flow_corners ne "slow fast"} {
  error "eco: set FLOW_CORNERS to \"slow fast\" for setup and hold repair"
}

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The round repairs shift mode too: with the test pins free, the scan paths
# are timed at the func clocks, which are faster than shift's.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set eco_name [file rootname [file tail $::env(DB_OUT)]]

# ----------------------------------------------------------------------------
# Sign-off parasitics
# ----------------------------------------------------------------------------

# The repair works on the extraction that sign-off judged, one file a corner.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : "build/signoff/ors/parasitics"}]
foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  set spef $spef_dir/$name.spef
  if {![file exists $spef]} {
    error "eco: no $spef; run signoff on the routed database first"
  }
  read_spef -corner $corner $spef
}
source flow/timing_table.tcl
file rename -force $build_dir/reports/$eco_name.clocks.txt $build_dir/reports/$eco_name.before.clocks.txt

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers

# Every instance's master and place before the edits, to find what changed.
set before [placement_snapshot $block]

# Diodes beside the pins that the routed wires put over the antenna ratio,
# read before any edit so that every wire still matches its net
# (flow/antenna_lib.tcl). They are legalized and routed with the repair's
# cells below.
check_antennas -report_file $build_dir/reports/$eco_name.antenna_routed.rpt
set diodes [place_antenna_diodes $block $build_dir/reports/$eco_name.antenna_routed.rpt \
  $diode_master 500 eco_diode]

# Clock nets over the slew limit first (flow/clock_leaf_lib.tcl), so that
# timing repair sees the clock arrivals that they give. Sign-off bounds
# clock-pin slew at 150 ps at the typical corner; 0.20 ns at
# the slow corner is about 140 ps there (ss/tt slew ratio of about 1.44 on
# the first routed layout's leaf nets).
set clock_slew_limit_ss 0.20
clock_leaf_apply $block [clock_leaf_plan $block $clock_slew_limit_ss] 300 sky130_fd_sc_hd__clkbuf_8

repair_design
repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100 -verbose

# Only new and resized cells move (flow/legalize_lib.tcl).
legalize_changed $block $before $tie_master

set changed [changed_cells $block $before]
puts "eco: [llength $changed] cells changed, [llength [added_cells $block $before]] of them added"

# Every signal wire is removed and the edited placement is routed whole,
# globally and then in detail; the nets' old guides are replaced.
#
# Until commit 23648fa only the changed cells' nets lost their wires and an
# incremental global route gave them guides. On route_l1_r's layout that
# route read an overflow of 12,453 after the round's 1,443 new cells, while
# a whole global route of the same kind of edited database (probe
# eco_whole, on route_l1_p's) read 60. The detailed route routes every net
# again in any case in this build (run eco_l1_p): on the incremental guides
# it stopped with no access point (DRT-1231) on two registers' RESET_B pins
# that the edits had not touched, and the router then failed to write its
# markers (ODB-0269), which ended the stage (run eco_l1_r); with every wire
# removed and those guides kept, it still had 3,403 violations after 12
# iterations and 1 h 35 min, and was stopped (run eco_l1_r2).
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets removed"

# The global route stage's layers and reserved capacity (flow/route_lib.tcl).
route_layer_settings
pin_access
set congestion $build_dir/reports/$eco_name.congestion.rpt
file delete $congestion
set ::route_log ""
tee -variable ::route_log [list global_route -allow_congestion -congestion_report_file $congestion]
# The overflow is reported, not held to the global route stage's limit.
puts "eco: global route overflow [overflow_count $congestion $::route_log] after the edits"
if {[file exists $congestion]} {
  puts [exec sh -c "grep -E 'comment|bbox' [list $congestion] | head -n 40"]
}
# The edited and globally routed database, from which the detailed route
# can start again.
write_db $build_dir/${eco_name}_edited.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set drc_report $build_dir/reports/$eco_name.drc.rpt
route_detailed_recovering $block $drc_report 3

# The wires can differ from those that the diodes above were placed for. A
# second round of diodes would cost another whole detailed route; the pins
# still over the ratio are reported, and sign-off judges them.
puts "eco: [llength $diodes] diodes placed before the route"
check_antennas -report_file $build_dir/reports/$eco_name.antenna.rpt

filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set final [file rootname $::env(DB_OUT)]
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells $fill_masters $final.v

# Timing after the round is an estimate until sign-off extracts again.
estimate_parasitics -global_routing
source flow/report_timing.tcl
source flow/timing_table.tcl
