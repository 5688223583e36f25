# ----------------------------------------------------------------------------
# finish.tcl
# Filler cells, final database, DEF and netlist
# ----------------------------------------------------------------------------

source flow/common.tcl
file mkdir $build_dir/reports

set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A net left unrouted or a cell without its supplies stops the stage here
# rather than at sign-off.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "finish: [$net getName] has no routing"
    incr unrouted
  }
}
if {$unrouted} {
  error "finish: $unrouted nets without routing"
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "finish: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# insert_buffer and the clock stage give some buffers and their output nets
# one name (sram_clock_bank0, test_mode_port360), which a Verilog netlist
# cannot hold. Such nets take the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "finish: cannot rename net $name, $new_name exists"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from their instances"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The database and the DEF are written before any extraction, which would
# drop the router's patches.
set final [file rootname $::env(DB_OUT)]
write_db  $final.odb
write_def $final.def
write_verilog -remove_cells $fill_masters $final.v
write_verilog -include_pwr_gnd -remove_cells $fill_masters ${final}_power.v

report_design_area
