# ----------------------------------------------------------------------------
# cts.tcl
# West-column tree, SRAM branches, clock matching and post-tree timing repair
# ----------------------------------------------------------------------------

source flow/common.tcl
file mkdir $build_dir/reports

if {$flow_corners ne "slow fast"} {
  error "cts: set FLOW_CORNERS to \"slow fast\" for setup and hold repair"
}

read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Clock wires use met3 and met4, whose resistance is a sixth of met1's.
set_routing_layers -signal met1-met4 -clock met3-met4
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_master && ![$inst isFixed]} {
    dpl::set_padding_inst $inst 1 1
  }
}

# The ports' specified driver is a buf_2, so each clock port gets a
# clkbuf_16 beside its pin that drives the tree's trunk.
proc port_buffer {block core dbu clock} {
  set bterm [$block findBTerm $clock]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set inset [expr {15 * $dbu}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$bterm getNet] getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${clock}_port -net_name ${clock}_port
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "cts: $clock port drives [llength $loads] pins after its buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
foreach clock {clk axi_clk smp_clk} {
  set port_net($clock) [port_buffer $block $core $dbu $clock]
}

set clk_net       $port_net(clk)
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set west_buffer   [$block findInst clk_west]
set west_net      [$block findNet clk_west]
if {$west_buffer eq "NULL" || $west_net eq "NULL"} {
  error "cts: no clk_west buffer; run flow/cts_tree.tcl first"
}

# The west column's and the banks' long branches leave the port through a
# buffer of their own, so that the hub's trunk carries none of their wire
# buffers (run cts_h_trunk: clk's mean latency 0.31 ns lower at ss).
set long_net [odb::dbNet_create $block clk_branches]
$long_net setSigType CLOCK
set long_buffer [odb::dbInst_create $block $branch_master clk_branches]
[$long_buffer findITerm A] connect $clk_net
[$long_buffer findITerm X] connect $long_net
$long_buffer setLocation {*}[[[$clk_net getFirstOutput] getInst] getLocation]
$long_buffer setPlacementStatus PLACED

# The SRAM clock pins that flow/cts_tree.tcl left open, by bank.
set sram_clock_pins [dict create 0 {} 1 {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk0]
    if {[$iterm getNet] eq "NULL" && [regexp {^u_bank(\d)} [$inst getName] -> bank]} {
      dict lappend sram_clock_pins $bank $iterm
    }
  }
}
if {[llength [dict get $sram_clock_pins 0]] != 4 || [llength [dict get $sram_clock_pins 1]] != 4} {
  error "cts: expected four open SRAM clock pins in each bank"
}

set cts_options {
  -root_buf   sky130_fd_sc_hd__clkbuf_16
  -buf_list   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  -sink_clustering_enable
  -sink_clustering_size 20
  -sink_clustering_max_diameter 60
  -apply_ndr none
  -repair_clock_nets
}

