#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_limits.py
# Own check of the global route's overflow limits
# ----------------------------------------------------------------------------
"""Judge the overflow limits that the global route stages recorded.

Each line of a limits file (reports/STAGE.limits, written by route_limit in
flow/route_lib.tcl) holds the overflow, its limit, the route's label and its
congestion report, separated by tabs. The check passes only when the files
name the first whole route and the route whose guides go to the detailed
route (the end of the stage or of the repair session), every line parses,
and no overflow is over its limit. A missing file, an unparsed line or an
overflow that the stage could not read ("unread") fails.
"""

import sys

FIRST = "at the first route"
LAST = ("at the end of the stage", "at the end of the repair")


def main(paths):
    failed = 0
    labels = set()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"route_limits: FAIL cannot read {path}: {error}")
            return 1
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if len(fields) == 4 and fields[0] == "unread" and fields[1].isdigit():
                # the route ended congested and wrote no report (flow/route_lib.tcl)
                labels.add(fields[2])
                print(f"route_limits: MISS overflow not read {fields[2]}: the router warned of "
                      f"congestion and wrote no report, limit {fields[1]}")
                failed += 1
                continue
            try:
                overflow, limit = int(fields[0]), int(fields[1])
                label, report = fields[2], fields[3]
                if len(fields) != 4:
                    raise ValueError
            except (ValueError, IndexError):
                print(f"route_limits: FAIL unparsed line {number} of {path}: {line!r}")
                failed += 1
                continue
            labels.add(label)
            if overflow > limit:
                print(f"route_limits: MISS overflow {overflow} {label}, over the limit {limit} ({report})")
                failed += 1
            else:
                print(f"route_limits: pass overflow {overflow} {label}, within the limit {limit}")
    if FIRST not in labels:
        print(f"route_limits: FAIL no figure {FIRST}")
        failed += 1
    if not labels.intersection(LAST):
        print(f"route_limits: FAIL no figure {LAST[0]} or {LAST[1]}")
        failed += 1
    print(f"route_limits: {'fail' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: route_limits.py STAGE.limits ...")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
