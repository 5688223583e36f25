# ----------------------------------------------------------------------------
# clock_leaf_lib.tcl
# Repeaters on long clock wires after routing
# ----------------------------------------------------------------------------

# In the first routed layout the register block's clock reached bank 0's
# inner channel through buffers that repair_clock_nets had put along the
# route and legalization had pulled apart: a buf_12 in the hub drove 0.30 pF
# of wire to a register and to the next buffer 700 um away (net15754, 1.07 ns
# of slew at ss, 743 ps at tt against the specification's 150 ps). The
# procedure below reads the worst sink slew of each clock net at the slow
# corner, from the parasitics already loaded, and mends each net over the
# limit:
#
# * a net whose farthest load lies more than `span` from its driver gets a
#   chain of clock buffers on the straight line from the driver to its
#   loads' centre, one each `span`, the last one driving all the loads;
# * a shorter one gets its driver swapped for the strongest cell of its
#   family (clkbuf_16, buf_16, sdlclkp_4), since its wire is short and the
#   drive is what is missing, or, behind a cell with no stronger variant
#   (a delay buffer), one clock buffer at its loads' centre.
#
# Nets driven by a port are left to the port's own buffer. clock_leaf_apply
# returns the instances added or resized, which the caller legalizes and
# reroutes.

proc clock_leaf_strongest {master} {
  set name [$master getName]
  foreach {pattern strongest} {
    {*__clkbuf_*}  sky130_fd_sc_hd__clkbuf_16
    {*__buf_*}     sky130_fd_sc_hd__buf_16
    {*__sdlclkp_*} sky130_fd_sc_hd__sdlclkp_4
    {*__dlclkp_*}  sky130_fd_sc_hd__dlclkp_4
  } {
    if {[string match $pattern $name]} {
      return $strongest
    }
  }
  return ""
}

proc clock_leaf_driver {block pin_name} {
  set sep [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$sep - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$sep + 1}] end]]
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# clock_leaf_plan reads the slews and returns one entry a net to mend, as
# {net driver_inst worst far cx cy dx dy loads}; clock_leaf_apply edits
# the netlist. Between the two the caller may change the parasitics' source:
# with the global router's estimates loaded, insert_buffer stops with
# EST-0104.
proc clock_leaf_plan {block limit} {
  set plan {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lappend loads $iterm
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$driver eq "" || ![llength $loads] || $worst <= $limit} {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set far 0
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    lappend plan [list [$net getName] [[$driver getInst] getName] $worst $far $cx $cy $dx $dy \
      [lmap iterm $loads {$iterm getName}]]
  }
  return $plan
}

proc clock_leaf_apply {block plan span buffer_cell} {
  set dbu [$block getDbUnitsPerMicron]
  set span_dbu [expr {$span * $dbu}]
  set changed {}
  set count_chain 0
  set count_resized 0
  set swaps {}
  set count_refused 0
  foreach entry $plan {
    lassign $entry net_name inst_name worst far cx cy dx dy load_pins
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    set stages [expr {int(ceil(double($far) / $span_dbu)) - 1}]
    set strongest [clock_leaf_strongest [$inst getMaster]]
    if {$stages <= 0 && $strongest ne ""} {
      puts [format "clock leaf: %s worst slew %.3f ns, farthest load %.0f um, driver to %s" \
        $net_name $worst [expr {double($far) / $dbu}] $strongest]
      if {$strongest ne [[$inst getMaster] getName]} {
        lappend swaps $inst $strongest
      }
      continue
    }
    # A short net behind a cell with no stronger variant (a delay buffer)
    # gets one buffer at its loads' centre; a long one a chain.
    if {$stages <= 0} {
      set fractions {1.0}
    } else {
      set fractions {}
      for {set k $stages} {$k >= 1} {incr k -1} {
        lappend fractions [expr {double($k) / ($stages + 1)}]
      }
    }
    puts [format "clock leaf: %s worst slew %.3f ns, farthest load %.0f um, %d buffers" \
      $net_name $worst [expr {double($far) / $dbu}] [llength $fractions]]
    # From the loads back to the driver: each new buffer takes the loads of
    # the one before.
    set k [llength $fractions]
    foreach fx $fractions {
      set x [expr {int($dx + $fx * ($cx - $dx))}]
      set y [expr {int($dy + $fx * ($cy - $dy))}]
      set name [format "clock_leaf_%d_%d" [$net getId] $k]
      # Pins one by one: a list of escaped names does not match.
      set pins [lmap pin_name $load_pins {get_pins $pin_name}]
      # On the clock tree database insert_buffer refused the SRAM branch
      # nets (ODB-1200, a load not on the net) although the loads came from
      # that net: such a net is listed and left to the ECO round.
      if {[catch {insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name $name -net_name ${name}_net} message]} {
        puts "clock leaf: $net_name left as it is: $message"
        incr count_refused
        break
      }
      # insert_buffer may number the names that it is given: the new cell is
      # the driver of the first load's net.
      set new [clock_leaf_driver $block [lindex $load_pins 0]]
      if {$new eq "" || [$new getId] == [$inst getId]} {
        error "clock leaf: insert_buffer added no buffer on $net_name"
      }
      [[$new findITerm X] getNet] setSigType CLOCK
      lappend changed $new
      set load_pins [list [$new getName]/A]
      set net_name [[[$new findITerm A] getNet] getName]
      incr count_chain
      incr k -1
    }
  }
  # Swapped after every insertion: a master swapped through odb ahead of
  # insert_buffer stopped it with EST-0104 on estimated parasitics.
  foreach {inst strongest} $swaps {
    $inst swapMaster [[ord::get_db] findMaster $strongest]
    lappend changed $inst
    incr count_resized
  }
  puts "clock leaf: $count_chain buffers inserted, $count_resized drivers resized, $count_refused nets refused"
  return $changed
}
