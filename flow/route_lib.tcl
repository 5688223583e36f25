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
# (GRT-0115) in its log. The end of an incremental route can warn GRT-0115
# and write no report (the repair round of the RTL of 866be8c): a log with
# that warning and no overflow read from the report gives "unread", never a
# zero, which the stage prints and the own check route_limits fails on.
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
    puts "route: MISS the global route ended congested (GRT-0115), but no overflow was read from $congestion"
    return unread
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
proc route_detailed {drc_report {end_iter ""}} {
  if {$end_iter eq ""} {
    set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
  }
  detailed_route \
    -output_drc $drc_report \
    -drc_report_iter_step 1 \
    -droute_end_iter $end_iter \
    -verbose 1
}

# Incremental detailed route of a routed database. The detailed router routes
# every net that has guides and keeps, as it stands, the wire of every net
# that has none (probe on route_l1_ae's routed database: with the guides of
# all but 381 nets cleared, its track assignment saw 1,399 vertical wires,
# where a route with every net's guides sees over 300,000; with every guide
# cleared it stops on DRT-0626). So the nets in `touched` (a dict of name to
# net, their wires destroyed and their guides written by an incremental
# global route) keep their guides, every other signal net's guides are set
# aside for the route and restored after it, and only the touched nets are
# routed again.
#
# The route can still stop with DRT-1231, a pin without an access point, on
# a net that was not touched (the ECO probe on the first routed layout
# stopped so in its third iteration, on a register's RESET_B, and the probe
# above on u_preamble/history[348]'s). The nets of that pin's cell then lose
# their wires too, and the attempt runs again.
#
# A wire that the router is not asked to route is fixed for it, so a new
# cell under an old wire leaves a short that no iteration removes (run
# eco_l1_ae: 10,736 markers after 29 iterations, 9,885 of them shorts
# between new and kept nets). Each attempt therefore stops after
# ECO_PASS_ITER iterations, and the next routes again only the nets that
# its markers name, kept or changed, while every other wire stays; the last
# attempt runs to ROUTE_END_ITER. The database is written to `checkpoint`
# after each attempt. Any other error stops the round. Returns the number
# of nets routed.
proc route_touched {block touched drc_report attempts {checkpoint ""}} {
  set pass_iter [expr {[info exists ::env(ECO_PASS_ITER)] ? $::env(ECO_PASS_ITER) : 6}]
  set routed $touched
  set current $touched
  for {set attempt 1} {1} {incr attempt} {
    destroy_wires $current
    set saved [guides_set_aside $block $current]
    set missing 0
    dict for {name net} $current {
      if {[llength [$net getGuides]] == 0} {
        incr missing
      }
    }
    if {$missing > 0} {
      guides_restore $saved
      error "route: $missing of the [dict size $current] nets to route have no guides"
    }
    puts "route: attempt $attempt, detailed route of [dict size $current] nets, guides of [dict size $saved] other nets set aside"
    set ::route_log ""
    set end_iter [expr {$attempt < $attempts ? $pass_iter : ""}]
    set failed [catch {tee -variable ::route_log [list route_detailed $drc_report $end_iter]} message]
    guides_restore $saved
    if {$failed} {
      if {![regexp {Pin (\S+) does not have access point} $::route_log -> pin]} {
        error "route: detailed route stopped ($message)"
      }
      set sep [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$sep - 1}]]]
      if {$inst eq "NULL" || $attempt >= $attempts} {
        error "route: no access point on $pin after $attempt attempts"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set current [$net getName] $net
        }
      }
      puts "route: no access point on $pin; the attempt runs again with its cell's nets"
      continue
    }
    if {$checkpoint ne ""} {
      write_db $checkpoint
    }
    set markers [marker_nets $block $drc_report]
    if {[dict size $markers] == 0} {
      return [dict size $routed]
    }
    if {$attempt >= $attempts} {
      puts "route: markers left on [dict size $markers] nets after $attempt attempts; they stand in $drc_report"
      return [dict size $routed]
    }
    set added 0
    dict for {name net} $markers {
      if {![dict exists $routed $name]} {
        incr added
      }
      dict set routed $name $net
    }
    puts "route: markers left on [dict size $markers] nets, $added of them kept until now; they are routed again"
    set current $markers
  }
}

# Clock nets whose guides are longer than `ratio` times their pins' span
# plus `slack` um
proc detoured_clock_nets {block {ratio 3.0} {slack 200}} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set span [$net getTermBBox]
    set length 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    if {$length > $ratio * ([$span dx] + [$span dy]) + $slack * $dbu} {
      lappend found $net
    }
  }
  return $found
}

# Nets named one a line in `path`, as a dict of name to net
proc read_net_names {block path} {
  set nets [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $stream
      error "eco: $path names $name, which is no net"
    }
    dict set nets $name $net
  }
  close $stream
  return $nets
}

# The signal nets that the markers of a detailed route report name
proc marker_nets {block drc_report} {
  set nets [dict create]
  if {![file exists $drc_report]} {
    error "route: no marker report $drc_report"
  }
  foreach line [split [exec cat $drc_report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "route: marker names $name, which is no net"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# The guides of every signal net outside `touched`, removed from the database
# and returned as a dict of net to {layer via_layer box congested} lists
proc guides_set_aside {block touched} {
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set kept {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set saved $net $kept
    $net clearGuides
  }
  return $saved
}

proc guides_restore {saved} {
  dict for {net kept} $saved {
    foreach guide $kept {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
}

# The nets of the cells in `insts`, and the nets whose pin count differs from
# `pin_counts` (a dict of net name to count) or that did not exist, as a dict
# of name to net: the nets that an edit changed
proc changed_nets {block insts pin_counts} {
  set touched [dict create]
  foreach inst $insts {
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
  return $touched
}

proc net_pin_counts {block} {
  set pin_counts [dict create]
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }
  return $pin_counts
}

proc destroy_wires {touched} {
  set cleared 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# A global route, whole or the end of an incremental one, its congestion
# report and, unless the limit is "none", the overflow limit, which
# route_limit records. Returns the overflow. The router writes an incremental route's report to the file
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
  puts "route: global route overflow $overflow $label"
  if {$overflow ne "unread" && $overflow} {
    puts [exec grep -E "comment|bbox" $congestion]
  }
  if {$overflow_limit ne "none"} {
    route_limit $overflow $overflow_limit $label $kept
  }
  return $overflow
}

# An overflow held to a limit. The figure, the limit and the report go on a
# line of the stage's limits file (reports/STAGE.limits), which the own
# check route_limits (flow/route_limits.py) judges at sign-off. A route over
# its limit is a miss there; the stage goes on, so that the detailed route
# and sign-off still judge the layout.
proc route_limit {overflow limit label kept} {
  set name [file rootname [file tail $::env(DB_OUT)]]
  set out [open $::build_dir/reports/$name.limits a]
  puts $out [join [list $overflow $limit $label $kept] "\t"]
  close $out
  if {$overflow eq "unread"} {
    puts "route: MISS global route overflow not read $label, limit $limit"
  } elseif {$overflow > $limit} {
    puts "route: MISS global route overflow $overflow $label, over the limit $limit, see $kept"
  } else {
    puts "route: global route overflow $overflow $label, within the limit $limit"
  }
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
  # Without -allow_congestion here the resizer's incremental reroutes stop
  # on GRT-0232 in the hub (route_l1_aj's first try).
  global_route -start_incremental -allow_congestion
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