# The west column's tree, with the clock gates' nets behind it, is built
# once its buffer hangs on the long branches' net.
set west_nets [list clk_west]
foreach iterm [$west_net getITerms] {
  set inst [$iterm getInst]
  if {[string match "*clkp*" [[$inst getMaster] getName]]} {
    lappend west_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
[$west_buffer findITerm A] connect $long_net
clock_tree_synthesis {*}$cts_options -dont_use_dummy_load -clk_nets [join $west_nets " "]

# Each bank's branch starts at the long branches' net with one buffer between
# the bank's clock pins, in its inner channel at mid-height. repair_clock_nets
# then buffers the long wires from the port to these buffers and to the west
# column's: its default length (3,160 um here) left them bare, with 8.9 ns
# of delay at ss. 800 um of met3 adds about 11 ps of wire delay, against
# some 0.3 ns for each buffer that 400 um placed (run cts_h_trunk800: clk's
# mean latency 0.20 ns lower than at 400 um).
foreach bank {0 1} {
  set branch_net [odb::dbNet_create $block sram_clock_bank$bank]
  $branch_net setSigType CLOCK
  set x_sum 0
  foreach iterm [dict get $sram_clock_pins $bank] {
    $iterm connect $branch_net
    incr x_sum [[$iterm getBBox] xCenter]
  }
  set branch [odb::dbInst_create $block $branch_master sram_clock_bank$bank]
  [$branch findITerm A] connect $long_net
  [$branch findITerm X] connect $branch_net
  $branch setLocation [expr {$x_sum / 4}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $branch setPlacementStatus PLACED
}
global_connect
repair_clock_nets -max_wire_length 800

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# axi_clk against clk
# ----------------------------------------------------------------------------

source flow/clock_lib.tcl

# axi_clk and clk leave one source with aligned edges, so the paths between
# them are timed as synchronous ones. The small axi_clk tree is delayed at its
# root until its registers on those paths see clk's mean latency there.

report_worst_slack -max
set meeting [dict create clk {} axi_clk {}]
foreach {from to} {axi_clk clk clk axi_clk} {
  dict for {clock pins} [meeting_registers $from $to] {
    dict lappend meeting $clock {*}$pins
  }
}
if {![llength [dict get $meeting clk]] || ![llength [dict get $meeting axi_clk]]} {
  error "cts: no timed path between clk and axi_clk"
}

set pin_box  [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set location [list [expr {[$pin_box xMax] / double($dbu) + 10.0}] \
                   [expr {[$pin_box yCenter] / double($dbu)}]]

proc gap_at {meeting} {
  return [expr {[mean_latency [dict get $meeting clk]] - [mean_latency [dict get $meeting axi_clk]]}]
}

# Delay cells first, then plain clock buffers for the rest. A cell is added
# while the gap exceeds half of what the previous one of its kind added (the
# first delay cell only above 0.5 ns, half of the 0.9 to 1.3 ns it adds at
# ss: at 0.3 ns it took axi_clk's gap of 0.48 ns to -0.42 in run
# cts_h_trunk800).
set matching [open $build_dir/reports/5_cts.clock_matching.txt w]
puts $matching [format "%-36s %12s %12s %10s" cell clk_ns axi_clk_ns gap_ns]
puts $matching [format "%-36s %12.3f %12.3f %10.3f" - [mean_latency [dict get $meeting clk]] \
  [mean_latency [dict get $meeting axi_clk]] [gap_at $meeting]]
foreach {delay_cell first_step} {sky130_fd_sc_hd__clkdlybuf4s50_2 1.0 sky130_fd_sc_hd__clkbuf_4 0.2} {
  set step $first_step
  for {set count 0} {$count < 20} {incr count} {
    set gap [gap_at $meeting]
    if {$gap < $step / 2.0} {
      break
    }

    # The new buffer takes the port's net and the loads keep theirs, so each
    # one lands between the port and the previous buffer.
    insert_buffer -buffer_cell $delay_cell -net [[[$block findBTerm axi_clk] getNet] getName] \
      -location $location -buffer_name axi_clk_delay -net_name axi_clk_delayed
    estimate_parasitics -placement
    set step [expr {$gap - [gap_at $meeting]}]
    puts $matching [format "%-36s %12.3f %12.3f %10.3f" $delay_cell [mean_latency [dict get $meeting clk]] \
      [mean_latency [dict get $meeting axi_clk]] [gap_at $meeting]]
  }
}
close $matching

# ----------------------------------------------------------------------------
# SRAM branches against clk's registers
# ----------------------------------------------------------------------------

# Each bank's branch is delayed after its buffer until its macros see clk's
# mean register latency, by the same steps as axi_clk above.

set register_mean [mean_latency [register_clock_pins clk]]
set matching [open $build_dir/reports/5_cts.clock_matching.txt a]
puts $matching ""
puts $matching [format "%-36s %12s %12s %10s" cell clk_regs_ns sram_ns gap_ns]
foreach bank {0 1} {
  set macros [macro_clock_pins clk $bank]
  if {[llength $macros] != 4} {
    error "cts: bank $bank has [llength $macros] timed SRAM clock pins, not 4"
  }
  puts $matching [format "%-36s %12.3f %12.3f %10.3f" "bank$bank -" $register_mean \
    [mean_latency $macros] [expr {$register_mean - [mean_latency $macros]}]]
  set branch [$block findInst sram_clock_bank$bank]
  set box [$branch getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 5.0}]]
  foreach {delay_cell first_step} {sky130_fd_sc_hd__clkdlybuf4s50_2 1.0 sky130_fd_sc_hd__clkbuf_4 0.2} {
    set step $first_step
    for {set count 0} {$count < 20} {incr count} {
      set gap [expr {$register_mean - [mean_latency $macros]}]
      if {$gap < $step / 2.0} {
        break
      }
      insert_buffer -buffer_cell $delay_cell -net [[[$branch findITerm X] getNet] getName] \
        -location $location -buffer_name sram_clock_delay -net_name sram_clock_delayed
      estimate_parasitics -placement
      set step [expr {$gap - ($register_mean - [mean_latency $macros])}]
      puts $matching [format "%-36s %12.3f %12.3f %10.3f" $delay_cell $register_mean \
        [mean_latency $macros] [expr {$register_mean - [mean_latency $macros]}]]
    }
  }
}
close $matching

# The trees alone are judged before the long repair.
if {[info exists ::env(CTS_TREE_ONLY)] && $::env(CTS_TREE_ONLY)} {
  write_db [file rootname $::env(DB_OUT)]_tree.odb
  exit
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port budgets count from a clock's mean latency, and a register on a port
# path may lie only a few hundred picoseconds from it. The tree leaves gated
# branches early, so each early port register gets delay cells on its own
# clock pin until it is within the margin below.
set port_margin 0.25

proc port_register_pins {clock} {
  set pins [clock_pins $clock]
  set found {}
  foreach end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to [get_clocks $clock] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [[get_property $end endpoint] instance]]
    if {[dict exists $pins $name]} {
      lappend found [dict get $pins $name]
    }
  }
  foreach end [find_timing_paths -path_delay max -from [get_clocks $clock] -to [all_outputs] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [[get_property $end startpoint] instance]]
    if {[dict exists $pins $name]} {
      lappend found [dict get $pins $name]
    }
  }
  return [lsort -unique $found]
}

