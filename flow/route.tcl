# ----------------------------------------------------------------------------
# route.tcl
# Global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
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

# Signals stay on met1 to met4, since met5 carries the power grid.
set_routing_layers -signal met1-met4 -clock met3-met4

# Reserved capacity per layer: more on met1 and met2, where pin access and
# the rails crowd, less on met3 and met4, which carry the long routes through
# the channels and left 78 gcells over at 0.10 (run route_l1_b). They are set
# here only, so the placer never reads them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# One-unit overflows remain where the data pins of bank 0's lower macros
# meet the gcell row over the macro edge (run route_l1_d: 12, all there), and
# repair adds some at the channel mouth. Up to the limit below the stage goes
# on to detailed routing, and each one is listed in the log.
set overflow_limit [expr {[info exists ::env(ROUTE_OVERFLOW_LIMIT)] ? $::env(ROUTE_OVERFLOW_LIMIT) : 0}]

proc overflow_count {congestion} {
  set total 0
  if {[file exists $congestion]} {
    set text [exec cat $congestion]
    foreach direction {Horizontal Vertical} {
      set cells [regexp -all -inline "$direction congestion\n\[^\n\]*\n\tcomment: \[^\n\]*overflow:(\\d+)" $text]
      set sum 0
      foreach {match overflow} $cells {
        incr sum $overflow
      }
      puts [format "route: %-10s %6d gcells over capacity, overflow %6d" $direction [expr {[llength $cells] / 2}] $sum]
      incr total $sum
    }
  }
  return $total
}

pin_access
set congestion $build_dir/reports/$route_name.congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflow [overflow_count $congestion]
if {$overflow > $overflow_limit} {
  puts [exec head -n 40 $congestion]
  write_db $build_dir/${route_name}_overflow.odb
  error "route: global route overflow $overflow over the limit $overflow_limit, see $congestion"
}
if {$overflow} {
  puts "route: global route overflow $overflow, within the limit $overflow_limit:"
  puts [exec grep -E "comment|bbox" $congestion]
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100 -verbose

# repair_design drops buffers on long nets over the macros, farther from a
# free row than the placer's default search (DPL-0036 on 15 of them in run
# route_l1_d), so a failed legalization is tried again with a wider one.
global_route -start_incremental
if {[catch {detailed_placement} message]} {
  puts "route: $message, legalizing again with a wider search"
  detailed_placement -max_displacement {2000 400}
}
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
set overflow [overflow_count $congestion]
if {$overflow > $overflow_limit} {
  write_db $build_dir/${route_name}_overflow.odb
  error "route: global route overflow $overflow after repair, over the limit $overflow_limit"
}

# ----------------------------------------------------------------------------
# Global-route reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set route_db $::env(DB_OUT)
set ::env(DB_OUT) $build_dir/${route_name}_global.odb
source flow/report_timing.tcl
source flow/timing_table.tcl
write_db $::env(DB_OUT)
write_guides $build_dir/$route_name.guide

# The global result is judged before antenna repair and the long detailed
# route.
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
  exit
}
set ::env(DB_OUT) $route_db

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAM inputs carry the gate area of the flow's LEF copy, so nets into
# the macros are repaired as well.
set diode_master sky130_fd_sc_hd__diode_2
repair_antennas $diode_master -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_report $build_dir/reports/$route_name.drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 64 \
  -verbose 1

# Rerouted nets can break the antenna rule again, so repair and route up to
# three more times.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $diode_master -iterations 1 -ratio_margin 30
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -verbose 1
}
check_antennas -report_file $build_dir/reports/$route_name.antenna.rpt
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
