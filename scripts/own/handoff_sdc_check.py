#!/usr/bin/env python3
"""Each hand-off SDC read in plain sta on the hand-off's files alone, against the project's own constraints.

The own figures are those of flow/handoff/sdc.tcl, which read constraints/LEVEL_MODE.sdc with sign-off's
sdc.tcl on the final database at one corner, as sign-off's timing session does. A hand-off SDC passes when
it names no sourced file and no at_mean_arrival, names the reference registers that session chose (and that
sign-off's own session of that mode and corner chose, where its run is at hand), resolves to the same
constraints (write_sdc of both sessions, line for line), and gives the same worst setup and hold slack and
the same slack at every timed port within 0.1 ps. A port that one tool reads as timed and the other not is
counted and shown: the timer gives a port without a timing path an odd figure that need not repeat from
openroad to sta, and the resolved constraints already hold every port's budget.
"""
import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ("rel_slice", "rel_top")
MODES = ("func", "shift", "capture", "bist")
CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 0.1
ROOT = Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--handoff", default="build/handoff")
parser.add_argument("--records", required=True, help="flow/handoff/sdc.tcl's records, LEVEL_MODE_CORNER.pins")
parser.add_argument("--signoff", default="build/signoff", help="sign-off runs, for the registers they chose")
parser.add_argument("--out", required=True)
parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--damage", action="store_true",
                    help="check a copy of the partition's functional SDC at SS that still sources a missing sdc.tcl")
args = parser.parse_args()
os.chdir(ROOT)
handoff, records, out = Path(args.handoff), Path(args.records), Path(args.out)
out.mkdir(parents=True, exist_ok=True)
failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def read_figures(path):
    """{'setup': ps, 'hold': ps} and {port: (max, min)}, None where untimed."""
    worst, ports = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or line.startswith("#") or words[0] in ("corner", "database", "parasitics", "partition",
                                                            "constraints", "arrival", "end"):
            continue
        values = [None if word == "none" else float(word) for word in words[2:]]
        if words[0] == "slack" and len(words) == 3:
            worst[words[1]] = values[0]
        elif words[0] == "port" and len(words) == 4:
            ports[words[1]] = tuple(values)
        else:
            raise ValueError(f"{path}: unparsed line: {line}")
    return worst, ports


def record_pins(path):
    return {words[1]: words[2] for words in (line.split() for line in Path(path).read_text().splitlines())
            if len(words) == 3 and words[0] == "arrival"}


def written_pins(path):
    return dict(re.findall(r"\[list -clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]\]", Path(path).read_text()))


def signoff_pins(level, mode, corner):
    effective = Path(args.signoff) / level / "timing" / mode / corner / "effective.sdc"
    if not effective.exists():
        return None
    found = re.findall(r"-clock \[get_clocks \{?(\w+)\}?\].*?-reference_pin \[get_pins (?:\{([^}]*)\}|(\S+?))\]",
                       effective.read_text())
    found = [(clock, braced or bare) for clock, braced, bare in found]
    return dict(found)


def text_check(path):
    bad = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.search(r"(^|[;\[{])\s*source\s", line):
            bad.append(f"{path}:{number} sources a file: {line.strip()}")
        if "at_mean_arrival" in line:
            bad.append(f"{path}:{number} calls at_mean_arrival: {line.strip()}")
    return bad


def damaged_copy(path):
    """The old hand-off form: sign-off's sdc.tcl sourced and the reference register asked for."""
    damaged = out / "damaged" / path.name
    damaged.parent.mkdir(parents=True, exist_ok=True)
    text, count = re.subn(r"^set (\w+) \[list -clock (\w+) .*\]$", r"source /nonexistent/sdc.tcl\nset \1 [at_mean_arrival \2]",
                          path.read_text(), count=1, flags=re.M)
    if not count:
        sys.exit(f"FAIL {path} has no reference register to damage")
    damaged.write_text(text)
    print(f"damage: {damaged}, a copy of {path} that sources /nonexistent/sdc.tcl and calls at_mean_arrival")
    return damaged