set skew_report [open $build_dir/reports/5_cts.port_registers.txt w]
puts $skew_report [format "%-8s %-60s %10s %10s %6s" clock register before_ns after_ns cells]

# Each pass adds at most one cell to every early register, and parasitics
# are estimated once a pass, because the whole design is estimated each time.
set early [dict create]
foreach clock {clk axi_clk smp_clk} {
  set registers {}
  foreach pin [dict values [clock_pins $clock]] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    continue
  }
  set mean [mean_latency $registers]
  foreach pin [port_register_pins $clock] {
    set name [get_full_name $pin]
    dict set early $name [list $clock $mean [get_property $pin arrival_max_rise] 0]
  }
}
for {set pass 0} {$pass < 6} {incr pass} {
  set added 0
  dict for {name entry} $early {
    lassign $entry clock mean before cells
    set gap [expr {$mean - [get_property [get_pins $name] arrival_max_rise]}]
    if {$gap <= $port_margin} {
      continue
    }
    set cell [expr {$gap > 0.8 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -buffer_name port_clock_delay -net_name port_clock_delayed
    dict set early $name [list $clock $mean $before [incr cells]]
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
dict for {name entry} $early {
  lassign $entry clock mean before cells
  if {$cells} {
    puts $skew_report [format "%-8s %-60s %10.3f %10.3f %6d" $clock $name $before \
      [get_property [get_pins $name] arrival_max_rise] $cells]
  }
}
close $skew_report

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The tree builder can drop a buffer where the nearest free sites lie
# farther than the placer's default search, so a failed legalization is
# tried once more with a wider one.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "cts: $message, legalizing again with a wider search"
    detailed_placement -max_displacement {2000 400}
  }
}

legalize
estimate_parasitics -placement

# Both corners are loaded (FLOW_CORNERS), so hold is repaired at ff while
# setup is repaired at ss. The hold margin covers the difference between
# placement parasitics and extracted ones.
repair_design
repair_timing -setup -hold -hold_margin 0.05 -repair_tns 100 -verbose

legalize
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source flow/report_timing.tcl

source flow/timing_table.tcl

report_clock_skew -setup
report_clock_skew -hold

write_db $::env(DB_OUT)
