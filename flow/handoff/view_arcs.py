#!/usr/bin/env python3
"""Late and early hand-off views of one level and corner, from its write_timing_model view.

Usage: view_arcs.py --lib LIB --tables TABLES --clock CLOCK [--late OUT] --early OUT [--derates DERATES] [--untimed FILE]

LIB is the level's view (write_timing_model, then flow/view_derates.py). TABLES and CLOCK come
from flow/handoff/view_tables.tcl on the same layout: each output's latest and earliest arrival
and slew at each load, and the insertion of clk_core over every sink. DERATES is the table of
flow/handoff/top_model.tcl: each input's setup and hold slack against an ideal clk_core edge,
without and with the level's derates.

The late view is LIB with the clock pin's insertion taken from CLOCK, and with arcs to clk for
every pin that has none: an input's setup and hold values are the period less its derated setup
slack and the negative of its derated hold slack, which is what write_timing_model and
view_derates.py give the other inputs (checked on each of them); an output's clock-to-output
tables are its latest arrivals. The early view is the late one with every clock-to-output delay
table moved down by the gap between the output's latest and earliest arrival on the routed net
(rise and fall apart), or for the new arcs taken from the earliest arrivals, for min analysis
(read_liberty -min). The load axis of a write_timing_model table is the port's whole net, its
own capacitance (the pin's capacitance attribute) included, so the gap is read with no load added.

Fails on an unparsed line, a pin without figures, a load missing from the tables, and an input
whose write_timing_model values the figures do not give back within 0.05 ps.
"""
import argparse
import re
import sys

RAILS = ("VDD", "VSS")
AGREE_PS = 0.05
TABLE_NAMES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
# tables columns: arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max_rise ...
LATE_COLUMNS = {"cell_rise": 0, "cell_fall": 1, "rise_transition": 4, "fall_transition": 5}
EARLY_COLUMNS = {"cell_rise": 2, "cell_fall": 3, "rise_transition": 6, "fall_transition": 7}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is not a number")
    if abs(value) > 1e20:
        fail(f"{where}: unconstrained ({text})")
    return value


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


def read_tables(path):
    tables, period = {}, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                found = re.search(r"period ([0-9.]+)", line)
                if found:
                    period = float(found[1])
                continue
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 10:
                fail(f"{path}: unparsed line: {line.rstrip()}")
            tables.setdefault(fields[0], {})[round(float(fields[1]), 4)] = fields[2:]
    if period is None:
        fail(f"{path}: no period in its header")
    return tables, period


def read_clock(path):
    insertion = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("rise", "fall"):
                fail(f"{path}: unparsed line: {line.rstrip()}")
            insertion[fields[0]] = {"min": number(fields[1], path), "max": number(fields[2], path)}
    if set(insertion) != {"rise", "fall"}:
        fail(f"{path}: rise and fall insertion expected, found {sorted(insertion)}")
    return insertion


def read_derates(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) == 9:
                figures[fields[0]] = fields[5:]
            elif len(fields) != 5:
                fail(f"{path}: unparsed line: {line.rstrip()}")
    return figures


def pin_blocks(lines):
    """(name, first line, closing line, direction, has timing) of every pin group."""
    blocks = []
    for index, line in enumerate(lines):
        found = re.match(r'(\s*)pin\("?([^")]+)"?\)\s*\{', line)
        if not found:
            continue
        indent, name = found.groups()
        end = next((i for i in range(index + 1, len(lines)) if lines[i] == indent + "}"), None)
        if end is None:
            fail(f"pin {name} is not closed")
        body = lines[index:end]
        direction = next((re.search(r"direction : (\w+)", row)[1] for row in body if "direction :" in row), None)
        blocks.append((name, index, end, direction, any("timing()" in row for row in body)))
    return blocks


def timing_groups(lines, start, end):
    """(first line, closing line, timing_type) of each timing group of a pin."""
    groups = []
    index = start
    while index < end:
        found = re.match(r"(\s*)timing\(\)\s*\{", lines[index])
        if found:
            close = next(i for i in range(index + 1, end) if lines[i] == found[1] + "}")
            kind = next((re.search(r"timing_type : (\w+)", row)[1] for row in lines[index:close] if "timing_type" in row), "")
            groups.append((index, close, kind))
            index = close
        index += 1
    return groups


def interpolate(index, values, load):
    """Linear in the load, as a timer reads a one-dimensional table; outside it, from the end segment."""
    position = 1
    while position < len(index) - 1 and load > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def constraint_arcs(setup, hold):
    text = []
    for kind, values in (("hold_rising", hold), ("setup_rising", setup)):
        text += ["      timing() {", '        related_pin : "clk";', f"        timing_type : {kind};"]
        for edge, value in zip(("rise_constraint", "fall_constraint"), values):
            text += [f"        {edge}(scalar) {{", f'          values("{value:.5f}");', "        }"]
        text.append("      }")
    return text


