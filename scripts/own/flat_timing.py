#!/usr/bin/env python3
"""Flat timing across both levels in sta: every mode at SS and FF, one corner a session."""
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "FF")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--slice-out", default="build/signoff/rel_slice", help="the partition's sign-off folder")
parser.add_argument("--top-out", default="build/signoff/rel_top", help="the top's sign-off folder")
parser.add_argument("--config", default="signoff/rel_top.toml")
parser.add_argument("--out", required=True)
parser.add_argument("--damage", action="store_true", help="the partition's capacitances twenty times over")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Both levels need a whole sign-off run: its netlist and each corner's parasitics
missing = []
for folder in (args.slice_out, args.top_out):
    report = Path(folder) / "report.json"
    if not report.exists():
        missing.append(f"{report} (no sign-off run)")
    elif json.loads(report.read_text()).get("early"):
        missing.append(f"{report} (an early run)")
    for name in ["layout/final.v"] + [f"parasitics/{corner}.spef" for corner in CORNERS]:
        if not (Path(folder) / name).exists():
            missing.append(str(Path(folder) / name))
if missing:
    fail("flat timing needs a full sign-off run of both levels; missing: " + ", ".join(missing))

libraries = sorted(str(path) for path in Path("build/lib").glob("asap7sc7p5t_*_nldm_2*.lib"))
platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
macros = [str(platform / "fakeram_256x64.lib"), str(platform / "fakeregfile_64x64.lib")]
modes = [mode["name"] for mode in tomllib.loads(Path(args.config).read_text())["mode"]]

# The top's constraints as its sign-off run resolved them. Each port budget there counts from a
# register of the top's own, near their mean clock arrival. Read flat, the same SDC would pick a
# register near the mean of every register of both levels, which sits about 120 ps later.
resolved = {(mode, corner): Path(args.top_out) / "timing" / mode / corner / "effective.sdc"
            for mode in modes for corner in CORNERS}
absent = [str(path) for path in resolved.values() if not path.exists()]
if absent:
    fail("the top's sign-off run has no resolved constraints: " + ", ".join(absent))

# Each level's own insertion delay and skew, from its sign-off run
for folder in (args.slice_out, args.top_out):
    figures = json.loads((Path(folder) / "report.json").read_text()).get("figures", {})
    if "clock_latency_ns" not in figures or "clock_skew_ns" not in figures:
        fail(f"{folder}/report.json has no clock latency or skew")
    print(f"clock {Path(folder).name}: insertion {1e3 * figures['clock_latency_ns']:.1f} ps, "
          f"skew {1e3 * figures['clock_skew_ns']:.1f} ps, from its sign-off run")

failures = 0
for corner in CORNERS:
    slice_spef = Path(args.slice_out) / f"parasitics/{corner}.spef"
    if args.damage:
        damaged = out / f"damaged_{corner}.spef"
        text = slice_spef.read_text()
        # *CAP entries: index, node(s), value; the value grows twenty times
        section = re.compile(r"(\*CAP\n)(.*?)(\n\*RES|\n\*END)", re.S)
        text = section.sub(lambda found: found[1] + re.sub(r"(\S+)$", lambda value: str(float(value[1]) * 20),
                                                           found[2], flags=re.M) + found[3], text)
        damaged.write_text(text)
        slice_spef = damaged
        print(f"damage: {corner} capacitances of the partition twenty times over")
    libs = [path for path in libraries if f"_{corner}_" in path] + macros
    for mode in modes:
        environment = dict(os.environ, LIBS=" ".join(libs), SLICE_OUT=args.slice_out, TOP_OUT=args.top_out,
                           SLICE_SPEF=str(slice_spef), MODE=mode, CORNER=corner, SDC=str(resolved[mode, corner]))
        log = out / f"{mode}_{corner}.log"
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                     str(Path(__file__).parent / "flat_timing.tcl")],
                                    env=environment, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL {mode} {corner}: sta timed out after {args.timeout} s")
            failures += 1
            continue
        log.write_text(result.stdout + result.stderr)
        found = re.search(r"^slack \S+ \S+: setup (\S+) ps, hold (\S+) ps", result.stdout, re.M)
        if result.returncode != 0 or not found:
            print(f"FAIL {mode} {corner}: sta gave no slack (see {log})")
            failures += 1
            continue
        # The divided register clock is left out: OpenSTA's latency report counts its divider path
        # twice (1,488 ps at SS, against about 900 ps at its registers in the timing paths).
        for clock, low, high, skew in re.findall(r"^Clock (\S+)\nrise -> rise\n.*?^\s*(\S+)\s+(\S+) latency\n\s*(\S+) skew",
                                                 result.stdout, re.M | re.S):
            if clock == "clk_core":
                print(f"clock {mode} {corner}: {clock} insertion {low} to {high} ps, skew {skew} ps, rising edges, flat")
        for line in re.findall(r"^edge .*$", result.stdout, re.M):
            print(line)
        setup, hold = float(found[1]), float(found[2])
        verdict = "PASS" if setup >= 0 and hold >= 0 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {mode} {corner}: setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps")
sys.exit(1 if failures else 0)
