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

# Every instance's master and place before the edits, to find what moved.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The incremental route works with the global route stage's layers and
# reserved capacity (flow/route_lib.tcl); until commit 0498ed2 the round set
# the layers only after it and reserved nothing, so its guides for the
# rerouted nets were made with more capacity than the stage's.
route_layer_settings
global_route -start_incremental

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

# Only new and resized cells may move: the others are locked while the
# placement is legalized, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master && ![$inst isFixed]} {
    dpl::set_padding_inst $inst 1 1
  }
}
# New cells keep one site free on each side while they are legalized, so
# that none abuts a locked cell's pins: in the ECO probe on the first routed
# layout, new cells beside locked ones left a register's RESET_B without an
# access point (DRT-1231).
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
    dpl::set_padding_inst $inst 1 1
  }
}
puts "eco: [move_off_macros $block $added] new cells moved off the macros"
if {[catch {detailed_placement} message]} {
  puts "eco: $message, legalizing again with a wider search"
  detailed_placement -max_displacement {2000 400}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The padding served the legalization only: diodes and fill, which have no
# poly or npc, may abut a tie cell (flow/detail_route.tcl).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master && ![$inst isFixed]} {
    dpl::set_padding_inst $inst 0 0
  }
}
foreach inst $added {
  dpl::set_padding_inst $inst 0 0
}

# Nets on a new, resized or moved cell lose their wires and are routed
# again, and so do those of the cells beside it in its row (within 2 um):
# in two ECO probes on the first routed layout the router stopped in its
# third iteration on a pin without access (DRT-1231) of an unchanged
# register, u_preamble/history[475], whose row had free sites on both sides
# for new cells, and it routed that pin once the cell's nets had lost their
# wires (flow/route_lib.tcl). Whether a new cell lay beside it was not read.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  lappend changed $inst
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set rerouted [dict create]
foreach inst $changed {
  dict set rerouted [$inst getName] $inst
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach} {
      dict set rerouted [$other getName] $other
    }
  }
}
set touched 0
dict for {name inst} $rerouted {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: [llength $changed] cells changed, [expr {[dict size $rerouted] - [llength $changed]}] row-mates beside them"
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $touched wires removed"

global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/$eco_name.congestion.rpt
# The edited database before the detailed route, from which a route can
# start again or a whole global route can measure the edits' congestion.
write_db $build_dir/${eco_name}_edited.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set drc_report $build_dir/reports/$eco_name.drc.rpt
route_detailed_recovering $block $drc_report 3

# Rerouted long nets can break the antenna rule again: one more round of
# diodes with every other cell locked, then the final report.
set round_diodes [antenna_diode_round $block $build_dir/reports/$eco_name.antenna_rerouted.rpt \
  eco_diode_round $drc_report]
puts "eco: [llength $diodes] diodes before the route, $round_diodes after it"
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
