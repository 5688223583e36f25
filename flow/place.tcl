# ----------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching and detailed placement
# ----------------------------------------------------------------------------

source flow/common.tcl
file mkdir $build_dir/reports
read_constraints $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# conb_1 beside some cells breaks npc.2 in the GDS. The floorplan places the
# SRAM port 1 ties itself and fixes them, so only the others get padding.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master && ![$inst isFixed]} {
    dpl::set_padding_inst $inst 1 1
  }
}

# A target of 0.60 pushed hub logic into the west column (run place_l1_e),
# whose nets then crowded bank 0's middle channel.
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.68}]

# Port buffers
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get
# theirs by insert_buffer. A netlist that arrives scan-stitched (the narrowed
# outline) holds them already. Buffer and net names differ, since Yosys
# refuses a cell and a wire of one name.
set scan_stitched [expr {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED)}]
if {!$scan_stitched} {
  buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
  foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
      -buffer_name ${port}_port -net_name ${port}_port_net
  }
}

# The timing-driven passes keep the resizer's buffers once the overflow is
# below PLACE_KEEP_RESIZE. In place_l1_m (the default of 1.0) the second pass
# removed 8,730 buffers at overflow 0.19; the placement then diverged
# (GPL-0323) and went back to its snapshot at overflow 0.231 (GPL-0999), so
# the hub was left denser than the target. At 0 the passes only weight the
# critical nets, and repair_design buffers the placed netlist below: place_l1_u
# then ended at overflow 0.099 without a divergence, but read -3.97 ns at
# placement and its detailed route began as route_l1_z's did
# (runs/route_reserve.rst, section 1), so the default stays.
set keep_resize [expr {[info exists ::env(PLACE_KEEP_RESIZE)] ? $::env(PLACE_KEEP_RESIZE) : 1.0}]
set gpl_args [list -timing_driven -density $density -keep_resize_below_overflow $keep_resize]
# PLACE_ROUTABILITY=1 adds the routability-driven passes, which inflate the
# cells of tiles whose estimated routing demand is over capacity.
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
  lappend gpl_args -routability_driven
}
global_placement {*}$gpl_args


estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {!$scan_stitched} {
  source flow/scan_stitch.tcl

  # The stitching edits nets in OpenDB, which leaves the estimated parasitics
  # stale (EST-0104 at the next buffer insertion).
  estimate_parasitics -placement

  # The chains are stitched after buffer_ports, so each scan port gets its
  # own buffer here.
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction index]} {
      continue
    }
    set net [[$bterm getNet] getName]
    if {$direction eq "in"} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net \
        -buffer_name scan_in${index}_port -net_name scan_in${index}_port_net
    } else {
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -load_pins [get_ports $port] \
        -buffer_name scan_out${index}_port -net_name scan_out${index}_port_net
    }
  }

  # Scan-stitched netlist and database, the start of the narrowed outline
  write_verilog $build_dir/4_scan.v
  write_db $build_dir/4_scan.odb
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The test pins' nets are held constant by case analysis in func, which
# leaves them out of repair, so it is lifted for repair_design.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source flow/report_timing.tcl

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

# Every timing endpoint has a constraint.
if {![check_setup -verbose -unconstrained_endpoints -loops]} {
  error "check: unconstrained endpoints or loops (see the lines above)"
}

# Every macro lies inside the core and overlaps no other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    error "check: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "check: macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst &&
        [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "check: macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Every supply pin is on its net, and each grid is in one piece.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "check: $open_supplies supply pins unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(DB_OUT)
