# ----------------------------------------------------------------------------
# antenna_lib.tcl
# One diode beside each gate pin over the antenna ratio
# ----------------------------------------------------------------------------

# repair_antennas on this block placed about five diodes a pin (5,837 for
# 1,275 pins in run route_l1_h) and then stalled in its own incremental
# global route. Most pins over the ratio (979 of 1,366 violations in run
# signoff_l1_b) see no diffusion on the layer that breaks the rule: their
# limit is the plain 400, and one sky130_fd_sc_hd__diode_2 lifts it to
# about 2,780, above their ratio. The others already see a driver's
# diffusion; a diode lifts their limit by only about 170, and they are
# left to the report.
#
# antenna_violations reads a check_antennas report and returns each
# violating pin once, as {pin required_ratio partial_ratio}, with the
# lowest required ratio seen for it.

proc antenna_violations {report} {
  set pins [dict create]
  set pin ""
  set ratio 0.0
  set fh [open $report]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> value]} {
      set ratio $value
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required]} {
      if {$pin eq ""} {
        close $fh
        error "antenna: a violation before any pin in $report: $line"
      }
      if {![dict exists $pins $pin] || $required < [lindex [dict get $pins $pin] 0]} {
        dict set pins $pin [list $required $ratio]
      }
    }
  }
  close $fh
  set result {}
  dict for {pin values} $pins {
    lappend result [list $pin {*}$values]
  }
  return $result
}

# Places one diode beside each pin of the report whose required ratio is
# under no_diffusion_limit (its gate sees no diffusion). The diodes start on
# their pin's cell and the caller legalizes them. Returns the new instances.
proc place_antenna_diodes {block report diode_master no_diffusion_limit prefix} {
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} {
    error "antenna: no master $diode_master"
  }
  set added {}
  set skipped 0
  foreach violation [antenna_violations $report] {
    lassign $violation pin required ratio
    if {$required >= $no_diffusion_limit} {
      incr skipped
      continue
    }
    set sep [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$sep - 1}]]]
    if {$inst eq "NULL"} {
      error "antenna: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$sep + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna: no connected pin $pin"
    }
    set net [$iterm getNet]
    set name [format "%s_%d" $prefix [llength $added]]
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm DIODE] connect $net
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added $diode
  }
  puts "antenna: [llength $added] diodes placed, $skipped pins left (their gate already sees diffusion)"
  return $added
}
