# ----------------------------------------------------------------------------
# route_lib.tcl
# Detailed routing, shared by the route stage and the ECO
# ----------------------------------------------------------------------------

set diode_master sky130_fd_sc_hd__diode_2

# Routing layers and the global router's reserved capacity, shared by the
# global route stage and the ECO round's incremental route. Signals stay on
# met1 to met4, since met5 carries the power grid. met3 and met4 carry the
# long routes through the channels and left 78 gcells over at 0.10 (run
# route_l1_b). They are set only at routing, so the placer never reads them.
# met1 at 0.40 and met2 at 0.30 gave no overflow, but the router reached it
# by sending about 90 nets round bank 1's west column, 2 to 5 mm each, among
# them the Jacobi product registers' (-4.7 ns on the guides). At 0.30 and
# 0.20 the same tree routed with 29 such nets and -1.7 ns, also without
# overflow (runs/route_detour.rst, section 2).
proc route_layer_settings {} {
  set met1 [expr {[info exists ::env(ROUTE_MET1_ADJUST)] ? $::env(ROUTE_MET1_ADJUST) : 0.30}]
  set met2 [expr {[info exists ::env(ROUTE_MET2_ADJUST)] ? $::env(ROUTE_MET2_ADJUST) : 0.20}]
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 $met1
  set_global_routing_layer_adjustment met2 $met2
  puts "route: reserved capacity met1 $met1, met2 $met2, met3 and met4 0.05"
  # ROUTE_HUB_ADJUST = {x0 y0 x1 y1 met1 a1 met2 a2}: a further reservation over
  # a box of the hub (um), which the router applies on top of the layers'.
  if {[info exists ::env(ROUTE_HUB_ADJUST)] && $::env(ROUTE_HUB_ADJUST) ne ""} {
    set values $::env(ROUTE_HUB_ADJUST)
    set box [lrange $values 0 3]
    foreach {layer adjustment} [lrange $values 4 end] {
      set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
      puts "route: region $box $layer adjustment $adjustment"
    }
  }
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.05
}

# The overflow of a global route, summed from its congestion report. The
# router writes the report only when it ends congested, and says so
# (GRT-0115) in its log: a log with that warning and no overflow read from
# the report is an error, never a zero.
proc overflow_count {congestion route_log} {
  set congested [regexp {GRT-0115} $route_log]
  set total 0
  if {[file exists $congestion]} {
    set text [exec cat $congestion]
    foreach direction {Horizontal Vertical} {
      set cells [regexp -all -inline "$direction congestion\n\[^\n\]*\n\tcomment: \[^\n\]*overflow:(\\d+)" $text]
      set sum 0
      foreach {match overflow} $cells {
        incr sum $overflow
      }
      puts [format "route: %-10s %6d gcells over capacity, overflow %6d" $direction [expr {[llength $cells] / 2}] $sum]
      incr total $sum
    }
  }
  if {$congested && $total == 0} {
    error "route: the global route ended congested (GRT-0115), but no overflow was read from $congestion"
  }
  return $total
}

# The router writes its markers after every iteration too
# (-drc_report_iter_step 1), so that a route whose last iterations run long
# shows where its violations stay: route_l1_u's detailed route took 29
# minutes for its eleventh iteration (6,309 to 4,192 violations) with about
# two of its twelve threads busy, and wrote nothing that showed where until
# the end.
# ROUTE_END_ITER bounds the iterations (64 unless set); a route stopped
# there keeps its markers, which the stage reports and sign-off judges.
proc route_detailed {drc_report} {
  set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
  detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 1 \
    -droute_end_iter $end_iter \
    -verbose 1
}

# A detailed route on a routed database can stop with DRT-1231, a pin
# without an access point, on a net that the edits did not touch (the ECO
# probe on the first routed layout stopped so in its third iteration, on a
# register's RESET_B). The nets of that pin's cell then lose their wires,
# get guides from an incremental global route, and the route runs again, up
# to `attempts` times. Any other error stops the stage.
proc route_detailed_recovering {block drc_report attempts} {
  for {set attempt 1} {1} {incr attempt} {
    set ::route_log ""
    if {![catch {tee -variable ::route_log [list route_detailed $drc_report]} message]} {
      return
    }
    if {$attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $::route_log -> pin]} {
      error "route: detailed route stopped ($message) after $attempt attempts"
    }
    set sep [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$sep - 1}]]]
    if {$inst eq "NULL"} {
      error "route: no cell for $pin"
    }
    global_route -start_incremental
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    global_route -end_incremental -allow_congestion
    puts "route: no access point on $pin; $cleared nets of its cell routed again (attempt [expr {$attempt + 1}])"
  }
}

# A global route, whole or the end of an incremental one, its congestion
# report and, unless the limit is "none", the overflow limit. Returns the
# overflow. The router writes an incremental route's report to the file
# named in the session's first global_route call, not to one named at
# -end_incremental (run route_l1_p wrote its repair round's report over the
# first one), so every call names the same file, and each report is kept
# under its own name afterwards.
proc route_global {congestion overflow_limit label kept {mode whole}} {
  file delete $congestion
  set ::route_log ""
  if {$mode eq "whole"} {
    set command [list global_route -allow_congestion -congestion_report_file $congestion]
  } else {
    set command [list global_route -end_incremental -allow_congestion -congestion_report_file $congestion]
  }
  tee -variable ::route_log $command
  set overflow [overflow_count $congestion $::route_log]
  file delete $kept
  if {[file exists $congestion]} {
    file copy $congestion $kept
  }
  if {$overflow_limit ne "none" && $overflow > $overflow_limit} {
    puts [exec head -n 40 $congestion]
    write_db $::build_dir/[file rootname [file tail $::env(DB_OUT)]]_overflow.odb
    error "route: global route overflow $overflow $label, over the limit $overflow_limit, see $kept"
  }
  puts "route: global route overflow $overflow $label"
  if {$overflow} {
    puts [exec grep -E "comment|bbox" $congestion]
  }
  return $overflow
}

# One repair round on the guides' parasitics: repair_design, setup repair
# with a margin of 0.10 ns, hold repair with the same margin on placement
# parasitics, legalization of the changed cells with every other cell locked
# (flow/legalize_lib.tcl), and an incremental route of their nets. Hold is
# repaired on placement parasitics: on the guides' parasitics the resizer
# routes each new buffer's nets again in the congested grid, and the hold
# repair of run route_l1_n had not ended after 25 minutes; hold paths are
# short, and their misses here come from the clock arrivals. Returns the
# overflow of the incremental route.
proc repair_round {block tie_master congestion label kept} {
  global_route -start_incremental
  set before [placement_snapshot $block]
  repair_design
  repair_timing -setup -setup_margin 0.10 -repair_tns 100
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 0.10
  legalize_changed $block $before $tie_master
  puts "route: $label changed [llength [changed_cells $block $before]] cells,\
    [llength [added_cells $block $before]] of them added"
  return [route_global $congestion none "after $label" $kept incremental]
}
