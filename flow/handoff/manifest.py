#!/usr/bin/env python3
"""Inputs, copies and manifest of the hand-off folder.

  manifest.py inputs                 fail, naming each one, if an input of the hand-off is missing
  manifest.py collect OUT STEPS      copy the files that are handed off as they stand into OUT, then write
                                     OUT/MANIFEST.txt and OUT/manifest.json over every file in OUT, each with
                                     its generator: a step of flow/handoff.mk (its record in STEPS) or the flow
                                     or sign-off command that wrote the copied file
"""
import hashlib
import json
import re
import shutil
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

LEVELS = ("rel_slice", "rel_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture", "bist")
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def pin_ranges(names):
    """Pin names with runs of bus bits joined: s_axil_wdata[8:31]."""
    buses, singles = {}, []
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            buses.setdefault(found[1], []).append(int(found[2]))
        else:
            singles.append(name)
    for base, bits in buses.items():
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        singles += [f"{base}[{low}]" if low == high else f"{base}[{low}:{high}]" for low, high in runs]
    return sorted(singles)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_command(path):
    """The command line that sign-off kept beside a file it wrote, if any."""
    command = Path(str(path).rsplit(".", 1)[0] + ".log.cmd")
    return command.read_text().strip() if command.exists() else ""


def mode_sdc(level, mode):
    """A mode's constraints as sign-off reads them, with the constraints/ files that they source written in."""
    used = []

    def expand(path):
        path = Path(path)
        if not path.exists():
            fail(f"{path} is missing")
        used.append(str(path))
        lines = []
        for line in path.read_text().splitlines():
            found = re.fullmatch(r"\s*source\s+(constraints/\S+)\s*", line)
            if found:
                lines += [f"# from {found[1]}", *expand(found[1]), f"# end of {found[1]}"]
            else:
                lines.append(line)
        return lines

    return expand(f"constraints/{level}_{mode}.sdc"), used


def effective_sdc(level):
    """Sign-off's resolved constraints of each mode and corner: all of them, or none."""
    found = {(mode, corner): Path(f"build/signoff/{level}/timing/{mode}/{corner}/effective.sdc")
             for mode in MODES for corner in CORNERS}
    present = [path for path in found.values() if path.exists()]
    if present and len(present) != len(found):
        fail(f"build/signoff/{level}/timing holds {len(present)} of the {len(found)} effective.sdc files: "
             f"an incomplete sign-off run")
    return found if present else {}


def copies():
    """(level, file in the hand-off, source, generator) of each file handed off as it stands."""
    rows = []
    for level in LEVELS:
        logs = f"build/{level}/logs"
        gds_script = "flow/gds.py" if level == "rel_slice" else "flow/top/gds.py"
        gds_target = "make gds" if level == "rel_slice" else "make top-gds"
        rows.append((level, f"{level}/{level}.gds", f"build/{level}/6_final.gds",
                     f"{gds_script} ({gds_target}), log {logs}/6_final_gds.log"))
        for corner in CORNERS:
            spef = Path(f"build/signoff/{level}/parasitics/{corner}.spef")
            command = signoff_command(spef) or signoff_command(spef.with_name("SS.spef"))
            rows.append((level, f"{level}/{level}_{corner}.spef", str(spef),
                         f"sign-off's extraction (signoff run signoff/{level}.toml): {command}"))
        for (mode, corner), path in effective_sdc(level).items():
            command = signoff_command(path.with_name("sta.log"))
            rows.append((level, f"{level}/sdc/signoff/{level}_{mode}_{corner}.sdc", str(path),
                         f"sign-off's timing session of mode {mode} at {corner} (write_sdc after reading the mode's "
                         f"constraints on the final layout)" + (f": {command}" if command else "")))
    views = "build/rel_slice/views"
    rows.append(("rel_slice", "rel_slice/rel_slice.lef", f"{views}/rel_slice.lef",
                 "flow/views.tcl, write_abstract_lef -bloat_occupied_layers (make views), "
                 "log build/rel_slice/logs/views_lef.log"))
    for corner in CORNERS:
        rows.append(("rel_slice", f"rel_slice/rel_slice_{corner}.lib", f"{views}/rel_slice_{corner}.lib",
                     f"flow/views.tcl, write_timing_model on sign-off's {corner} parasitics with "
                     f"constraints/rel_slice_view.sdc, then flow/view_derates.py (make views), "
                     f"log build/rel_slice/logs/views_{corner}.log"))
    rows.append(("rel_slice", "rel_slice/rel_slice.pins", "flow/rel_slice.pins",
                 "flow/pins.py (make pins), frozen at RTL freeze and committed"))
    return rows


