#!/usr/bin/env python3
"""Idle, report-only and memory BIST power against full load: cells from OpenROAD, macros from the specification's
figures."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from waveform_scope import keep_scope

PERIOD_NS = 1.25
# The specification's limits (Sabahel-REL plan, section Power)
IDLE_LIMIT = 0.15      # idle standard-cell power over full load
REPORT_LIMIT = 0.45    # report-only power, macros included, over full load
# The specification's macro figures in mW, enabled every cycle and idle
BANK_MW, REGISTER_FILE_MW, MACRO_IDLE_MW = 3.0, 1.2, 0.05
MACROS = ("fakeram_256x64", "fakeregfile_64x64")
BENCHES = {
    "rel_slice": dict(top="rel_slice_tb", files=["tb/rel_tb_pkg.sv", "tb/l2_slice_model.sv", "tb/rel_slice_tb.sv"],
                      probe="(.clk(clk), .rst_n(rst_n), .engine_active(eng_active), "
                            ".reports_preloaded(preload_done), .writeback(wb_valid && wb_ready), "
                            ".bist_operation(bist_mode && bist_valid))", copies=1),
    "rel_top": dict(top="rel_top_tb", files=["tb/l2_slice_model.sv", "tb/rel_top_tb.sv"],
                    probe="(.clk(clk), .rst_n(rst_n), .engine_active(eng_active[0]), "
                          ".reports_preloaded(model_preload_done[0]), .writeback(wb_valid[0] && wb_ready[0]), "
                          ".bist_operation(dut.u_slice0.bist_mode && dut.u_slice0.bist_valid))",
                    copies=8),
}
# Windows of 1,000 cycles: bench test, the event that opens the window, cycles after that event
# The BIST window opens about 760 cycles into March C- on group 0, banks 0 and 1, and stays in its
# read-write elements: a bank pair at one operation a cycle is the busiest part of the run.
RUNS = {
    "rel_slice": {"idle": ("idle", "after_reset", 100), "report_only": ("report_only", "reports", 100),
                  "full_load": ("workload", "writebacks", 100), "bist": ("bist", "bist", 500)},
    # the top's report-only run offers reports for 4,000 cycles from its start
    "rel_top": {"idle": ("idle", "after_reset", 500), "report_only": ("report_only", "after_reset", 1500),
                "full_load": ("workload", "writebacks", 100), "bist": ("bist", "bist", 500)},
}
# A bank under test is enabled in nearly every cycle of the BIST window
BIST_BANK_DUTY = 0.9
# The events that open the windows (scripts/own/power_probe.sv)
EVENTS = {"after_reset": "the engine leaves reset", "reports": "the slice model's reports are preloaded",
          "writebacks": "the first writeback", "bist": "the first March element"}
# Parts of cell power, as report_power and sign-off's instance table split it
PARTS = ("internal", "switching", "leakage")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, **options):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited with {result.returncode} (see {log})")
    return result.stdout


def signoff_cells(level):
    """Standard-cell power in mW of sign-off's workload run, from its instance table, and its parts."""
    folder = Path(f"build/signoff/{level}")
    report, table = folder / "report.json", folder / "power/instances.tsv"
    missing = [str(path) for path in (Path(f"build/{level}/6_final.odb"), report, table, folder / "parasitics/TT.spef")
               if not path.exists()]
    if missing:
        fail(f"{level} has no final database or no whole sign-off run yet; missing {', '.join(missing)}")
    results = json.loads(report.read_text())
    if results.get("early") or "power_mw" not in results.get("figures", {}):
        fail(f"{report} holds no workload power (an early or partial run)")
    rows = [line.split("\t") for line in table.read_text().splitlines()[1:]]
    cells = 1e3 * sum(float(row[5]) for row in rows if "_ASAP7_75t_" in row[1])
    split = {part: 1e3 * sum(float(row[column]) for row in rows if "_ASAP7_75t_" in row[1])
             for column, part in enumerate(PARTS, start=2)}
    print(f"full load: sign-off's workload power of {level}, {results['figures']['power_mw']:.3f} mW, "
          f"{cells:.3f} mW of it in standard cells")
    return cells, split


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, choices=sorted(BENCHES))
parser.add_argument("--out", required=True)
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
parser.add_argument("--placed", action="store_true", help="development: the newest database, full load simulated too")
parser.add_argument("--partition", default="build/own/rel_slice/power", help="output of the partition's run")
parser.add_argument("--damage", action="store_true", help="the report-only run's window moved onto the walks")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--report", help="also write the figures, split into parts, to this report and a .json beside it")
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
level, bench = args.level, BENCHES[args.level]

