# ----------------------------------------------------------------------------
# clock_balance_lib.tcl
# Clock arrival matching at port registers and SRAM banks
# ----------------------------------------------------------------------------

source flow/clock_lib.tcl

# Sign-off holds every register on a port path within max(3% of the period,
# 0.5 ns) of its clock's mean register arrival, at every corner. A register's
# arrival is midway between its early and late latency, the mean leaves the
# macros out, and the port registers are those that capture an input port or
# launch to an output port, delay-bounded paths aside. The arrivals come from
# ::clock_arrival (/opt/signoff/sdc.tcl, which the SDC sources), so that they
# are read per corner even with two corners in the session.
#
# The procedures edit the netlist and return {cells nets}: the cells added or
# rewired and the nets whose driver changed with the same pin count, which
# changed_nets (flow/route_lib.tcl) does not find; the caller adds the nets
# to the ones it reroutes.

proc clock_balance_limit {clock} {
  return [expr {max(0.03 * [get_property [get_clocks $clock] period], 0.5)}]
}

# Register latencies in ns as {clock {pin_name ns}} at one corner; with one
# corner in the session its name is not needed.
proc clock_balance_latencies {corner} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set key [expr {[dict size $corners] == 1 ? [lindex $corners 0] : $corner}]
      if {[dict exists $corners $key]} {
        dict set found $clock [get_full_name $pin] [expr {[dict get $corners $key] * 1e9}]
        set ::clock_balance_pins([get_full_name $pin]) $pin
      }
    }
  }
  return $found
}

proc clock_balance_mean {latencies} {
  return [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
}

# The arrival in ns of one pin at one corner, for a rising clock. The
# property read brings the pin's arrivals up to date after an edit; the path
# walk alone reads stale ones.
proc clock_balance_arrival {pin clock corner} {
  get_property $pin arrival_max_rise
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} {
    return ""
  }
  set corners [dict get $found $clock]
  set key [expr {[dict size $corners] == 1 ? [lindex $corners 0] : $corner}]
  return [expr {[dict get $corners $key] * 1e9}]
}

proc clock_balance_port_registers {} {
  set found [dict create]
  set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] {}]
  foreach end [find_timing_paths -path_delay max -from $inputs \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
      dict set found [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  set outputs {}
  foreach end [find_timing_paths -path_delay max -to [all_outputs] \
                 -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_output_delay] && ![sta::is_clock [$end pin]]} {
      lappend outputs [$end pin]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set found [get_full_name $pin] 1
    }
  }
  return [dict keys $found]
}

# ----------------------------------------------------------------------------
# Tree walks
# ----------------------------------------------------------------------------

proc clock_balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_balance_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  if {![info exists ::clock_balance_buffers($name)]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set ::clock_balance_buffers($name) [expr {$cell ne "" && [$cell is_buffer]}]
  }
  return $::clock_balance_buffers($name)
}