def output_arc(rows, loads, columns):
    text = ["      timing() {", '        related_pin : "clk";', "        timing_type : rising_edge;"]
    index = ",  ".join(f"{load:.5f}" for load in loads)
    for name in TABLE_NAMES:
        values = ",".join(f"{rows[load][columns[name]]}" for load in loads)
        text += [f"        {name}(template_view) {{", f'          index_1("{index}");', f'          values("{values}");', "        }"]
    text.append("      }")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    for name in ("lib", "tables", "clock", "early"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--late", help="without it, LIB must need no arc and no change of insertion")
    parser.add_argument("--derates")
    parser.add_argument("--untimed", help="file of the pins that have no timing path, a name or NAME[*] a line")
    args = parser.parse_args()
    untimed_globs = []
    if args.untimed:
        untimed_globs = [line.strip() for line in open(args.untimed) if line.strip() and not line.startswith("#")]

    lines = open(args.lib).read().split("\n")
    tables, period = read_tables(args.tables)
    insertion = read_clock(args.clock)
    derates = read_derates(args.derates) if args.derates else {}
    loads = sorted(next(iter(tables.values())).keys()) if tables else []
    if not loads or loads[0] != 0:
        fail(f"{args.tables}: no row without load")
    loads = loads[1:]
    for name, rows in tables.items():
        for load, values in rows.items():
            for column in range(4):
                if values[column] != "none":
                    number(values[column], f"{args.tables} {name} at {load} fF")

    def figure(name, column):
        rows = derates.get(name)
        if rows is None or rows[column] == "none":
            fail(f"{name} has no arc in {args.lib} and no figures in {args.derates}")
        return number(rows[column], f"{args.derates} {name}")

    # Inputs with arcs: the figures must give back their values
    worst_agreement = (0.0, "")
    blocks = pin_blocks(lines)
    for name, start, end, direction, timed in blocks:
        if direction != "input" or not timed or name not in derates:
            continue
        for first, close, kind in timing_groups(lines, start, end):
            if kind not in ("setup_rising", "hold_rising"):
                continue
            body = "\n".join(lines[first:close])
            for edge, column in (("rise_constraint", 0), ("fall_constraint", 1)):
                found = re.search(edge + r'\(scalar\)\s*\{\s*values\("([^"]+)"\)', body)
                if not found:
                    fail(f"{name} {kind}: no scalar {edge}")
                if kind == "setup_rising":
                    expected = period - figure(name, column)
                else:
                    expected = -figure(name, column + 2)
                difference = abs(float(found[1]) - expected)
                if difference > worst_agreement[0]:
                    worst_agreement = (difference, f"{name} {kind} {edge}")
    if worst_agreement[0] > AGREE_PS:
        fail(f"the input figures differ from write_timing_model's values by {worst_agreement[0]:.3f} ps "
             f"at {worst_agreement[1]}: the period is not the setup relation there")

    # Arcs for the pins that have none, inserted before each pin's closing line
    inserted_inputs, inserted_outputs, untimed = [], [], []
    late_inserts, early_inserts = {}, {}
    for name, start, end, direction, timed in blocks:
        if timed or name in RAILS or name == "clk":
            continue
        if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in untimed_globs):
            figures = derates.get(name, []) if direction == "input" else [
                value for load in loads for value in tables.get(name, {}).get(load, ["none"] * 4)[:4]]
            if any(value not in ("none", "0.000000") for value in figures):
                fail(f"{name} is listed as untimed but has timing figures")
            untimed.append(name)
            continue
        if direction == "input":
            # OpenSTA gives a slack of exactly 0 to a port with no timing path
            if all(float(value) == 0.0 for value in derates.get(name, ["none"]) if value != "none") and name in derates:
                fail(f"input {name} has no timing path: list it in the untimed file with the reason")
            setup = [period - figure(name, 0), period - figure(name, 1)]
            hold = [-figure(name, 2), -figure(name, 3)]
            late_inserts[end] = early_inserts[end] = constraint_arcs(setup, hold)
            inserted_inputs.append(name)
        elif direction == "output":
            rows = tables.get(name)
            if rows is None or any(value == "none" for load in loads for value in rows[load][:4]):
                fail(f"output {name} has no arc in {args.lib} and no clocked arrival in {args.tables}")
            late_inserts[end] = output_arc(rows, loads, LATE_COLUMNS)
            early_inserts[end] = output_arc(rows, loads, EARLY_COLUMNS)
            inserted_outputs.append(name)
        else:
            fail(f"pin {name}: direction {direction} not handled")

    # Early tables of the outputs that have arcs: each delay table moved down by the output's gap
    # between latest and earliest arrival, read on the routed net with no load added
    early_values = {}
    worst_late = (0.0, "")
    replaced = 0
    for name, start, end, direction, timed in blocks:
        if direction != "output" or not timed:
            continue
        rows = tables.get(name)
        if rows is None:
            fail(f"output {name} is missing from {args.tables}")
        if "none" in rows[0][:4]:
            fail(f"output {name} has arcs in {args.lib} but no clocked arrival in {args.tables}")
        own_load = next((float(re.search(r"capacitance : ([0-9.]+)", row)[1]) for row in lines[start:end]
                         if "capacitance :" in row), None)
        if own_load is None:
            fail(f"output {name} has no capacitance in {args.lib}")
        for first, close, kind in timing_groups(lines, start, end):
            if kind != "rising_edge":
                fail(f"output {name}: timing_type {kind} not handled")
            index = None
            table = None
            for line_number in range(first, close):
                line = lines[line_number]
                found = re.match(r"\s*(\w+)\(\w+\)\s*\{", line)
                if found:
                    table = found[1]
                found = re.search(r'index_1\("([^"]+)"\)', line)
                if found:
                    index = [float(value) for value in found[1].split(",")]
                found = re.search(r'values\("([^"]+)"\)', line)
                if found and table in ("cell_rise", "cell_fall"):
                    column = LATE_COLUMNS[table]
                    latest, earliest = float(rows[0][column]), float(rows[0][column + 2])
                    late = [float(value) for value in found[1].split(",")]
                    # the table at the net's own capacitance against the routed arrival
                    at_own = interpolate(index, late, own_load)
                    if abs(at_own - latest) > worst_late[0]:
                        worst_late = (abs(at_own - latest), f"{name} {table}")
                    early = ",".join(f"{value - (latest - earliest):.5f}" for value in late)
                    early_values[line_number] = line[:found.start(1)] + early + line[found.end(1):]
                    replaced += 1

    # Clock insertion of the clk pin
    clock_values = {}
    clock_changes = []
    for name, start, end, direction, timed in blocks:
        if name != "clk":
            continue
        for first, close, kind in timing_groups(lines, start, end):
            side = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}.get(kind)
            if side is None:
                continue
            table = None
            for line_number in range(first, close):
                line = lines[line_number]
                found = re.match(r"\s*(cell_rise|cell_fall)\(scalar\)", line)
                if found:
                    table = found[1]
                found = re.search(r'values\("([^"]+)"\)', line)
                if found and table:
                    edge = "rise" if table == "cell_rise" else "fall"
                    value = insertion[edge][side]
                    if abs(float(found[1]) - value) > 0.01:
                        clock_changes.append(f"{side} {edge} {float(found[1]):.1f} to {value:.1f} ps")
                    clock_values[line_number] = line[:found.start(1)] + f"{value:.5f}" + line[found.end(1):]
                    table = None
    if len(clock_values) != 4:
        fail(f"{args.lib}: {len(clock_values)} of the clock pin's four clock tree path values found")

    def write(path, inserts, replaced_lines, early):
        out = []
        for number_, line in enumerate(lines):
            if number_ in inserts:
                out += inserts[number_]
            line = replaced_lines.get(number_, line)
            if early and line.startswith("library ("):
                line = re.sub(r"library \((\w+)\)", r"library (\1_early)", line)
            out.append(line)
        text = "\n".join(out)
        if inserted_outputs:
            index = ",  ".join(f"{load:.5f}" for load in loads)
            template = ("  lu_table_template(template_view) {\n    variable_1 : total_output_net_capacitance;\n"
                        f'    index_1("{index}");\n  }}\n')
            anchor = text.index("  lu_table_template(")
            text = text[:anchor] + template + text[anchor:]
        kind = "early (min analysis)" if early else "late"
        header = f"/* Hand-off view, {kind}: write_timing_model and flow/handoff/view_arcs.py (make handoff) */\n"
        open(path, "w").write(header + text)

    if args.late:
        write(args.late, late_inserts, dict(clock_values), False)
    elif late_inserts or clock_changes:
        fail(f"{args.lib} needs arcs or a new clock insertion, so it cannot be handed off as it stands")
    write(args.early, early_inserts, {**clock_values, **early_values}, True)

    if derates:
        print(f"arcs: inputs checked against write_timing_model to {worst_agreement[0]:.3f} ps")
    groups = pin_ranges(inserted_inputs + inserted_outputs)
    print(f"arcs: {len(inserted_inputs)} inputs and {len(inserted_outputs)} outputs given arcs to clk: "
          f"{', '.join(groups) or 'none'}")
    untimed_groups = pin_ranges(untimed)
    print(f"untimed: {len(untimed)} pins with no timing path: {', '.join(untimed_groups) or 'none'}")
    print(f"clock insertion: {'; '.join(clock_changes) if clock_changes else 'as written by write_timing_model'}")
    print(f"early: {replaced} clock-to-output delay tables moved to the earliest arrivals; write_timing_model's "
          f"tables at each net's own capacitance give its routed arrival to {worst_late[0]:.2f} ps ({worst_late[1]})")
    print(f"views: {args.late or args.lib + ' as it stands'} and {args.early}")


if __name__ == "__main__":
    main()