# Inputs: the final database and sign-off's power, or for development the newest database
if args.placed:
    databases = sorted(Path(f"build/{level}").glob("[0-9]_*.odb"), key=lambda path: path.stat().st_mtime)
    if not databases:
        fail(f"no database under build/{level}")
    database, spef = databases[-1], ""
    print(f"development run on {database}, parasitics estimated from placement: not a sign-off figure")
else:
    database, spef = Path(f"build/{level}/6_final.odb"), f"build/signoff/{level}/parasitics/TT.spef"
    full_cells, full_split = signoff_cells(level)
    if level == "rel_top":
        slice_cells, slice_split = signoff_cells("rel_slice")
        full_cells += 8 * slice_cells
        full_split = {part: full_split[part] + 8 * slice_split[part] for part in PARTS}
# Each copy of the partition counts with its own runs
partition = None
if level == "rel_top":
    partition_figures = Path(args.partition) / "figures.json"
    if not partition_figures.exists():
        fail(f"no figures of the partition's own runs in {args.partition}: run rel_slice first")
    partition = json.loads(partition_figures.read_text())
    if missing := sorted(set(RUNS["rel_slice"]) - set(partition)):
        fail(f"{partition_figures} has no figures for {', '.join(missing)}: run rel_slice again")
    print(f"partitions: cells from {partition_figures}")
    partition_parts = Path(args.partition) / "split.json"
    if args.report and not partition_parts.exists():
        fail(f"no split of the partition's cell power in {args.partition}: run rel_slice again")
    partition_split = json.loads(partition_parts.read_text()) if args.report else {}

# Netlist, the mode's port drivers and loads, and bench; at the top the partitions are RTL
settings = f"flow/settings/{level}.tcl"
environment = dict(os.environ, IN_DB=str(database), SETTINGS=settings)
run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", "scripts/own/power.tcl"], out / "netlist.log",
    args.timeout, env=dict(environment, OUT_NETLIST=str(out / "netlist.v"), OUT_SDC=str(out / "mode.sdc"),
                            SDC=f"constraints/{level}_func.sdc"))
if not (out / "mode.sdc").exists():
    fail(f"no constraints written for {level} (see {out / 'netlist.log'})")
mode = (out / "mode.sdc").read_text().replace("\\\n", " ")
ports = re.findall(r"^set_(?:load|drive|driving_cell|input_transition) .*\n", mode, re.M)
if not ports:
    fail(f"no port drivers or loads in {out / 'mode.sdc'}")
(out / "ports.sdc").write_text("".join(ports))
rtl = json.loads(Path("designs/rel_slice.json").read_text())["files"] if level == "rel_top" else []
(out / "bind.sv").write_text(f"bind {bench['top']} power_window_probe window {bench['probe']};\n")
run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-j", "2", "--top-module", bench["top"],
     "-Itb", "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
     "-Wno-ZERODLY", "--timescale", "1ns/1ps", "--Mdir", str(out / "obj"), "-o", "bench", "-MAKEFLAGS",
     "OPT_FAST=-O1", *args.models, *rtl, str(out / "netlist.v"),
     "scripts/own/power_probe.sv", *bench["files"], str(out / "bind.sv")], out / "build.log", args.timeout)


