# ----------------------------------------------------------------------------
# cts_tree.tcl
# Clock tree of the hub, with the SRAM and west-column sinks set apart
# ----------------------------------------------------------------------------

source flow/common.tcl
file mkdir $build_dir/reports

if {$flow_corners ne "slow fast"} {
  error "cts: set FLOW_CORNERS to \"slow fast\" for setup and hold repair"
}

read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Clock wires use met3 and met4, whose resistance is a sixth of met1's. met5
# belongs to the power grid.
set_routing_layers -signal met1-met4 -clock met3-met4

# conb_1 beside some cells breaks npc.2 in the GDS. The SRAM port 1 ties are
# placed and fixed by the floorplan with free sites beside them, so only the
# others get padding.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master && ![$inst isFixed]} {
    dpl::set_padding_inst $inst 1 1
  }
}

# The SRAMs sit up to 1.9 mm from the clk root, and the tree builder puts
# them on one tree with the clock gates, whose branches then start as late
# as the farthest macro (run cts_l1_a: register latency 4.9 to 8.4 ns at ss).
# Their clock pins leave the net while the hub's tree is built and get a
# branch of their own for each bank afterwards.
set core [$block getCoreArea]
set sram_clock_pins [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_bank(\d)} [$inst getName] -> bank]} {
    error "cts: cannot read the bank of macro [$inst getName]"
  }
  set iterm [$inst findITerm clk0]
  if {[$iterm getNet] ne "NULL"} {
    if {[[$iterm getNet] getName] ne [[[$block findBTerm clk] getNet] getName]} {
      error "cts: [$inst getName]/clk0 is not on the clk port's net"
    }
    dict lappend sram_clock_pins $bank $iterm
    $iterm disconnect
  }
}
if {[llength [dict get $sram_clock_pins 0]] != 4 || [llength [dict get $sram_clock_pins 1]] != 4} {
  error "cts: expected four SRAM clock pins on clk in each bank"
}

# The register block's clk registers and clock gates sit in the west column,
# 1.9 mm from the clk root. On one tree with the hub they gave it a trunk
# over the west bank and 9.5 ns of latency after balancing (trial on the
# placement of run place_l1_f). They move to a net of their own, driven by a
# buffer in the column, whose tree is built after the hub's.
set west_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  }
}
set clk_net [[$block findBTerm clk] getNet]
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set west_net [odb::dbNet_create $block clk_west]
$west_net setSigType CLOCK
set west_buffer [odb::dbInst_create $block $branch_master clk_west]
[$west_buffer findITerm X] connect $west_net
set west_sinks 0
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $west_buffer && [[$inst getBBox] xMax] < $west_edge} {
    $iterm disconnect
    $iterm connect $west_net
    incr west_sinks
  }
}
$west_buffer setLocation [expr {([$core xMin] + $west_edge) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$west_buffer setPlacementStatus PLACED
puts "cts: $west_sinks clk sinks in the west column moved to clk_west"

# The tree builder's non-default rules stop repair_timing (ODB-0445) and
# global routing during repair (GRT-0183), so the tree gets none.
# Its latency balancing stays, with its chains of delaybuf_* cells: without
# it (-no_insertion_delay) gated registers sit four stages below free ones,
# 3.07 ns of skew at ss against 1.73 ns (run cts_h_noins). This build ignores
# -delay_buffer_derate and -balance_levels (88 delay buffers either way).
set cts_options {
  -root_buf   sky130_fd_sc_hd__clkbuf_16
  -buf_list   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  -sink_clustering_enable
  -sink_clustering_size 20
  -sink_clustering_max_diameter 60
  -apply_ndr none
  -repair_clock_nets
}
repair_clock_inverters
clock_tree_synthesis {*}$cts_options

# The tree builder can't run twice in one session (CTS-0065), so the west
# column's tree and the SRAM branches follow in flow/cts.tcl.
write_db $::env(DB_OUT)
