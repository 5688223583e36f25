# ----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew per clock and at port registers
# ----------------------------------------------------------------------------

source flow/common.tcl
file mkdir $build_dir/reports

if {[llength $flow_corners] != 1} {
  error "clock_report: name one corner in FLOW_CORNERS, since latencies mix in a session of two"
}

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The perturbed run delays axi_clk's tree by three delay cells in memory,
# and must fail.
if {[info exists ::env(CLOCK_REPORT_PERTURB)] && $::env(CLOCK_REPORT_PERTURB)} {
  set port_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
  for {set count 0} {$count < 3} {incr count} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net [$port_net getName] \
      -buffer_name perturb_delay -net_name perturb_delayed
  }
}

# A routed database is extracted with the platform's rules, a placed one is
# estimated from placement.
set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
report_worst_slack -max

# ----------------------------------------------------------------------------
# Latency of each register
# ----------------------------------------------------------------------------

# The latency of a register is taken midway between its early and late
# arrival, and the mean over a clock's registers is the reference of the port
# budgets. Macros are listed apart and left out of the mean.
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc sinks {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    # A tied clock pin (the SRAM's unused port) has no arrival.
    if {abs([get_property $pin arrival_max_rise]) > 1e6} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

proc statistics {pins} {
  set values {}
  foreach pin $pins {
    lappend values [latency $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Registers that capture an input port or launch to an output port
proc port_registers {clock} {
  set found {}
  set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] {}]
  foreach end [find_timing_paths -path_delay max -from $inputs -to [get_clocks $clock] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    lappend found [get_full_name [$pin instance]]
  }
  foreach end [find_timing_paths -path_delay max -from [get_clocks $clock] -to [all_outputs] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end startpoint]
    lappend found [get_full_name [$pin instance]]
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

source flow/clock_lib.tcl

# axi_clk's registers where it meets clk, and each bank's SRAMs, are matched
# to clk's register latency by the tree stage within these bounds.
set meeting_bound 0.25
set macro_bound   0.50

set corner [lindex $flow_corners 0]
set name   [file rootname [file tail $::env(DB_IN)]]
if {[info exists ::env(CLOCK_REPORT_PERTURB)] && $::env(CLOCK_REPORT_PERTURB)} {
  append name _perturbed
}
set report [open $build_dir/reports/$name.clock_$corner.txt w]
set misses {}

puts $report "Clock latency at $corner ($name, [expr {$routed ? {extracted} : {placement estimate}}])"
puts $report ""
puts $report [format "%-8s %8s %9s %9s %9s %9s %10s %9s %9s" \
  clock sinks min_ns mean_ns max_ns skew_ns macro_ns port_regs port_dev]

set means [dict create]
foreach clock {clk axi_clk smp_clk} {
  lassign [sinks $clock] registers macros
  if {![llength $registers]} {
    error "clock_report: $clock reaches no register"
  }
  lassign [statistics $registers] low mean high
  dict set means $clock $mean
  set macro_mean [expr {[llength $macros] ? [format %.3f [lindex [statistics $macros] 1]] : "-"}]

  # Port registers are listed with their distance from the mean; sign-off
  # judges them.
  set by_name [dict create]
  foreach pin $registers {
    dict set by_name [get_full_name [$pin instance]] $pin
  }
  set deviation 0.0
  set worst ""
  set count 0
  foreach inst [port_registers $clock] {
    if {![dict exists $by_name $inst]} {
      continue
    }
    incr count
    set offset [expr {abs([latency [dict get $by_name $inst]] - $mean)}]
    if {$offset > $deviation} {
      set deviation $offset
      set worst $inst
    }
  }
  puts $report [format "%-8s %8d %9.3f %9.3f %9.3f %9.3f %10s %9d %9.3f  %s" \
    $clock [llength $registers] $low $mean $high [expr {$high - $low}] $macro_mean \
    $count $deviation $worst]
}

# Matching targets
puts $report ""
set meeting [dict create clk {} axi_clk {}]
foreach {from to} {axi_clk clk clk axi_clk} {
  dict for {clock pins} [meeting_registers $from $to] {
    dict lappend meeting $clock {*}$pins
  }
}
if {![llength [dict get $meeting clk]] || ![llength [dict get $meeting axi_clk]]} {
  error "clock_report: no timed path between clk and axi_clk"
}
set gap [expr {[mean_latency [dict get $meeting clk]] - [mean_latency [dict get $meeting axi_clk]]}]
puts $report [format "clk - axi_clk at their meeting registers: %7.3f ns (bound %.2f)" $gap $meeting_bound]
if {abs($gap) > $meeting_bound} {
  lappend misses "axi_clk meeting registers $gap ns from clk's"
}
set register_mean [mean_latency [register_clock_pins clk]]
foreach bank {0 1} {
  set macros [macro_clock_pins clk $bank]
  if {[llength $macros] != 4} {
    error "clock_report: bank $bank has [llength $macros] timed SRAM clock pins, not 4"
  }
  set gap [expr {$register_mean - [mean_latency $macros]}]
  puts $report [format "clk registers - bank %d SRAMs:              %7.3f ns (bound %.2f)" $bank $gap $macro_bound]
  if {abs($gap) > $macro_bound} {
    lappend misses "bank $bank SRAMs $gap ns from clk's registers"
  }
}
close $report
puts [exec cat $build_dir/reports/$name.clock_$corner.txt]

if {[llength $misses]} {
  error "clock_report: [join $misses {; }]"
}
