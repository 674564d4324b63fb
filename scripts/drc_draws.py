#!/usr/bin/env python3
"""Record of sign-off DRC runs on other draws of windows (signoff run ... --only drc --seed N --out DIR).

Usage: drc_draws.py --out FOLDER LEVEL:SEED:DIR [LEVEL:SEED:DIR ...]

For each run it reads report.json, drc/violations.txt and the window cuts drc/window*.gds, and writes
FOLDER/windows.tsv (each window drawn: level, seed, column, row and its box on the die's grid of about
10 um), FOLDER/markers.tsv (every marker of a rule that the check judges, with its box) and
FOLDER/summary.txt (per run: verdict, windows, judged markers by rule, markers of the stock rules by
rule). A window is placed by the median centre of its small shapes, since a cut keeps whole every shape
that touches the window, the supply rails included. Needs KLayout's Python module ($PYTHON_EXE).
"""
import collections
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 5.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        for shape in db.Region(top.begin_shapes_rec(index)).each():
            box = shape.bbox().to_dtype(layout.dbu)
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        fail(f"{path}: no shapes to place the window by")
    return statistics.median(xs), statistics.median(ys)


def main(argv):
    if len(argv) < 4 or argv[1] != "--out":
        raise SystemExit(__doc__)
    out = Path(argv[2])
    out.mkdir(parents=True, exist_ok=True)
    windows, markers, summary = [], [], []
    for run in argv[3:]:
        level, seed, folder = run.split(":", 2)
        folder = Path(folder)
        report_path = folder / "report.json"
        if not report_path.exists():
            fail(f"{report_path} is missing")
        report = json.loads(report_path.read_text())
        check = report.get("checks", {}).get("drc")
        if not check:
            fail(f"{report_path} holds no drc check")
        violations = folder / "drc" / "violations.txt"
        if not violations.exists():
            fail(f"{violations} is missing")

        # Die grid from the layout's outline
        layout = db.Layout()
        layout.read(str(folder / "drc" / "window0.gds"))
        outline = layout.top_cell().dbbox()
        columns = math.ceil(outline.width() / WINDOW_UM)
        rows = math.ceil(outline.height() / WINDOW_UM)
        width, height = outline.width() / columns, outline.height() / rows
        cuts = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        placed = set()
        for cut in cuts:
            x, y = window_centre(cut)
            column = min(columns - 1, int((x - outline.left) / width))
            row = min(rows - 1, int((y - outline.bottom) / height))
            if (column, row) in placed:
                fail(f"{cut}: placed on square {column}, {row} twice")
            placed.add((column, row))
            box = (outline.left + column * width, outline.bottom + row * height,
                   outline.left + (column + 1) * width, outline.bottom + (row + 1) * height)
            windows.append((level, seed, column, row, *box))

        stock = collections.Counter()
        judged = collections.Counter()
        failing = {item["name"][5:] for item in check.get("items", []) if item["name"].startswith("rule/")}
        for line in violations.read_text().splitlines():
            fields = line.split()
            if len(fields) != 5:
                fail(f"{violations}: unparsed line: {line}")
            rule = fields[0]
            if rule in failing:
                judged[rule] += 1
                markers.append((level, seed, rule, *fields[1:]))
            else:
                stock[rule] += 1
        figures = check.get("figures", {})
        if sum(judged.values()) != figures.get("drc_violations", {}).get("value"):
            fail(f"{report_path}: {sum(judged.values())} judged markers in violations.txt, "
                 f"{figures.get('drc_violations')} in the report")
        if sum(stock.values()) != figures.get("drc_stock_markers", {}).get("value"):
            fail(f"{report_path}: {sum(stock.values())} stock markers in violations.txt, "
                 f"{figures.get('drc_stock_markers')} in the report")
        summary.append(f"{level} seed {seed}: drc {check['status']}, {len(cuts)} of {columns * rows} windows, "
                       f"judged markers {dict(judged) or 'none'}, stock markers {sum(stock.values())} "
                       f"({', '.join(f'{rule} {count}' for rule, count in sorted(stock.items()))})")

    with open(out / "windows.tsv", "w") as handle:
        handle.write("level\tseed\tcolumn\trow\tx1\ty1\tx2\ty2\n")
        for row in windows:
            handle.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.3f}" for value in row) + "\n")
    with open(out / "markers.tsv", "w") as handle:
        handle.write("level\tseed\trule\tx1\ty1\tx2\ty2\n")
        for row in markers:
            handle.write("\t".join(row) + "\n")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"drc draws: {len(windows)} windows and {len(markers)} judged markers in {out}")


if __name__ == "__main__":
    main(sys.argv)
