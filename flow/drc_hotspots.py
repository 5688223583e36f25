#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_hotspots.py
# Where a detailed route's markers sit: counts by square bin, type and layer
# ----------------------------------------------------------------------------
#
# Reads a marker report of detailed_route (-output_drc, or one of the
# per-iteration reports that -drc_report_iter_step writes) and prints the
# total, the fullest bins and the counts by type and layer. Every marker must
# parse: a report whose "violation type:" lines outnumber the markers read,
# or a missing file, is an error, never a zero. An empty report (a clean
# route) reads as no markers.
#
# Usage: drc_hotspots.py REPORT [--bin UM] [--top N]

import argparse
import collections
import re
import sys

MARKER = re.compile(
    r"violation type: (?P<type>[^\n]+)\n"
    r"\s*srcs:[^\n]*\n"
    r"\s*bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\)"
    r" on Layer (?P<layer>\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=50.0, help="bin side in um")
    parser.add_argument("--top", type=int, default=12, help="bins to list")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"drc_hotspots: {error}")
    headers = len(re.findall(r"^violation type:", text, re.M))
    bins = collections.Counter()
    kinds = collections.Counter()
    for match in MARKER.finditer(text):
        x = (float(match["x0"]) + float(match["x1"])) / 2
        y = (float(match["y0"]) + float(match["y1"])) / 2
        bins[(int(x // args.bin * args.bin), int(y // args.bin * args.bin))] += 1
        kinds[(match["type"].strip(), match["layer"])] += 1
    read = sum(bins.values())
    if read != headers:
        sys.exit(f"drc_hotspots: {headers} markers in {args.report}, {read} parsed")

    print(f"markers {read}")
    print(f"bins of {args.bin:g} um, x and y of the lower left corner:")
    for (x, y), count in bins.most_common(args.top):
        print(f"  {x:7d} {y:6d}  {count:6d}  {100.0 * count / read:5.1f}%")
    print("type and layer:")
    for (kind, layer), count in kinds.most_common():
        print(f"  {kind:24s} {layer:6s} {count:6d}")


if __name__ == "__main__":
    main()