def simulate(name, test, window, start=0):
    """Macro power in mW from the enable duty, and the banks' duties; a window's waveform."""
    log = out / f"{name}.log"
    text = run([str(out / "obj" / "bench"), "+verilator+seed+1", "+verilator+rand+reset+2", f"+test={test}",
                f"+period_ns={PERIOD_NS}", f"+power_window={window}", f"+power_start={start}",
                f"+power_vcd={out / name}.vcd"], log, args.timeout)
    if window == "whole":
        found = re.search(r"power window whole run of (\d+) cycles", text)
        if not found:
            fail(f"the {test} run gave no length (see {log})")
        cycles = int(found[1])
        if "BENCH PASS" not in text:
            fail(f"the {test} run fails on the netlist (see {log})")
    else:
        found = re.search(r"power window closed at \S+ after (\d+) cycles", text)
        if not found:
            fail(f"the {test} run ended before its window closed (see {log})")
        cycles = int(found[1])
    duties = re.findall(r"^macro duty .* (\d) (\d+) (\d+)$", text, re.M)
    if len(duties) != 13 * bench["copies"]:
        fail(f"{len(duties)} macros counted in the {test} run")
    macros = 0.0
    banks = []
    for ports, first, second in duties:
        active, duty = (BANK_MW, int(first) / cycles) if ports == "1" else \
            (REGISTER_FILE_MW, (int(first) + int(second)) / 2 / cycles)
        macros += MACRO_IDLE_MW + (active - MACRO_IDLE_MW) * duty
        kind = macro_split[name].setdefault("banks" if ports == "1" else "register_files", [0.0, 0.0, 0])
        kind[0] += MACRO_IDLE_MW + (active - MACRO_IDLE_MW) * duty
        kind[1] += duty
        kind[2] += 1
        if ports == "1":
            banks.append(duty)
    return macros, cycles, banks


def cell_power(name):
    """Standard-cell power in mW of a window's waveform; partitions inside the top count apart. Its split into
    internal, switching and leakage power goes to cell_split."""
    # The design's scope alone reaches read_vcd
    # read_vcd skips a real-valued change and takes its variable's code for a change of its own: a time
    # when the code starts with #, a value of another variable when it starts with 0, 1, x, z, u or b. The
    # benches' reals (period_ns) lie outside the design and are dropped; one inside it fails.
    waveform, scope = out / f"{name}.vcd", f"{bench['top']}/dut"
    print(f"{name}: {keep_scope(waveform, out / f'{name}_design.vcd', scope)}")
    log = out / f"{name}_power.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                                 "scripts/own/power.tcl"], capture_output=True, text=True, timeout=args.timeout,
                                env=dict(environment, VCD=str(out / f"{name}_design.vcd"), SCOPE=scope, SPEF=spef,
                                         PORTS=str(out / "ports.sdc"), PERIOD_PS=str(round(1000 * PERIOD_NS)),
                                         VIEWS=str(out), UNANNOTATED=str(out / f"{name}_unannotated.txt")))
    except subprocess.TimeoutExpired:
        fail(f"{name} waveform {waveform}: openroad timed out after {args.timeout} s")
    text = result.stdout + result.stderr
    log.write_text(text)
    errors = [line.removeprefix("FAIL ") for line in text.splitlines()
              if line.startswith(("FAIL ", "Error", "[ERROR"))]
    if result.returncode != 0 or errors:
        fail(f"{name} waveform {waveform} not read: "
             f"{errors[0] if errors else f'openroad exited with {result.returncode}'} (see {log})")
    rows = {row[0]: float(row[4]) for row in (line.split() for line in text.splitlines())
            if len(row) >= 5 and row[0] in ("Macro", "Pad", "Total")}
    columns = {row[0]: [float(value) for value in row[1:4]] for row in (line.split() for line in text.splitlines())
               if len(row) >= 5 and row[0] in ("Macro", "Pad", "Total")}
    annotated = re.search(r"^activity: (\d+) of (\d+) pins, (\d+) of them without a transition$", text, re.M)
    if not annotated:
        fail(f"{name} waveform {waveform}: no activity line (see {log})")
    if "Total" not in rows:
        fail(f"{name} waveform {waveform}: no power report (see {log})")
    # as sign-off's power: 95% of the pins take their activity from the simulation
    share = int(annotated[1]) / int(annotated[2])
    print(f"{name}: the waveform gives the activity of {annotated[1]} of {annotated[2]} pins ({100 * share:.1f}%), "
          f"{annotated[3]} of them without a transition in the window")
    if share < 0.95:
        fail(f"the {name} waveform gives the activity of {100 * share:.1f}% of the pins, not 95% "
             f"(see {out / name}_unannotated.txt)")
    cell_split[name] = {part: 1e3 * (columns["Total"][index] - columns.get("Macro", [0.0] * 3)[index]
                                     - columns.get("Pad", [0.0] * 3)[index]) for index, part in enumerate(PARTS)}
    return 1e3 * (rows["Total"] - rows.get("Macro", 0.0) - rows.get("Pad", 0.0))


