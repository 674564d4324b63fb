#!/usr/bin/env python3
"""Static drop of each rail from the bumps to a partition's cells, at 1.25 times full load."""
import argparse
import json
import re
import sys
from pathlib import Path

# The specification's budget: 3% of the supply at 1.25 times full-load power
LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def rail_drops(folder):
    """Each rail's worst drop in % from a whole sign-off run's ir check."""
    report = Path(folder) / "report.json"
    if not report.exists():
        fail(f"{report} is missing: the level needs a whole sign-off run")
    data = json.loads(report.read_text())
    if data.get("early"):
        fail(f"{report} comes from an early run")
    check = data.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        fail(f"{report} has no ir items")
    drops = {}
    for item in check["items"]:
        found = re.fullmatch(r"drop/(\w+)", item["name"])
        if not found:
            continue
        value = re.match(r"([0-9.]+) %", item["text"])
        if not value:
            fail(f"cannot read the drop of {item['name']} in {report}: {item['text']}")
        drops[found[1]] = float(value[1])
    if set(drops) != {"VDD", "VSS"}:
        fail(f"{report} gives drops for {sorted(drops)}, not VDD and VSS")
    return drops


parser = argparse.ArgumentParser()
parser.add_argument("--slice-out", default="build/signoff/rel_slice", help="the partition's sign-off folder")
parser.add_argument("--top-out", default="build/signoff/rel_top", help="the top's sign-off folder")
parser.add_argument("--damage", action="store_true", help="the partition's drop read ten times over")
args = parser.parse_args()

# Sign-off feeds the top's grid from the bumps with each partition's current at its pins, and the
# partition's grid from its own pins, so the two drops add. Static drop scales with current.
partition = rail_drops(args.slice_out)
top = rail_drops(args.top_out)
if args.damage:
    partition = {rail: 10 * drop for rail, drop in partition.items()}
    print("damage: the partition's drop taken ten times over")

failed = False
for rail in ("VDD", "VSS"):
    total = LOAD_FACTOR * (partition[rail] + top[rail])
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} {rail}: {LOAD_FACTOR} x ({top[rail]:.3f}% top + {partition[rail]:.3f}% partition) "
          f"= {total:.2f}% of the supply, the specification's limit {LIMIT_PCT}%")
sys.exit(1 if failed else 0)
