# ----------------------------------------------------------------------------
# clock_lib.tcl
# Clock pin queries shared by the tree and its report
# ----------------------------------------------------------------------------

proc clock_pins {clock} {
  set pins [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set pins [get_full_name [$pin instance]] $pin
  }
  return $pins
}

proc meeting_registers {from to} {
  set from_pins [clock_pins $from]
  set to_pins   [clock_pins $to]
  set found [dict create $from {} $to {}]
  set ends [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
              -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set start [get_full_name [[get_property $end startpoint] instance]]
    set stop  [get_full_name [[get_property $end endpoint] instance]]
    if {[dict exists $from_pins $start]} {
      dict lappend found $from [dict get $from_pins $start]
    }
    if {[dict exists $to_pins $stop]} {
      dict lappend found $to [dict get $to_pins $stop]
    }
  }
  return $found
}

proc mean_latency {pins} {
  # A pin that no clock reaches reads as infinite and is left out.
  set total 0.0
  set count 0
  foreach pin [lsort -unique $pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no clocked pin among [llength $pins]"
  }
  return [expr {$total / $count}]
}

proc macro_clock_pins {clock bank} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] && [string match "u_bank$bank*" [$inst getName]]
        && [string match */clk0 [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc register_clock_pins {clock} {
  set found {}
  foreach pin [dict values [clock_pins $clock]] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend found $pin
    }
  }
  return $found
}
