# ----------------------------------------------------------------------------
# common.tcl
# Kit views, corners and settings for every stage
# ----------------------------------------------------------------------------

set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set tech_lef     $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef     $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef     $build_dir/views/$sram_master.lef
set sram_lib     $build_dir/views/${sram_master}_TT_1p8V_25C.lib

set site         unithd
set tap_master   sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master   sky130_fd_sc_hd__conb_1
set fill_masters {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                  sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The SRAM ships a typical view only, so every corner reads that one.
set corner_libs [dict create \
  slow [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib] \
  fast [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]]
set flow_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]

if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [dict get $corner_libs $flow_corners] {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

# Stages after the floorplan start from the previous database, the floorplan
# from the synthesized netlist.
if {[info exists ::env(DB_IN)] && $::env(DB_IN) ne ""} {
  read_db $::env(DB_IN)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Cells kept out of synthesis repairs
# ----------------------------------------------------------------------------

# and2_0 carries npc 0.16 um inside its left edge, which breaks npc.2 beside
# any neighbour whose npc meets that edge; and2_1 has no such notch.
set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Reads SDC files with every STA warning made fatal, so that a name that
# matches nothing stops the stage instead of silently dropping a constraint.
proc read_constraints {files} {
  rename ::sta::sta_warn ::sta::sta_warn_quiet
  proc ::sta::sta_warn {id message} {
    ::sta::sta_warn_quiet $id $message
    error "constraint warning STA-$id is fatal in this flow"
  }
  set failed [catch {
    foreach file $files {
      read_sdc $file
    }
  } message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_quiet ::sta::sta_warn
  if {$failed} {
    error $message
  }
}