def inputs():
    """Every file that make handoff reads, by what needs it."""
    needed = {}
    for level in LEVELS:
        for name in ("6_final.odb", "6_final.gds", "6_final.def"):
            needed[f"build/{level}/{name}"] = "the final layout"
        folder = f"build/signoff/{level}"
        needed[f"{folder}/report.json"] = "a whole sign-off run"
        needed[f"{folder}/power/instances.tsv"] = "sign-off's full-load power"
        for corner in CORNERS:
            needed[f"{folder}/parasitics/{corner}.spef"] = "sign-off's parasitics"
        for rail in RAILS:
            needed[f"{folder}/ir/{rail}.voltage.csv"] = "sign-off's drop at each instance"
            needed[f"{folder}/ir/{rail}.log"] = "sign-off's drop"
        for mode in MODES:
            for path in mode_sdc(level, mode)[1]:
                needed[path] = f"the constraints of mode {mode}"
    for corner in CORNERS:
        needed[f"build/rel_slice/views/rel_slice_{corner}.lib"] = "the partition's timing views (make views)"
    needed["build/rel_slice/views/rel_slice.lef"] = "the partition's abstract (make views)"
    needed["build/rel_slice_views/rel_slice_TT.lib"] = "the top's copy of the partition's views, for its power (make top-abstract)"
    needed["flow/rel_slice.pins"] = "the frozen pin order"
    return needed


def check_inputs():
    missing = [f"{path} ({why})" for path, why in inputs().items() if not Path(path).exists()]
    for level in LEVELS:
        report = Path(f"build/signoff/{level}/report.json")
        if report.exists():
            data = json.loads(report.read_text())
            if data.get("early") or "ir" not in data.get("checks", {}) or "power_mw" not in data.get("figures", {}):
                missing.append(f"{report} is an early or partial run, without power and drop")
        effective_sdc(level)
    for line in missing:
        print(f"missing: {line}")
    if missing:
        fail(f"{len(missing)} inputs of the hand-off are missing")
    print(f"inputs: all {len(inputs())} present")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def steps(folder):
    """{output: (step, command)} from the records that flow/handoff.mk keeps of its steps."""
    outputs = {}
    for record in sorted(Path(folder).glob("*.txt")):
        fields = dict(line.split(": ", 1) for line in record.read_text().splitlines() if ": " in line)
        if not {"outputs", "command"} <= set(fields):
            fail(f"{record} is not a step record")
        for output in fields.get("outputs", "").split():
            outputs[str(Path(output))] = (record.stem, fields.get("command", ""))
    return outputs


def consistency(out):
    """Whether the files handed off, and the partition views that the top's model read, are those sign-off judged."""
    lines = []
    checked = {f"build/{level}/{name}": level for level in LEVELS for name in ("6_final.odb", "6_final.gds")}
    for corner in CORNERS:
        checked[f"build/rel_slice/views/rel_slice_{corner}.lib"] = "rel_top"
    checked["build/rel_slice/views/rel_slice.lef"] = "rel_top"
    for path, level in checked.items():
        report = json.loads(Path(f"build/signoff/{level}/report.json").read_text())
        judged = report.get("inputs", {})
        # the top's sign-off reads the partition's views through the top's copies of them
        key = path if path in judged else path.replace("build/rel_slice/views/", "build/rel_slice_views/")
        if key not in judged:
            continue
        same = judged[key] == sha256(path)
        lines.append((same, f"{path} {'is' if same else 'is not'} the file that sign-off of {level} read"
                            + ("" if key == path else f" as {key}")))
    return lines


