#!/usr/bin/env python3
"""Top-level DRC markers of one rule that must all lie on the power pins of macros inside the partitions."""
import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("fakeram_256x64", "fakeregfile_64x64")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def placements(def_path, masters):
    """Instance name, master, origin in um and orientation of the given masters in a DEF."""
    text = Path(def_path).read_text()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    found = []
    pattern = r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)" % "|".join(map(re.escape, masters))
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        found.append((name, master, int(x) / unit, int(y) / unit, orient))
    return found


def lef_pins(lef_path, layer):
    """Macro size and the supply pins' rectangles on one layer, in the macro's own frame."""
    text = Path(lef_path).read_text()
    width, height = map(float, re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())
    rects = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", pin[2]):
            continue
        current = None
        for line in pin[2].splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                current = found[1]
            found = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if found and current == layer:
                rects.append(tuple(map(float, found.groups())))
    return width, height, rects


def place(rect, width, height, x, y, orient):
    """A rectangle of a macro's frame in the frame of its parent, for DEF's N, S, FN and FS."""
    x1, y1, x2, y2 = rect
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        fail(f"orientation {orient} is not handled")
    return (x + x1, y + y1, x + x2, y + y2)


parser = argparse.ArgumentParser()
parser.add_argument("--violations", default="build/signoff/rel_top/drc/violations.txt")
parser.add_argument("--rule", default="M4.W.3")
parser.add_argument("--layer", default="M4")
parser.add_argument("--top-def", default="build/rel_top/6_final.def")
parser.add_argument("--partition-def", default="build/rel_slice/6_final.def")
parser.add_argument("--partition", default="rel_slice")
parser.add_argument("--damage", action="store_true", help="the markers moved 0.4 um north")
args = parser.parse_args()

for path in (args.violations, args.top_def, args.partition_def):
    if not Path(path).exists():
        fail(f"{path} is missing")
lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"

# Macro pins in the top's frame, through each partition's placement
pins = []
macros = placements(args.partition_def, MACROS)
partitions = placements(args.top_def, (args.partition,))
partition_size = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", Path(args.partition_def).read_text(), re.M)
if not macros or not partitions or not partition_size:
    fail("no macros, partitions or partition die area found")
partition_width, partition_height = int(partition_size[1]) / 1000, int(partition_size[2]) / 1000
views = {master: lef_pins(lef_dir / f"{master}.lef", args.layer) for master in MACROS}
for _, master, x, y, orient in macros:
    width, height, rects = views[master]
    for rect in rects:
        inner = place(rect, width, height, x, y, orient)
        for _, _, px, py, porient in partitions:
            pins.append(place(inner, partition_width, partition_height, px, py, porient))
print(f"pins: {len(pins)} {args.layer} supply rectangles of {len(macros)} macros in {len(partitions)} partitions")

# Each marker of the rule must lie on one of them
markers = []
for line in Path(args.violations).read_text().splitlines():
    fields = line.split()
    if not fields or fields[0] != args.rule:
        continue
    if len(fields) != 5:
        fail(f"unparsed line: {line}")
    x1, y1, x2, y2 = map(float, fields[1:])
    if args.damage:
        y1, y2 = y1 + 0.4, y2 + 0.4
    markers.append((x1, y1, x2, y2))
if args.damage:
    print("damage: every marker moved 0.4 um north")
if not markers:
    fail(f"no {args.rule} marker in {args.violations}")
tolerance = 0.001
off = [marker for marker in markers
       if not any(pin[0] - tolerance <= min(marker[0], marker[2]) and max(marker[0], marker[2]) <= pin[2] + tolerance
                  and pin[1] - tolerance <= min(marker[1], marker[3]) and max(marker[1], marker[3]) <= pin[3] + tolerance
                  for pin in pins)]
if off:
    print(f"FAIL {len(off)} of {len(markers)} {args.rule} markers lie on no macro supply pin, first at {off[0]}")
    sys.exit(1)
print(f"PASS all {len(markers)} {args.rule} markers lie on {args.layer} supply pins of the partitions' macros")
