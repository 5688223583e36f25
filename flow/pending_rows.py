#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pending_rows.py
# Pending rows keyed to the failing items of a sign-off run
# ----------------------------------------------------------------------------
"""Print a signoff/pending row for each failing item of a sign-off run.

Reads the console log of `signoff run` (its 'OPEN' or 'FAIL' check lines and
the 'fail ITEM: MESSAGE' lines under them) and prints one row an item:
'NAME:CHECK:ITEM  MESSAGE in run RUN; REASON', where REASON is the one given
for that check with --reason CHECK=TEXT. A failing check without a reason,
or a log with no check line, stops the script, so that no item goes
unexplained.

    python3 flow/pending_rows.py LOG RUN --name ors --reason slack=... > rows
"""

import argparse
import re
import sys

CHECK = re.compile(r"^(PASS|FAIL|OPEN|N/A)\s+(\S+)\s")
ITEM = re.compile(r"^\s+fail (\S+): (.*?)(?: \[open: .*)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("run")
    parser.add_argument("--name", default="ors")
    parser.add_argument("--reason", action="append", default=[])
    args = parser.parse_args()
    reasons = dict(r.split("=", 1) for r in args.reason)
    check = None
    checks = 0
    rows = []
    for line in open(args.log, errors="replace"):
        line = line.rstrip("\n")
        found = CHECK.match(line)
        if found:
            checks += 1
            check = found.group(2) if found.group(1) in ("FAIL", "OPEN") else None
            continue
        found = ITEM.match(line)
        if found and check:
            if check not in reasons:
                sys.exit(f"pending_rows: no reason given for check {check}")
            item, message = found.groups()
            message = re.sub(r"\$_[A-Z0-9_]+_", "", message)
            rows.append(f"{args.name}:{check}:{item}  {message} in run {args.run}; {reasons[check]}")
    if not checks:
        sys.exit(f"pending_rows: no check line in {args.log}")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