def write_report(path, verdict_lines):
    """The runs' figures with cell power split into parts and macro power by kind, and the verdicts."""
    labels = {"idle": "idle", "report_only": "report-only", "full_load": "full load, simulated window",
              "bist": "memory BIST"}
    rows = []
    for name in RUNS[level]:
        cells, macros = figures[name]
        rows.append((labels[name], cell_split[name], cells, macro_split[name], macros, windows[name]))
    if args.placed:
        full = ("full load", cell_split["full_load"], full_cells, macro_split["full_load"], full_macros,
                "the simulated window of the walks")
    else:
        full = ("full load", full_split, full_cells, macro_split["full_load"], full_macros,
                f"cells from sign-off's workload run (build/signoff/{level}/report.json, over the sustained walks), "
                f"macros from the simulated window of the walks")
    rows.insert(0, full)
    source = "parasitics estimated from placement" if args.placed else f"sign-off's parasitics {spef}"
    text = [f"{level} power on {database} with {source}, typical corner, functional mode",
            "Produced by scripts/own/power_ratios.py. Cells from OpenROAD's report_power over each window's waveform;",
            "macros from the specification's figures (3.0 mW a 256x64 bank and 1.2 mW a 64x64 two-port macro when",
            "enabled every cycle, 0.05 mW idle) weighted by the enable duty measured in the same window.",
            ""]
    header = (f"{'run':<28} {'internal':>9} {'switching':>9} {'leakage':>9} {'cells':>9} {'banks':>9} "
              f"{'wb macros':>9} {'macros':>9} {'total':>9}  (mW)")
    text += [header, "-" * len(header)]
    for label, split, cells, kinds, macros, _ in rows:
        parts = " ".join(f"{split[part]:9.3f}" for part in PARTS)
        text.append(f"{label:<28} {parts} {cells:9.3f} {kinds['banks'][0]:9.3f} "
                    f"{kinds['register_files'][0]:9.3f} {macros:9.3f} {cells + macros:9.3f}")
    text += ["", "Windows, and the macros' mean enable duty in each:"]
    for label, _, _, kinds, _, window in rows:
        duties = ", ".join(f"{count} {kind.replace('_', ' ')} {100 * duty / count:.1f}%"
                           for kind, (_, duty, count) in sorted(kinds.items()))
        text.append(f"  {label}: {window}; {duties}")
    text += ["", "Ratios against full load:"] + [f"  {line}" for line in verdict_lines]
    text += ["", "Estimates: the macros' views are abstract and typical only, so their power rests on the",
             "specification's figures, and every macro figure and every total that includes one is an estimate."]
    if level == "rel_top":
        text += ["At rel_top the partitions are simulated as RTL inside the top, so each run's cells add eight",
                 "times the partition's own figure for the same run (from the partition's bench windows), and",
                 "full load adds eight times the partition's sign-off figure."]
    text += ["The power sessions define no clock, so every pin, the clock trees' included, takes the waveform's",
             "activity."]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.with_suffix(".json").write_text(json.dumps(
        {"level": level, "database": str(database), "parasitics": spef or "placement estimate",
         "runs": {label: {**{part: split[part] for part in PARTS}, "cells": cells, "macros": macros,
                          **{kind: {"mw": power, "mean_duty": duty / count, "count": count}
                             for kind, (power, duty, count) in kinds.items()},
                          "window": window} for label, split, cells, kinds, macros, window in rows},
         "verdicts": verdict_lines}, indent=1))
    path.write_text("\n".join(text) + "\n")


