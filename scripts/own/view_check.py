#!/usr/bin/env python3
"""Each level's Liberty views timed port by port against its final netlist and sign-off parasitics."""
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = {
    "rel_slice": {"netlist": "build/rel_slice/6_final.v", "sdc": "constraints/rel_slice_view.sdc",
                  "derates": "constraints/rel_slice_clock.sdc", "held": [], "block": None},
    "rel_top": {"netlist": "build/rel_top/6_final.v", "sdc": "flow/handoff/rel_top_view.sdc",
                "derates": "constraints/rel_top_clock.sdc", "held": ["test_mode", "scan_en"], "block": "rel_slice"},
}
CORNERS = ("SS", "TT", "FF")
CATEGORIES = ("setup", "hold", "latest", "earliest", "clock")
# Derived in the plan (section Hand-off views): setup, hold and the clock tree paths are written from
# the same timer's figures to 1e-5 ps; an arrival can differ by the port net's R times C where the
# view's table is timed with a lumped load (at most 0.4 ps) and by the table's interpolation.
TOLERANCE = {"setup": 0.1, "hold": 0.1, "latest": 1.0, "earliest": 1.0, "clock": 0.1}
STEPS = (0.1, 0.5, 1.0, 2.0)
# Physical-only cells have no Liberty and are linked as empty boxes
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
# write_timing_model writes the block's supply ports as plain input pins, which the netlist lacks
SUPPLIES = ("VDD", "VSS")
SESSION = Path(__file__).with_suffix(".tcl")


def parse_tolerances(items):
    tolerance = dict(TOLERANCE)
    for item in items:
        name, _, value = item.rpartition("=")
        names = [name] if name else list(CATEGORIES)
        if any(category not in CATEGORIES for category in names):
            raise SystemExit(f"FAIL --tolerance {item}: the categories are {', '.join(CATEGORIES)}")
        try:
            for category in names:
                tolerance[category] = float(value)
        except ValueError:
            raise SystemExit(f"FAIL --tolerance {item}: not a number of ps")
    return tolerance


def clock_period(sdc):
    for line in Path(sdc).read_text().splitlines():
        found = re.match(r"\s*create_clock\s+-name\s+clk_core\s+-period\s+([0-9.]+)", line)
        if found:
            return found[1]
    raise ValueError(f"no create_clock of clk_core in {sdc}")


def liberty_ports(path, cell):
    """Ports of the view's cell in order: name, direction, bus range or None."""
    types, ports = {}, []
    depth, cell_depth, current, port_depth = 0, None, None, None
    group = None
    for line in Path(path).read_text().splitlines():
        text = line.split("/*")[0] if "*/" in line else line
        header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
        if header:
            kind, name = header[1], header[2]
            if kind == "type" and cell_depth is None:
                group = types.setdefault(name, {})
            elif kind == "cell" and name == cell:
                cell_depth = depth + 1
            elif kind in ("pin", "bus") and cell_depth is not None and depth == cell_depth:
                current = {"name": name, "kind": kind, "direction": None, "type": None}
                ports.append(current)
                port_depth = depth + 1
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]+?)\"?\s*;", text)
        if attribute:
            key, value = attribute[1], attribute[2].strip()
            if group is not None and key in ("bit_from", "bit_to"):
                group[key] = int(value)
            if current is not None and depth == port_depth and key in ("direction", "bus_type"):
                current["direction" if key == "direction" else "type"] = value
        depth += text.count("{") - text.count("}")
        if cell_depth is not None and depth < cell_depth:
            cell_depth = None
        if current is not None and depth < port_depth:
            current = None
        if group is not None and header is None and depth < 2:
            group = None
    if not ports:
        raise ValueError(f"no cell {cell} with pins in {path}")
    result = []
    for port in ports:
        if port["direction"] not in ("input", "output", "inout"):
            raise ValueError(f"pin {port['name']} of {path} has no direction")
        span = None
        if port["kind"] == "bus":
            bus_type = types.get(port["type"])
            if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                raise ValueError(f"bus {port['name']} of {path} has no type with its range")
            span = (bus_type["bit_from"], bus_type["bit_to"])
        result.append((port["name"], port["direction"], span))
    return result


