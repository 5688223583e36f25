# ----------------------------------------------------------------------------
# route_reports.tcl
# Timing on the guides, then the database and its guides, at the end of a
# global route session
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source flow/report_timing.tcl
source flow/timing_table.tcl
write_db $::env(DB_OUT)
write_guides $build_dir/$route_name.guide
