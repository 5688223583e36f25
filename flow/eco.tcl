# ----------------------------------------------------------------------------
# eco.tcl
# Incremental timing ECO round on the routed database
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
route_layer_settings
global_route -start_incremental

# Master, place and pin count of everything before the edits
set before [placement_snapshot $block]
set pin_counts [dict create]
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# Clock leaves over the slew limit at ss get a repeater at their sinks
# (flow/clock_leaf_lib.tcl), ahead of the timing repair that sees them.
set clock_slew_limit_ss 0.20
clock_leaf_apply $block [clock_leaf_plan $block $clock_slew_limit_ss] 300 sky130_fd_sc_hd__clkbuf_8

# New nets get wire-load estimates (EST-0027) until they are routed; the
# changed nets are a few hundred among 75,000.
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
legalize_changed $block $before $tie_master

set changed [changed_cells $block $before]
puts "eco: [llength $changed] cells changed, [llength [added_cells $block $before]] of them added"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Only the nets of changed cells and the nets whose pins changed lose their
# wires; every other wire stays as routed.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pin_counts $name]
      || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
set cleared 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets removed"

# An incremental route writes no congestion report; its log says whether it
# ended congested (GRT-0115).
set ::route_log ""
tee -variable ::route_log [list global_route -end_incremental -allow_congestion]
puts "eco: incremental global route [expr {[regexp {GRT-0115} $::route_log] ? {ended congested} : {ended without overflow}}]"

write_db $build_dir/${eco_name}_edited.odb

# The detailed router draws every net again from its guides (it takes no
# routed wire as given in this build), so one route takes as long as the
# route stage's.
set drc_report $build_dir/reports/$eco_name.drc.rpt
route_detailed_recovering $block $drc_report 3
write_db $::env(DB_OUT)
