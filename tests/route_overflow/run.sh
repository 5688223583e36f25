#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh
# Check of the global route's overflow count (flow/route_lib.tcl)
# ----------------------------------------------------------------------------

# The count reads route_l1_i's congestion report (19 one-unit overflows) and
# a clean route's log without a report (0). The broken run gives a log that
# ends congested (GRT-0115) with no report: the count must give "unread",
# never a number, so the broken run fails; if it returns a count, the run
# passes and `make route_overflow` fails.

set -eo pipefail
mode=${1:-}
dir=$(dirname "$0")
script=$(mktemp --suffix .tcl)
trap 'rm -f "$script"' EXIT

cat > "$script" <<TCL
source flow/route_lib.tcl
set congested {[WARNING GRT-0115] Global routing finished with congestion.}
set clean {[INFO GRT-0018] Total wirelength: 1 um}
if {"$mode" eq "broken"} {
  set got [overflow_count $dir/no_such.congestion.rpt \$congested]
  if {\$got eq "unread"} {
    puts "route_overflow: a congested log without a report reads unread"
    exit 1
  }
  puts "route_overflow: a congested log without a report was counted as \$got"
  exit 0
}
set got [overflow_count $dir/route_l1_i.congestion.rpt \$congested]
if {\$got != 19} {
  puts "route_overflow: route_l1_i read \$got, expected 19"
  exit 1
}
set got [overflow_count $dir/no_such.congestion.rpt \$clean]
if {\$got != 0} {
  puts "route_overflow: a clean route read \$got, expected 0"
  exit 1
}
puts "route_overflow: pass"
TCL
openroad -no_init -no_splash -exit "$script"