# The whole workload run must pass on the netlist; its macro figure is shown for comparison only
macro_split = {name: {} for name in ["workload_whole", *RUNS[level]]}
cell_split = {}
whole_macros, cycles, _ = simulate("workload_whole", "workload", "whole")
print(f"workload: macros {whole_macros:.3f} mW from the enable duty over the whole run ({cycles} cycles)")
figures = {}
windows = {}
for name, (test, window, start) in RUNS[level].items():
    if name == "report_only" and args.damage:
        test, window, start = RUNS[level]["full_load"]
        print("damage: the report-only window lies on the walks")
    macros, cycles, banks = simulate(name, test, window, start)
    if name == "bist" and sum(duty >= BIST_BANK_DUTY for duty in banks) != 2 * bench["copies"]:
        fail(f"the BIST window finds {sum(duty >= BIST_BANK_DUTY for duty in banks)} banks under test, "
             f"not one pair in each of {bench['copies']} partitions")
    cells = cell_power(name)
    windows[name] = f"{cycles} cycles of the {test} run from {start} cycles after {EVENTS[window]}"
    text = f"{name}: cells {cells:.3f} mW, macros {macros:.3f} mW over {cycles} cycles of the {test} run"
    if partition:
        cells += 8 * partition[name][0]
        if partition_split:
            cell_split[name] = {part: cell_split[name][part] + 8 * partition_split[name][part] for part in PARTS}
        text += f"; with the partitions' cells, {cells:.3f} mW"
    figures[name] = (cells, macros)
    print(text)
# Full load: sign-off's cells over the sustained walks, and the macros over a window of the walks
# Sign-off's power window is the sustained walks at both levels, so the macros take the same
# part of the run. Averaged over the whole workload run instead, they counted the start and the
# end of the run, where the writeback buffer is idle.
full_macros = figures["full_load"][1]
print(f"full load: macros {full_macros:.3f} mW from the enable duty in the walks")
if args.placed:
    full_cells = figures["full_load"][0]
else:
    print(f"note: with the simulated walk window's cells as full load, idle cells would be "
          f"{100 * figures['idle'][0] / figures['full_load'][0]:.1f}%, report-only "
          f"{100 * sum(figures['report_only']) / sum(figures['full_load']):.1f}% "
          f"and memory BIST {100 * sum(figures['bist']) / sum(figures['full_load']):.1f}%")
(out / "figures.json").write_text(json.dumps(figures, indent=1))
(out / "split.json").write_text(json.dumps(cell_split, indent=1))

idle = figures["idle"][0] / full_cells
report = sum(figures["report_only"]) / (full_cells + full_macros)
bist_cells, bist_macros = figures["bist"]
bist = (bist_cells + bist_macros) / (full_cells + full_macros)
print(f"memory BIST {bist_cells + bist_macros:.3f} mW (cells {bist_cells:.3f}, macros {bist_macros:.3f}) beside "
      f"full load {full_cells + full_macros:.3f} mW (cells {full_cells:.3f}, macros {full_macros:.3f})")
print("macro power is an estimate: the specification's figures weighted by the measured enable duty")
verdicts = [(idle <= IDLE_LIMIT, f"idle cells / full-load cells {100 * idle:.1f}%, "
                                 f"the specification's limit {100 * IDLE_LIMIT:.0f}%"),
            (report <= REPORT_LIMIT, f"report-only / full load, macros included, {100 * report:.1f}%, "
                                     f"the specification's limit {100 * REPORT_LIMIT:.0f}%"),
            (bist <= 1.0, f"memory BIST / full load, macros included, {100 * bist:.1f}%, at most 100%")]
lines = [f"{'PASS' if good else 'FAIL'} {level} {text}" for good, text in verdicts]
for line in lines:
    print(line)
if args.report:
    write_report(Path(args.report), lines)
sys.exit(0 if all(good for good, _ in verdicts) else 1)
