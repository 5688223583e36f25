# ----------------------------------------------------------------------------
# eco_antenna.tcl
# Antenna repair, fill and results of the ECO round
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/route_lib.tcl
source flow/legalize_lib.tcl
file mkdir $build_dir/reports

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_name [file rootname [file tail $::env(DB_OUT)]]
set drc_report $build_dir/reports/$eco_name.antenna_drc.rpt
route_layer_settings

# Diodes need free sites beside their pins
remove_fillers

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes on the final wires, each round routed in this session
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 1}]
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set ::antenna_log ""
  tee -variable ::antenna_log [list check_antennas -report_file $build_dir/reports/$eco_name.antenna$round.rpt]
  if {![regexp {Found (\d+) net violations} $::antenna_log -> nets]} {
    error "eco: no net count in the antenna check of round $round"
  }
  puts "eco: antenna round $round, $nets nets over the ratio"
  if {$nets == 0} {
    break
  }
  # One iteration only on detailed routes (GRT-0121). The nets that get a
  # diode are routed again on their own guides, since a diode sits beside
  # the pin it protects; every other wire stays (route_touched in
  # flow/route_lib.tcl).
  set pin_counts [net_pin_counts $block]
  set before [placement_snapshot $block]
  repair_antennas $diode_master -iterations 1 -ratio_margin 10
  set touched [changed_nets $block [changed_cells $block $before] $pin_counts]
  puts "eco: antenna round $round, [dict size $touched] nets got diodes"
  route_touched $block $touched $drc_report 6
}
check_antennas -report_file $build_dir/reports/$eco_name.antenna.rpt

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

set final [file rootname $::env(DB_OUT)]
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells $fill_masters $final.v
