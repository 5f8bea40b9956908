#!/usr/bin/env python3
"""Count the detailed router's markers in each marker report by region and layer.

Usage: scripts/route_markers.py REPORT...

The regions are the top's two places where routes have left markers: the south band around the counting filter's
fence (x 40 to 170 um, y 0 to 45 um) and the spine's clock hub (x 100 to 120 um, y 140 to 200 um). A marker
counts in the region that holds the centre of its box. A marker whose box cannot be read stops the count with an
error, so that no report is counted short.
"""
import collections
import re
import sys

REGIONS = [("south band", 40, 170, 0, 45), ("spine hub", 100, 120, 140, 200)]
BOX = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')


def count(path):
    text = open(path).read()
    regions = collections.Counter()
    layers = collections.Counter()
    markers = 0
    for block in re.split(r'\n(?=\s*violation type:)', text):
        if 'violation type:' not in block:
            continue
        box = BOX.search(block)
        if not box:
            sys.exit(f"{path}: a marker without a readable box: {block.strip()[:120]}")
        markers += 1
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        regions[next((r[0] for r in REGIONS if r[1] <= x <= r[2] and r[3] <= y <= r[4]), "elsewhere")] += 1
        layers[box.group(5)] += 1
    if text.strip() and markers == 0:
        sys.exit(f"{path}: text but no marker read")
    print(f"{path}: {markers} markers; " + ", ".join(f"{name} {regions[name]}" for name in
          [r[0] for r in REGIONS] + ["elsewhere"]) + "; by layer " +
          ", ".join(f"{k} {v}" for k, v in layers.most_common()))


if len(sys.argv) < 2:
    sys.exit(__doc__)
for report in sys.argv[1:]:
    count(report)
