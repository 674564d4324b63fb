#!/usr/bin/env python3
"""Hand-off SDC of one level, mode and corner, readable without sign-off's sdc.tcl.

  sdc.py LEVEL MODE PINS OUT    PINS: the record of flow/handoff/sdc.tcl for that mode and corner
"""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from manifest import fail, mode_sdc  # noqa: E402

SIGNOFF_TCL = "/opt/signoff/sdc.tcl"
CALL = re.compile(r"\[at_mean_arrival\s+([^\s\]]+)\]")


def read_pins(path, level, mode):
    """{clock: pin or None} and the files that the session read."""
    path = Path(path)
    if not path.exists():
        fail(f"{path} is missing")
    pins = {}
    loaded = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] in ("corner", "database", "parasitics", "partition") and len(words) == 2:
            loaded[words[0]] = words[1]
        elif words[0] == "constraints" and len(words) == 2:
            if words[1] != f"constraints/{level}_{mode}.sdc":
                fail(f"{path} was written for {words[1]}, not mode {mode} of {level}")
            loaded["constraints"] = words[1]
        elif words[0] == "arrival" and len(words) == 3:
            clock, pin = words[1], None if words[2] == "-" else words[2]
            if clock in pins and pins[clock] != pin:
                fail(f"{path}: {clock} has two reference registers, {pins[clock]} and {pin}")
            pins[clock] = pin
        elif words[0] in ("slack", "port"):
            continue
        else:
            fail(f"{path}:{number}: can't read '{line}'")
    if not {"corner", "database", "constraints", "parasitics"} <= set(loaded) or not pins:
        fail(f"{path} is not a complete record of a reference register session")
    return pins, loaded


def fold_returns(lines):
    """Turn each 'if {...} { ...; return }' that ends a written-in file early into an if-else.

    read_sdc evaluates a file command by command, outside any proc, where return is an error; in the
    sourced file it only ended that file.
    """
    while True:
        found = [index for index, line in enumerate(lines) if re.fullmatch(r"\s*return\s*", line)]
        if not found:
            return lines
        index = found[0]
        close = next((number for number in range(index + 1, len(lines)) if lines[number].strip()), None)
        opening = next((number for number in range(index - 1, -1, -1)
                        if lines[number].strip() and not lines[number][0].isspace()), None)
        if close is None or lines[close] != "}" or opening is None or not re.fullmatch(r"if \{.*\} \{", lines[opening]):
            fail(f"return at '{lines[index].strip()}' is not the last command of a top-level if block")
        # the rest of the file that held the return
        start = next((number for number in range(opening, -1, -1) if lines[number].startswith("# from ")), None)
        end = len(lines)
        if start is not None:
            end = lines.index(f"# end of {lines[start][len('# from '):]}", close)
        rest = [f"  {line}" if line.strip() else line for line in lines[close + 1:end]]
        while rest and not rest[0].strip():
            rest.pop(0)
        lines = lines[:index] + lines[index + 1:close] + ["} else {"] + rest + ["}"] + lines[end:]


def propagate(lines, level, mode):
    """The clock file propagates its clocks only once the flow has built the tree; the hand-off is of the built tree."""
    text = "\n".join(lines)
    text, count = re.subn(r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]+)\n\}",
                          r"\1", text)
    if count != 1:
        fail(f"{level} {mode}: {count} conditional set_propagated_clock blocks found, 1 expected")
    return text.split("\n")


def write(level, mode, pins_path, out):
    pins, loaded = read_pins(pins_path, level, mode)
    lines, used = mode_sdc(level, mode)
    body = []
    for line in lines:
        if re.fullmatch(rf"\s*source\s+{re.escape(SIGNOFF_TCL)}\s*", line):
            continue
        if re.match(r"\s*source\s", line):
            fail(f"{level} {mode}: '{line.strip()}' is left after writing in the constraints/ files")
        body.append(line)
    body = fold_returns(body)
    body = propagate(body, level, mode)

    def replace(found):
        clock = found[1]
        if clock not in pins:
            # not called in this mode's session, so the line is never reached in this mode
            return f'[error "{clock} has no reference register in mode {mode}"]'
        if pins[clock] is None:
            return f"[list -clock {clock}]"
        if re.search(r"[\s{}\\]", pins[clock]):
            fail(f"{level} {mode}: can't quote the reference pin '{pins[clock]}'")
        return f"[list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"

    body = [CALL.sub(replace, line) for line in body]
    left = [line for line in body if "at_mean_arrival" in line]
    if left:
        fail(f"{level} {mode}: a call is left in '{left[0].strip()}'")
    unused = sorted(set(pins) - {found[1] for line in lines for found in CALL.finditer(line)})
    if unused:
        fail(f"{level} {mode}: the record names {', '.join(unused)}, which the constraints never refer to")

    corner = loaded["corner"]
    chosen = ", ".join(f"{clock} {pin or '(no tree)'}" for clock, pin in pins.items())
    inputs = f"the kit's {corner} Liberty and the parasitics {loaded['parasitics']} (handed off as {level}_{corner}.spef)"
    if "partition" in loaded:
        inputs += f", with the partition's view {loaded['partition']}"
    header = [
        f"# {level} mode {mode} at {corner} for chip integration, in ps and fF",
        f"# Written by flow/handoff/sdc.py (make handoff) from {loaded['constraints']}, with the constraints/ "
        f"files it reads written in and sign-off's sdc.tcl left out",
        "# Each port budget counts from a reference register, the one whose clock arrival at this corner lies "
        f"nearest the mean of its clock's registers: {chosen}.",
        f"# flow/handoff/sdc.tcl chose them on {loaded['database']}, from which {level}.v is written, with {inputs}, "
        "as sign-off's timing session of this mode and corner does.",
        "# The clocks are propagated, as on the final layout.",
    ]
    if any(re.fullmatch(r"\s*return\s*", line) for line in lines):
        header.append("# read_sdc allows no return outside a proc, so a written-in file that returned early "
                      "ends in an else branch instead.")
    out = Path(out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(header + body) + "\n")
    print(f"sdc: {out} from {', '.join(used)}; {chosen}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    write(*sys.argv[1:])