# The net above a chain of buffers: the gate's or port's own clock net
proc clock_balance_root {net} {
  while {1} {
    set driver [clock_balance_driver $net]
    if {$driver eq "" || ![clock_balance_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[clock_balance_input [$driver getInst]] getNet]
  }
}

# Every net of the buffered tree below a root net
proc clock_balance_tree {root} {
  set nets [list $root]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      if {[$iterm isInputSignal] && [clock_balance_is_buffer [$iterm getInst]]} {
        set out [[clock_balance_driver_of [$iterm getInst]] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc clock_balance_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_balance_distance {a b} {
  lassign [$a getAvgXY] - ax ay
  lassign [$b getAvgXY] - bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# clock_balance_ports brings each clock's port registers within `share` of
# sign-off's limit of its mean arrival at `corner`:
#
# * a late register's clock pin moves to the net of the same buffered tree
#   whose nearest clock pin, within `reach` um, arrives nearest the mean;
# * the early registers of one net get one delay cell between the net and
#   their clock pins, the menu cell that lands them nearest the mean.
#
# A register is moved only within its gate's tree, so that the clock it sees
# stays the same signal. The mean is read once; the few moved registers shift
# it by a few picoseconds.
proc clock_balance_ports {block corner {share 0.75} {reach 300} {max_loads 24}} {
  set delay_cells {
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s50_1
  }
  set dbu [$block getDbUnitsPerMicron]
  set latencies [clock_balance_latencies $corner]
  set port_pins [clock_balance_port_registers]
  set cells {}
  set nets {}

  dict for {clock pins} $latencies {
    set mean [clock_balance_mean $pins]
    set band [expr {$share * [clock_balance_limit $clock]}]
    set early [dict create]
    foreach name $port_pins {
      if {![dict exists $pins $name]} {
        continue
      }
      set offset [expr {[dict get $pins $name] - $mean}]
      if {abs($offset) <= $band} {
        continue
      }
      set iterm [sta::sta_to_db_pin $::clock_balance_pins($name)]
      set net [$iterm getNet]
      if {$offset < 0} {
        dict lappend early [$net getName] $name
        continue
      }

      # Late: the nearest clock pin of each net in the gate's tree
      set best ""
      set best_offset $offset
      foreach candidate [clock_balance_tree [clock_balance_root $net]] {
        if {$candidate eq $net || [llength [$candidate getITerms]] > $max_loads} {
          continue
        }
        set nearest ""
        set nearest_distance [expr {$reach * $dbu}]
        foreach load [$candidate getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set distance [clock_balance_distance $load $iterm]
          if {$distance <= $nearest_distance} {
            set nearest $load
            set nearest_distance $distance
          }
        }
        if {$nearest eq ""} {
          continue
        }
        set arrival [clock_balance_arrival [get_pins [$nearest getName]] $clock $corner]
        if {$arrival ne "" && abs($arrival - $mean) < abs($best_offset)} {
          set best $candidate
          set best_offset [expr {$arrival - $mean}]
        }
      }
      if {$best eq "" || abs($best_offset) > $band} {
        puts [format "clock balance: %s %s %+.3f ns, no net of its tree nearer the mean" $clock $name $offset]
        continue
      }
      puts [format "clock balance: %s %s %+.3f ns, from %s to %s (%+.3f ns)" \
        $clock $name $offset [$net getName] [$best getName] $best_offset]
      $iterm disconnect
      $iterm connect $best
      lappend cells [$iterm getInst]
    }

    # Early: one delay cell a net, tried through the menu
    dict for {net_name names} $early {
      set load_pins [lmap name $names {set ::clock_balance_pins($name)}]
      set first [sta::sta_to_db_pin [lindex $load_pins 0]]
      lassign [$first getAvgXY] - x y
      set before [clock_balance_arrival [lindex $load_pins 0] $clock $corner]
      set buffer_name [format "clock_balance_%d" [[$first getInst] getId]]
      insert_buffer -buffer_cell [lindex $delay_cells 0] -net $net_name -load_pins $load_pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 3.0}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set added [[clock_balance_driver [$first getNet]] getInst]
      [[clock_balance_driver_of $added] getNet] setSigType CLOCK
      set best_cell ""
      set best_offset ""
      foreach cell $delay_cells {
        replace_cell [$added getName] $cell
        set offset [expr {[clock_balance_arrival [lindex $load_pins 0] $clock $corner] - $mean}]
        if {$best_offset eq "" || abs($offset) < abs($best_offset)} {
          set best_cell $cell
          set best_offset $offset
        }
        if {$offset > 0} {
          break
        }
      }
      replace_cell [$added getName] $best_cell
      puts [format "clock balance: %s %d registers on %s %+.3f ns, %s added (%+.3f ns)" \
        $clock [llength $names] $net_name [expr {$before - $mean}] $best_cell $best_offset]
      lappend cells $added
    }
  }
  return [list $cells $nets]
}

# ----------------------------------------------------------------------------
# SRAM banks
# ----------------------------------------------------------------------------

# clock_balance_srams matches each bank's SRAM clock pins to clk's register
# mean at the late corner, as flow/clock_report.tcl measures it. The tree
# stage matched them on placement estimates with delay cells between the
# bank's branch buffer and its SRAM repeater; on the routed wires the branch
# came out late, so the subset of those cells whose removal lands nearest
# the mean is taken out. Only chain cells count: one load on the input net
# and an output wire shorter than `short` um, so that no repeater of a long
# wire goes.
proc clock_balance_srams {block {bound 0.50} {short 25}} {
  set dbu [$block getDbUnitsPerMicron]
  set register_mean [mean_latency [register_clock_pins clk]]
  set cells {}
  set nets {}
  set net_names {}
  foreach bank {0 1} {
    set macros [macro_clock_pins clk $bank]
    set gap [expr {$register_mean - [mean_latency $macros]}]

    # The chain above the bank's macros
    set stages {}
    set net [[sta::sta_to_db_pin [lindex $macros 0]] getNet]
    while {1} {
      set driver [clock_balance_driver $net]
      if {$driver eq "" || ![clock_balance_is_buffer [$driver getInst]]} {
        break
      }
      set inst [$driver getInst]
      set input [clock_balance_input $inst]
      set above [$input getNet]
      set loads 0
      set span 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
        set span [expr {max($span, [clock_balance_distance $iterm $driver])}]
      }
      if {[llength [$above getITerms]] != 2 || [clock_balance_driver $above] eq ""} {
        break
      }
      if {$span < $short * $dbu && $loads == 1} {
        set delay [expr {[get_property [get_pins [$driver getName]] arrival_max_rise]
                         - [get_property [get_pins [$input getName]] arrival_max_rise]}]
        lappend stages [list $inst $delay]
      }
      set net $above
    }

    # The subset whose removal lands nearest zero
    set best {}
    set best_gap $gap
    for {set mask 1} {$mask < (1 << [llength $stages])} {incr mask} {
      set subset {}
      set saved 0.0
      for {set k 0} {$k < [llength $stages]} {incr k} {
        if {$mask & (1 << $k)} {
          lappend subset [lindex $stages $k 0]
          set saved [expr {$saved + [lindex $stages $k 1]}]
        }
      }
      set after [expr {$gap + $saved}]
      if {abs($after) < abs($best_gap) - 0.02
          || (abs($after) <= abs($best_gap) + 0.02 && [llength $subset] < [llength $best])} {
        set best $subset
        set best_gap $after
      }
    }
    if {abs($gap) <= $bound / 2.0 || ![llength $best]} {
      puts [format "clock balance: bank %d SRAMs %+.3f ns from clk's registers, left as they are" $bank $gap]
      continue
    }
    puts [format "clock balance: bank %d SRAMs %+.3f ns from clk's registers, %s taken out (%+.3f ns)" \
      $bank $gap [join [lmap inst $best {$inst getName}] {, }] $best_gap]

    # The cell above takes over the removed cell's output net, which keeps
    # its wires but must be routed again.
    foreach inst $best {
      set out [[clock_balance_driver_of $inst] getNet]
      set in [[clock_balance_input $inst] getNet]
      set upstream [clock_balance_driver $in]
      odb::dbInst_destroy $inst
      $upstream disconnect
      $upstream connect $out
      odb::dbNet_destroy $in
      lappend cells [$upstream getInst]
      lappend net_names [$out getName]
    }
  }
  foreach name [lsort -unique $net_names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return [list $cells $nets]
}
