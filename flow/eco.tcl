# ----------------------------------------------------------------------------
# eco.tcl
# Timing and clock edits of the ECO round
# ----------------------------------------------------------------------------

source flow/route_session.tcl
set eco_name $route_name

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

# Master, place and pin count of everything before the edits
set before [placement_snapshot $block]
set pin_counts [net_pin_counts $block]

# Clock leaves over the slew limit at ss get a repeater at their sinks
# (flow/clock_leaf_lib.tcl), ahead of the timing repair that sees them.
set clock_slew_limit_ss 0.20
clock_leaf_apply $block [clock_leaf_plan $block $clock_slew_limit_ss] 300 sky130_fd_sc_hd__clkbuf_8

# The SRAM banks and the port registers matched to their clock's register
# mean (flow/clock_balance_lib.tcl). Rewired nets keep their pin count, so
# they are named for the route here.
source flow/clock_lib.tcl
source flow/clock_balance_lib.tcl
set rewired {}
foreach net [concat [lindex [clock_balance_srams $block] 1] [lindex [clock_balance_ports $block slow] 1]] {
  lappend rewired [$net getName]
}

# Clock nets whose guides run several times their pins' span are routed
# again: route_l1_ae's global route sent 63 of them round the hub
# (clknet_2_3__leaf_u_preamble/window_clk: 5.8 mm of guides for a 367 um
# span, 1.7 ns of slew at tt).
set detoured [detoured_clock_nets $block]
puts "eco: [llength $detoured] detoured clock nets"
foreach net $detoured {
  lappend rewired [$net getName]
}

# New nets get wire-load estimates (EST-0027) until they are routed; the
# changed nets are a few hundred among 75,000.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
legalize_changed $block $before $tie_master

set changed [changed_cells $block $before]
puts "eco: [llength $changed] cells changed, [llength [added_cells $block $before]] of them added"

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# The nets of changed cells, the nets whose pins changed and the rewired
# clock nets are routed again (flow/eco_guides.tcl, flow/eco_route.tcl);
# every other wire stays as routed.
set touched [changed_nets $block $changed $pin_counts]
foreach name $rewired {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set stream [open [file rootname $::env(DB_OUT)].touched w]
foreach name [dict keys $touched] {
  puts $stream [list $name]
}
close $stream
puts "eco: [dict size $touched] changed nets"
write_db $::env(DB_OUT)