def collect(out, record_folder):
    out = Path(out)
    generators = {}
    sources = {}
    for level, name, source, generator in copies():
        generators[name] = generator
        if source:
            (out / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, out / name)
            sources[name] = source
    recorded = steps(record_folder)
    absent = [f"{level}/sdc/{level}_{mode}_{corner}.sdc" for level in LEVELS for mode in MODES for corner in CORNERS
              if str(out / level / "sdc" / f"{level}_{mode}_{corner}.sdc") not in recorded
              or not (out / level / "sdc" / f"{level}_{mode}_{corner}.sdc").exists()]
    if absent:
        fail(f"no hand-off SDC written by make handoff-sdc: {', '.join(absent)}")

    commit = git("rev-parse", "--short", "HEAD")
    tools = {"openroad": subprocess.run(["openroad", "-version"], capture_output=True, text=True).stdout.strip(),
             "yosys": subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.strip(),
             "python": sys.version.split()[0]}
    dirty = bool(git("status", "--porcelain"))
    runs = {}
    for level in LEVELS:
        report = json.loads(Path(f"build/signoff/{level}/report.json").read_text())
        runs[level] = {"report": f"build/signoff/{level}/report.json", "name": report.get("name"),
                       "verdict": report.get("verdict"), "signoff_version": report.get("version"),
                       "report_sha256": sha256(f"build/signoff/{level}/report.json")}
    checks = consistency(out)

    files = []
    unexplained = []
    for path in sorted(path for path in out.rglob("*") if path.is_file()):
        name = str(path.relative_to(out))
        if name in ("MANIFEST.txt", "manifest.json"):
            continue
        entry = {"file": name, "bytes": path.stat().st_size, "sha256": sha256(path)}
        if str(path) in recorded:
            step, command = recorded[str(path)]
            entry.update(step=step, generator=command)
            # steps that wrote the work files this step read
            earlier = sorted({recorded[word] for word in command.split() if word in recorded and recorded[word][0] != step})
            if earlier:
                entry.update(from_steps=[{"step": name, "command": line} for name, line in earlier])
        elif name in generators:
            entry.update(generator=generators[name])
            if name in sources:
                entry.update(source=sources[name])
        else:
            unexplained.append(name)
        files.append(entry)
    if unexplained:
        fail(f"no generator known for {', '.join(unexplained)}")

    notes = view_notes(out)
    manifest = {"written": datetime.now(timezone.utc).strftime("%Y-%m-%d %H:%M UTC"), "commit": commit,
                "dirty": dirty, "tools": tools, "runs": runs,
                "consistency": [{"same": same, "text": text} for same, text in checks],
                "notes": notes, "files": files}
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")

    text = [f"Sabahel-REL hand-off, written {manifest['written']} by make handoff (flow/handoff.mk)",
            f"Checkout: commit {commit}{', dirty (uncommitted changes)' if dirty else ', clean'}",
            f"Tools: OpenROAD {tools['openroad']}, {tools['yosys']}, Python {tools['python']}"]
    for level, run in runs.items():
        text.append(f"{level}: sign-off report {run['report']} (name {run['name']}, verdict {run['verdict']}, "
                    f"signoff {run['signoff_version']})")
    text += ["", "Against the sign-off runs:"] + [f"  {'same' if same else 'DIFFERENT'}: {line}" for same, line in checks]
    text += ["", "Notes:"] + [f"  {note}" for note in notes]
    text += ["", "Files (sha256 in manifest.json):"]
    for entry in files:
        text.append(f"{entry['file']}  {entry['bytes']} bytes")
        if "source" in entry:
            text.append(f"    copied from {entry['source']}")
        if "step" in entry:
            text.append(f"    step {entry['step']}: {entry['generator']}")
            for earlier in entry.get("from_steps", []):
                text.append(f"    after step {earlier['step']}: {earlier['command']}")
        else:
            text.append(f"    {entry['generator']}")
    (out / "MANIFEST.txt").write_text("\n".join(text) + "\n")
    for same, line in checks:
        if not same:
            print(f"note: {line}")
    print(f"manifest: {len(files)} files in {out}, commit {commit}{' (dirty)' if dirty else ''}")


def view_notes(out):
    """What a reader of the handed-off views must know, read from the files themselves."""
    notes = []
    for level in LEVELS:
        library = out / level / f"{level}_SS.lib"
        pins = re.findall(r'pin\("?([^")]+)"?\)\s*\{(.*?)\n    \}', library.read_text(), re.S)
        bare = sorted(name for name, body in pins if "timing" not in body and name not in RAILS)
        groups = pin_ranges(bare)
        if bare:
            notes.append(f"{library.name}: {len(bare)} of {len(pins)} pins have no timing arc: {', '.join(groups)}")
    notes += [
        "NAME_CORNER.lib is for max analysis and NAME_CORNER_early.lib for min analysis (read_liberty -max and -min); "
        "they differ only in their clock-to-output tables, the early one holding the earliest arrivals. Every arc is "
        "referred to clk. rel_top's views hold its functional mode (flow/handoff/rel_top_view.sdc); the arcs of its "
        "AXI4-Lite ports and rst_reg_n are timed to clk_reg through the divider, so a chip's STA times the s_axil_ "
        "pins over two core periods (integration notes, section Hand-off). The pins in flow/handoff/rel_top.untimed "
        "have no timing path and no arc.",
        "Both levels' views carry the level's on-chip variation in their setup and hold values "
        "(flow/view_derates.py). Clock to output is left to be derated as a cell arc.",
        "sdc/NAME_MODE_CORNER.sdc is in ps and reads in a plain sta at that corner. Each port budget counts from a "
        "named register, the one that sign-off's timing session of that mode and corner chose with at_mean_arrival."]
    for level in LEVELS:
        if effective_sdc(level):
            notes.append(f"sdc/signoff/{level}_MODE_CORNER.sdc is sign-off's resolved copy in ns, as write_sdc gave it.")
        else:
            notes.append(f"{level}: the sign-off run kept no resolved constraints (timing/MODE/CORNER/effective.sdc).")
        digests = {sha256(out / level / f"{level}_{corner}.spef") for corner in CORNERS}
        if len(digests) == 1:
            notes.append(f"{level}_CORNER.spef: the three corners are one extraction, since the kit has one RC model.")
    notes.append("Power and drop figures that include the macros are estimates (abstract, typical-only macro models).")
    return notes


if __name__ == "__main__":
    if sys.argv[1:] == ["inputs"]:
        check_inputs()
    elif len(sys.argv) == 4 and sys.argv[1] == "collect":
        check_inputs()
        collect(sys.argv[2], sys.argv[3])
    else:
        raise SystemExit(__doc__)
