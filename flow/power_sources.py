#!/usr/bin/env python3
"""Writes the top's supply feed points for sign-off's drop analysis, one at each crossing of an M7 strap with the
cluster's M8 straps (50 um apart). Output: the [power] table at the end of signoff/crux_pmu.toml, which both revisions read."""
import re
import sys
from pathlib import Path

M8_PITCH = 50.0
M8_FIRST = 28.0

settings = Path("flow/levels/crux_pmu.tcl").read_text()
width, spacing, pitch, offset = (float(value) for value in
                                 re.search(r"M7 ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", settings).groups())
sched = float(re.search(r"set sched_width ([\d.]+)", settings).group(1))
merge = float(re.search(r"set merge_width ([\d.]+)", settings).group(1))
height = float(re.search(r"set partition_height ([\d.]+)", settings).group(1))
channel = float(re.search(r"set channel ([\d.]+)", settings).group(1))
margin = float(re.search(r"set margin ([\d.]+)", settings).group(1))
south = float(re.search(r"set south_strip ([\d.]+)", settings).group(1))
north = float(re.search(r"set north_strip ([\d.]+)", settings).group(1))
die_width = 2 * margin + 4 * sched + merge + 4 * channel
die_height = south + height + north
core_left, core_right = 0.432, die_width - 0.432

# Strap centres: VSS at the core's left edge plus the offset, VDD one width and spacing east of it (2.432 um and
# 3.36 um in the power grid stage's database, 5.4 um apart).
vss_first = core_left + offset
vdd_first = vss_first + width + spacing
rows = []
y = M8_FIRST
while y < die_height - 1.0:
    rows.append(round(y, 3))
    y += M8_PITCH

lines = ["[power]"]
for net, first in (("VDD", vdd_first), ("VSS", vss_first)):
    points = []
    x = first
    while x < core_right - width / 2:
        for row in rows:
            points.append(f'["M7", {x:.3f}, {row:.3f}]')
        x += pitch
    lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
sys.stdout.write("\n".join(lines) + "\n")
