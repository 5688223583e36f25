# ----------------------------------------------------------------------------
# eco_guides.tcl
# Global route guides for the ECO round's changed nets
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/route_lib.tcl
file mkdir $build_dir/reports

set block [ord::get_db_block]
set name [file rootname [file tail $::env(GUIDES_OUT)]]

# The global router counts a routed net's wires as blockage and routes the
# net again on top of them, so on the routed database it found the hub full
# and sent the changed nets round it (the edits of eco_l1_ae: overflow 8,056
# and 1,308 mm of guides for 2,702 nets with the wires kept, 12 and 880 mm
# with every wire removed first). This session removes every signal wire
# and routes the whole edited placement; only the changed nets' guides are
# kept, and the routed database keeps its wires.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets removed for the global route"

route_layer_settings
pin_access
set overflow [route_global $build_dir/reports/$name.congestion_run.rpt none "of the whole route" \
  $build_dir/reports/$name.congestion.rpt]

# Guides of the changed nets
set touched [read_net_names $block $::env(TOUCHED_IN)]
set stream [open $::env(GUIDES_OUT) w]
set count 0
dict for {net_name net} $touched {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    puts $stream [list $net_name [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    incr count
  }
}
close $stream
puts "eco: $count guides of [dict size $touched] changed nets written, overflow $overflow"