def write_wrapper(view, cell, path):
    ports = liberty_ports(view, cell)
    lines = [f"// Written by scripts/own/view_check.py from {view}",
             f"module {cell}_view_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, span in ports:
        lines.append(f"  {direction} {f'[{span[0]}:{span[1]}] ' if span else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {cell} u_view (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return len(ports)


def damage_view(view, port, path):
    """Raise every setup value of one input by 20 ps."""
    lines, pin, timing_type, raised = [], None, None, 0
    for line in Path(view).read_text().splitlines():
        found = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if found:
            pin, timing_type = found[1], None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            timing_type = found[1]
        found = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
        if found and pin == port and timing_type == "setup_rising":
            values = ",".join(f"{float(value) + 20:.5f}" for value in found[2].split(","))
            line = found[1] + values + found[3]
            raised += 1
        lines.append(line)
    if raised == 0:
        raise SystemExit(f"FAIL damage: no setup value of {port} in {view}")
    Path(path).write_text(f"/* Written by scripts/own/view_check.py from {view} */\n" + "\n".join(lines) + "\n")
    print(f"damage: {raised} setup values of {port} raised by 20 ps in a copy of {view}")


def run_session(job):
    environment = dict(os.environ, **job["env"])
    command = ["nice", "-n", "10", "sta", "-no_init", "-no_splash", "-threads", "2", "-exit", str(SESSION)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=job["timeout"])
        text, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        text, code = f"sta timed out after {job['timeout']} s\n", None
    Path(job["log"]).write_text(text)
    return code


def number(text):
    """A slack or latency in ps, or None where the port is not timed."""
    if text in ("none", "INF", "-INF", "inf", "-inf"):
        return None
    value = float(text)
    if math.isinf(value) or abs(value) >= 1e20:
        return None
    return value


def read_figure(figures, fields):
    if fields[0] == "period" and len(fields) == 2:
        figures["period"] = float(fields[1])
    elif fields[0] == "derates" and len(fields) == 2:
        figures["derates"] = int(fields[1])
    elif fields[0] == "clock" and len(fields) == 5:
        figures["clock"][fields[1], fields[2]] = (number(fields[3]), number(fields[4]))
    elif fields[0] == "port" and len(fields) == 8:
        phase, direction, name = fields[1:4]
        values = [number(value) for value in fields[4:]]
        figures["ports" if phase == "all" else "held"][name] = (direction, values)
    else:
        raise ValueError(" ".join(fields))


def read_session(job, code):
    """Figures of one session, or the reason it gave none."""
    log = Path(job["log"]).read_text()
    figures_path = Path(job["env"]["CHECK_FIGURES"])
    problems = []
    if code is None:
        problems.append("sta timed out")
    elif code != 0:
        problems.append(f"sta exited with {code}")
    for line in re.findall(r"^Error.*$", log, re.M):
        problems.append(line)
    for module in re.findall(r"module (\S+) not found", log):
        if not PHYSICAL.match(module):
            problems.append(f"no Liberty for {module}")
    unannotated = []
    if job["side"] == "netlist":
        found = re.search(r"^Found (\d+) unannotated drivers\.\n((?: \S+\n)*)Found (\d+) partially unannotated", log, re.M)
        if not found:
            problems.append("no parasitic annotation report")
        else:
            unannotated = found[2].split()
            if len(unannotated) != int(found[1]) or found[3] != "0":
                problems.append(f"{found[1]} unannotated and {found[3]} partially unannotated drivers "
                                f"in {job['env']['CHECK_SPEF']}")
    if not figures_path.exists():
        return None, problems + ["no figures written"]
    lines = figures_path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        problems.append("figures end early")
    figures = {"ports": {}, "held": {}, "clock": {}, "period": None, "derates": 0, "unannotated": unannotated}
    for line in lines:
        fields = line.split()
        if not fields or fields == ["end"] or line.startswith("#"):
            continue
        try:
            read_figure(figures, fields)
        except ValueError:
            problems.append(f"unparsed line in {figures_path}: {line}")
    if figures["period"] is None:
        problems.append("no clock period")
    if figures["derates"] == 0:
        problems.append(f"no set_timing_derate in {job['env']['CHECK_DERATE_SDC']}")
    if not figures["ports"]:
        problems.append("no ports")
    return figures, problems


def port_values(direction, values, period):
    """Compared figures of a port: category, edge, value."""
    max_rise, max_fall, min_rise, min_fall = values
    if direction == "input":
        return [("setup", "rise", max_rise), ("setup", "fall", max_fall),
                ("hold", "rise", min_rise), ("hold", "fall", min_fall)]
    late = [None if slack is None else period - slack for slack in (max_rise, max_fall)]
    return [("latest", "rise", late[0]), ("latest", "fall", late[1]),
            ("earliest", "rise", min_rise), ("earliest", "fall", min_fall)]


def port_list(names):
    """Port names with the bits of a bus run together: data[0:7]."""
    buses, singles = {}, []
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            buses.setdefault(found[1], []).append(int(found[2]))
        else:
            singles.append(name)
    for base, bits in buses.items():
        bits.sort()
        runs, first = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append(f"{base}[{first}]" if first == previous else f"{base}[{first}:{previous}]")
                first = bit
        singles += runs
    return ", ".join(sorted(singles))


def compare(netlist, view, held):
    """Rows of the per-port table, the ports that fail outright by reason, and supply pins left out."""
    rows, failures, supplies = [], {}, []
    ports = dict(netlist["ports"])
    for name in held:
        if name not in netlist["held"]:
            failures.setdefault("no phase of their own in the netlist session", []).append(name)
        else:
            ports[name] = netlist["held"][name]
    # A driver without parasitics may only be an input port that nothing loads, so untimed
    for name in netlist["unannotated"]:
        if name not in ports or ports[name][0] != "input" or ports[name][1] != [None] * 4:
            failures.setdefault("drive a net without parasitics", []).append(name)
    for name in sorted(set(ports) | set(view["ports"])):
        if name in SUPPLIES and name not in ports and view["ports"][name][1] == [None] * 4:
            supplies.append(name)
            continue
        if name not in view["ports"]:
            failures.setdefault("in the netlist, not in the view", []).append(name)
            continue
        if name not in ports:
            failures.setdefault("in the view, not in the netlist", []).append(name)
            continue
        direction, values = ports[name]
        view_direction, view_values = view["ports"][name]
        if direction != view_direction:
            failures.setdefault(f"{direction} in the netlist, {view_direction} in the view", []).append(name)
            continue
        if direction == "clock":
            for edge in ("rise", "fall"):
                plain, modelled = netlist["clock"].get(("plain", edge)), view["clock"].get(("plain", edge))
                for index, bound in enumerate(("min", "max")):
                    rows.append((name, direction, "clock", f"{edge} {bound}",
                                 plain[index] if plain else None, modelled[index] if modelled else None))
            continue
        netlist_figures = port_values(direction, values, netlist["period"])
        view_figures = port_values(direction, view_values, view["period"])
        for (category, edge, mine), (_, _, theirs) in zip(netlist_figures, view_figures):
            rows.append((name, direction, category, edge, mine, theirs))
    one_sided = {}
    for name, direction, category, edge, mine, theirs in rows:
        if (mine is None) != (theirs is None):
            side = "in the netlist, not in the view" if theirs is None else "in the view, not in the netlist"
            one_sided.setdefault((name, side), []).append(f"{category} {edge}")
    for (name, side), what in one_sided.items():
        failures.setdefault(f"{', '.join(what)} timed {side}", []).append(name)
    return rows, failures, supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/handoff", help="folder with LEVEL/LEVEL_CORNER.lib")
    parser.add_argument("--partition-views", help="the partition's views that the top's netlist is timed with "
                        "(default: the partition's in --views)")
    parser.add_argument("--out", default="build/own/view_check")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--early", action="store_true", help="read LEVEL_CORNER_early.lib with -min")
    parser.add_argument("--tolerance", action="append", default=[], metavar="[CATEGORY=]PS")
    parser.add_argument("--load", default="0", help="output load in fF")
    parser.add_argument("--view", help="this view in place of the hand-off's, for one level and corner")
    parser.add_argument("--damage", metavar="PORT", help="the view with PORT's setup 20 ps higher")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    tolerance = parse_tolerances(args.tolerance)
    if args.partition_views is None:
        args.partition_views = str(Path(args.views) / "rel_slice")
    out = Path(args.out)
    if (args.view or args.damage) and (len(args.levels) != 1 or len(args.corners) != 1):
        raise SystemExit("FAIL --view and --damage take one level and one corner")

    # Inputs of every level and corner
    jobs, missing = [], []
    cases = [(level, corner) for level in args.levels for corner in args.corners]
    for level, corner in cases:
        setting = LEVELS[level]
        folder = out / f"{level}_{corner}"
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        view = Path(args.view) if args.view else Path(args.views) / level / f"{level}_{corner}.lib"
        early = Path(args.views) / level / f"{level}_{corner}_early.lib"
        spef = Path(f"build/signoff/{level}/parasitics/{corner}.spef")
        block_libs, block_early = [], []
        if setting["block"]:
            block_libs = [Path(args.partition_views) / f"{setting['block']}_{corner}.lib"]
            if args.early:
                block_early = [Path(args.partition_views) / f"{setting['block']}_{corner}_early.lib"]
        needed = [view, spef, Path(setting["netlist"]), Path(setting["sdc"]), Path(setting["derates"])]
        needed += block_libs + block_early + ([early] if args.early else [])
        absent = [str(path) for path in needed if not path.exists()]
        if absent:
            missing.append(f"missing input, {level} {corner}: {', '.join(absent)}")
            continue
        if args.damage:
            damaged = folder / f"{level}_{corner}_damaged.lib"
            damage_view(view, args.damage, damaged)
            view = damaged
        try:
            wrapper = folder / "wrapper.v"
            count = write_wrapper(view, level, wrapper)
            period = clock_period(setting["sdc"])
        except ValueError as error:
            missing.append(f"unreadable input, {level} {corner}: {error}")
            continue
        common = {"CHECK_DESIGN": level, "CHECK_CORNER": corner, "CHECK_LOAD": args.load,
                  "CHECK_DERATE_SDC": setting["derates"]}
        jobs.append({"level": level, "corner": corner, "side": "netlist", "timeout": args.timeout,
                     "log": folder / "netlist.log", "view": str(view), "ports": count,
                     "env": dict(common, CHECK_SIDE="netlist", CHECK_NETLIST=setting["netlist"],
                                 CHECK_SPEF=str(spef), CHECK_SDC=setting["sdc"],
                                 CHECK_BLOCK_LIBS=" ".join(map(str, block_libs)),
                                 CHECK_BLOCK_EARLY_LIBS=" ".join(map(str, block_early)),
                                 CHECK_HELD_PORTS=" ".join(setting["held"]),
                                 CHECK_FIGURES=str(folder / "netlist.txt"))})
        jobs.append({"level": level, "corner": corner, "side": "view", "timeout": args.timeout,
                     "log": folder / "view.log",
                     "env": dict(common, CHECK_SIDE="view", CHECK_VIEW=str(view),
                                 CHECK_EARLY_VIEW=str(early) if args.early else "", CHECK_WRAPPER=str(wrapper),
                                 CHECK_PERIOD=period, CHECK_HELD_PORTS="",
                                 CHECK_FIGURES=str(folder / "view.txt"))})
    for line in missing:
        print(f"FAIL {line}")

    # Sessions, the top's netlists first as they take longest
    jobs.sort(key=lambda job: (job["side"] != "netlist", job["level"] != "rel_top"))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        codes = list(pool.map(run_session, jobs))
    sessions = {}
    for job, code in zip(jobs, codes):
        sessions[job["level"], job["corner"], job["side"]] = (job, *read_session(job, code))

    # Port by port
    summary = ["# Written by scripts/own/view_check.py"] + [f"FAIL {line}" for line in missing]
    table = ["# Written by scripts/own/view_check.py, netlist and view in ps: slack at inputs, arrival at outputs, "
             "latency at the clock",
             "level\tcorner\tport\tdirection\tcategory\tedge\tnetlist\tview\tdifference"]
    failed = len(missing)
    for level, corner in cases:
        if (level, corner, "netlist") not in sessions:
            continue
        verdicts = []
        broken = False
        for side in ("netlist", "view"):
            job, _, problems = sessions[level, corner, side]
            for problem in problems:
                verdicts.append(f"FAIL {level} {corner} {side} session: {problem} (see {job['log']})")
                broken = True
        if broken:
            failed += 1
            summary += verdicts
            continue
        netlist_job, netlist, _ = sessions[level, corner, "netlist"]
        _, view, _ = sessions[level, corner, "view"]
        rows, failures, supplies = compare(netlist, view, LEVELS[level]["held"])
        if netlist["unannotated"]:
            verdicts.append(f"note {level} {corner}: {len(netlist['unannotated'])} input ports that nothing loads "
                            f"have no parasitics, such as {netlist['unannotated'][0]}")
        if supplies:
            verdicts.append(f"note {level} {corner}: view pins {', '.join(supplies)} left out, supply ports "
                            "without arcs that the netlist does not have")
        for reason, names in failures.items():
            verdicts.append(f"FAIL {level} {corner} {len(names)} ports {reason}: {port_list(names)}")
        for name, direction, category, edge, mine, theirs in rows:
            difference = "" if mine is None or theirs is None else f"{theirs - mine:.3f}"
            table.append("\t".join([level, corner, name, direction, category, edge,
                                    "none" if mine is None else f"{mine:.3f}",
                                    "none" if theirs is None else f"{theirs:.3f}", difference]))
        for category in CATEGORIES:
            compared = [(abs(theirs - mine), theirs - mine, name, edge)
                        for name, _, kind, edge, mine, theirs in rows
                        if kind == category and mine is not None and theirs is not None]
            ports = len({name for _, _, name, _ in compared})
            untimed = len({name for name, _, kind, _, mine, theirs in rows
                           if kind == category and mine is None and theirs is None})
            if not compared:
                verdicts.append(f"FAIL {level} {corner} {category}: no port timed on both sides")
                continue
            worst = max(compared)
            above = ", ".join(f"{sum(1 for item in compared if item[0] > step)} over {step:g}" for step in STEPS)
            verdict = "PASS" if worst[0] <= tolerance[category] else "FAIL"
            reason = ""
            if category == "earliest" and not args.early:
                reason = " (no early library: the view's earliest arrivals come from its latest tables)"
            verdicts.append(f"{verdict} {level} {corner} {category}: worst {worst[1]:+.2f} ps at {worst[2]} {worst[3]}, "
                            f"tolerance {tolerance[category]:g} ps; {ports} ports, {len(compared)} values "
                            f"({above} ps), {untimed} ports timed on neither side{reason}")
        lost = [line for line in verdicts if line.startswith("FAIL")]
        failed += bool(lost)
        summary += [f"{level} {corner}: {netlist_job['view']} against {LEVELS[level]['netlist']} "
                    f"({netlist_job['ports']} view pins and buses)"] + verdicts

    out.mkdir(parents=True, exist_ok=True)
    (out / "ports.tsv").write_text("\n".join(table) + "\n")
    cases_run = len(cases) - len(missing)
    closing = (f"{'FAIL' if failed else 'PASS'} view check: {failed} of {len(cases)} levels and corners failed"
               f"{', early libraries read with -min' if args.early else ', no early libraries'}")
    summary.append(closing)
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary[1:]))
    print(f"view check: {cases_run} levels and corners timed, table in {out / 'ports.tsv'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