def session(case):
    level, mode, corner, sdc = case
    name = f"{level}_{mode}_{corner}"
    figures = out / f"{name}.figures"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, DESIGN=level, CORNER=corner, SDC=str(sdc), OUT_FIGURES=str(figures),
                       NETLIST=str(handoff / level / f"{level}.v"), SPEF=str(handoff / level / f"{level}_{corner}.spef"))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if level == "rel_top":
        environment["PARTITION_LIB"] = str(handoff / "rel_slice" / f"rel_slice_{corner}.lib")
    log = out / f"{name}.log"
    command = ["nice", "-n", "10", "sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(ROOT / "scripts/own/handoff_sdc_check.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"sta timed out after {args.timeout} s on {sdc}"
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0 or not re.search(r"^sdc: read$", text, re.M):
        errors = re.findall(r"^Error.*$", text, re.M) or [f"exit {result.returncode}"]
        return None, f"sta did not read {sdc}: {errors[0]} (see {log})"
    reading = text.split("sdc: reading", 1)[1].split("\nsdc: read\n", 1)[0]
    warnings = re.findall(r"^Warning.*$", reading, re.M)
    if warnings:
        return None, f"sta warned while reading {sdc}: {warnings[0]} (see {log})"
    unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not unannotated:
        return None, f"no parasitic annotation report in {log}"
    if not figures.exists() or not figures.read_text().rstrip().endswith("end"):
        return None, f"sta wrote no complete {figures} (see {log})"
    try:
        return read_figures(figures), None
    except ValueError as error:
        return None, str(error)


# Inputs
cases = [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]
if args.damage:
    cases = [("rel_slice", "func", "SS")]
needed = []
for level, mode, corner in cases:
    needed += [handoff / level / "sdc" / f"{level}_{mode}_{corner}.sdc", records / f"{level}_{mode}_{corner}.pins",
               records / f"{level}_{mode}_{corner}.pins.sdc",
               handoff / level / f"{level}.v", handoff / level / f"{level}_{corner}.spef"]
    if level == "rel_top":
        needed.append(handoff / "rel_slice" / f"rel_slice_{corner}.lib")
missing = sorted({str(path) for path in needed if not path.exists()})
if missing:
    print(f"FAIL missing: {', '.join(missing)}")
    sys.exit(1)

runs = []
for level, mode, corner in cases:
    sdc = handoff / level / "sdc" / f"{level}_{mode}_{corner}.sdc"
    if args.damage:
        sdc = damaged_copy(sdc)
    for problem in text_check(sdc):
        fail(f"{level} {mode} {corner}: {problem}")
    record = records / f"{level}_{mode}_{corner}.pins"
    pins = written_pins(sdc)
    if not args.damage and pins != record_pins(record):
        fail(f"{level} {mode} {corner}: {sdc} names {pins}, the session on the final layout chose {record_pins(record)}")
    chosen = signoff_pins(level, mode, corner)
    if chosen is None:
        print(f"note {level} {mode} {corner}: no sign-off run at hand to compare the reference registers with")
    elif not args.damage and chosen != pins:
        fail(f"{level} {mode} {corner}: {sdc} names {pins}, sign-off's session chose {chosen}")
    runs.append((level, mode, corner, sdc))

with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(session, runs))

# Own and hand-off figures side by side, in ps
print(f"{'level':<10} {'mode':<8} {'corner':<6} {'setup own':>10} {'hand-off':>9} {'hold own':>9} {'hand-off':>9} "
      f"{'ports':>6} {'worst port difference':>22} {'resolved':>8}")
for (level, mode, corner, sdc), (figures, error) in zip(runs, results):
    if error:
        fail(f"{level} {mode} {corner}, hand-off SDC: {error}")
        continue
    own_worst, own_ports = read_figures(records / f"{level}_{mode}_{corner}.pins")
    worst, ports = figures
    gaps = []
    for key in ("setup", "hold"):
        pair = (own_worst.get(key), worst.get(key))
        gaps.append((0.0 if pair[0] == pair[1] else float("inf")) if None in pair else abs(pair[0] - pair[1]))
    if set(own_ports) != set(ports):
        fail(f"{level} {mode} {corner}: {len(set(own_ports) ^ set(ports))} ports are in one session only")
    port_gap, port_name, one_sided = 0.0, "-", []
    for name in sorted(set(own_ports) & set(ports)):
        for mine, theirs in zip(own_ports[name], ports[name]):
            if (mine is None) != (theirs is None):
                one_sided.append(name)
            elif mine is not None and abs(mine - theirs) > port_gap:
                port_gap, port_name = abs(mine - theirs), name
    one_sided = sorted(set(one_sided))
    if one_sided:
        print(f"note {level} {mode} {corner}: {len(one_sided)} ports timed in one session only, such as {one_sided[0]}")

    # the constraints as each session resolved them, line for line in any order
    own_lines = Counter(Path(records / f"{level}_{mode}_{corner}.pins.sdc").read_text().splitlines())
    written_lines = Counter(Path(out / f"{level}_{mode}_{corner}.figures.sdc").read_text().splitlines())
    only_own = sorted((own_lines - written_lines).elements())
    only_written = sorted((written_lines - own_lines).elements())
    if only_own or only_written:
        fail(f"{level} {mode} {corner}: resolved, {sdc.name} and constraints/{level}_{mode}.sdc differ in "
             f"{len(only_own)} and {len(only_written)} lines, e.g. '{(only_own or only_written)[0]}'")

    def shown(value):
        return "none" if value is None else f"{value:.1f}"

    print(f"{level:<10} {mode:<8} {corner:<6} {shown(own_worst.get('setup')):>10} {shown(worst.get('setup')):>9} "
          f"{shown(own_worst.get('hold')):>9} {shown(worst.get('hold')):>9} {len(ports):>6} "
          f"{port_gap:>12.3f} {port_name} {len(own_lines):>8}")
    if max(gaps + [port_gap]) > TOLERANCE_PS:
        fail(f"{level} {mode} {corner}: {sdc.name} differs from constraints/{level}_{mode}.sdc on the final layout "
             f"by {max(gaps + [port_gap]):.3f} ps")

if failures:
    print(f"FAIL hand-off SDCs: {len(failures)} failures")
    sys.exit(1)
print(f"PASS hand-off SDCs: {len(runs)} read in plain sta, each resolving to the project's own constraints and "
      f"within {TOLERANCE_PS} ps of them at every timed port, with the registers that sign-off chose")
