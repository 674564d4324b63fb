#!/usr/bin/env python3
"""The design's own scope of a bench waveform, written for OpenROAD's read_vcd."""
import argparse
import sys
from pathlib import Path

REAL_TYPES = ("real", "realtime", "shortreal")
SCALARS = set("01xXzZuU")
VECTORS = set("bB")
REALS = set("rRsS")
DUMP_KEYWORDS = ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def statements(tokens, waveform):
    """(keyword, body) of each header statement."""
    keyword, body = None, []
    for token in tokens:
        if keyword is None:
            if not token.startswith("$") or token == "$end":
                fail(f"waveform {waveform}: unparsed header token '{token}'")
            keyword, body = token, []
        elif token == "$end":
            yield keyword, body
            keyword = None
        else:
            body.append(token)
    if keyword is not None:
        fail(f"waveform {waveform}: header statement {keyword} without $end")


def keep_scope(source, target, scope):
    """Copy source to target with the variables inside scope alone; a line that tells what was dropped.
    A real-valued variable inside scope fails: OpenROAD cannot read it."""
    source, target = Path(source), Path(target)
    if not source.exists():
        fail(f"waveform {source} is missing")
    path = scope.split("/")
    with open(source, errors="replace") as handle, open(target, "w") as copy:
        # Header
        lines, number = [], 0
        for line in handle:
            number += 1
            lines.append(line)
            if "$enddefinitions" in line:
                break
        else:
            fail(f"waveform {source}: no $enddefinitions in {number} lines")
        stack, shown = [], []
        kept, declared = set(), set()
        inside, outside = 0, 0
        dropped_reals = []
        for keyword, body in statements(" ".join(lines).split(), source):
            if keyword == "$scope":
                if len(body) != 2:
                    fail(f"waveform {source}: unparsed $scope {' '.join(body)}")
                stack.append(body[1])
                shown.append(stack == path[:len(stack)] or stack[:len(path)] == path)
                if shown[-1]:
                    copy.write(f"$scope {' '.join(body)} $end\n")
            elif keyword == "$upscope":
                if not stack:
                    fail(f"waveform {source}: $upscope outside any scope")
                stack.pop()
                if shown.pop():
                    copy.write("$upscope $end\n")
            elif keyword == "$var":
                if len(body) < 4:
                    fail(f"waveform {source}: unparsed $var {' '.join(body)}")
                kind, code, name = body[0], body[2], ".".join(stack + [" ".join(body[3:])])
                declared.add(code)
                if stack[:len(path)] == path:
                    if kind in REAL_TYPES:
                        fail(f"waveform {source}: real-valued variable {name} inside the design's scope {scope}")
                    kept.add(code)
                    inside += 1
                    copy.write(f"$var {' '.join(body)} $end\n")
                else:
                    outside += 1
                    if kind in REAL_TYPES:
                        dropped_reals.append(name)
            else:
                copy.write(f"{keyword} {' '.join(body)} $end\n")
        if stack:
            fail(f"waveform {source}: scope {'/'.join(stack)} left open")
        if not inside:
            fail(f"waveform {source}: no variable inside the design's scope {scope}")

        # Value changes, one a line as the simulators write them
        # Open the first time step with $dumpvars where the simulator wrote none (Verilator): read_vcd
        # drops the first change after the first time, and reads a vector's code left behind as a change.
        times, real_changes, opening = 0, 0, False
        for line in handle:
            number += 1
            text = line.strip()
            if not text:
                continue
            if opening is None:
                opening = text != "$dumpvars"
                if opening:
                    copy.write("$dumpvars\n")
            first = text[0]
            if first in SCALARS:
                code = text[1:]
                if code in kept:
                    copy.write(line)
                elif code not in declared:
                    fail(f"waveform {source}, line {number}: change of undeclared variable '{code}'")
                continue
            if first == "#":
                if not text[1:].isdigit():
                    fail(f"waveform {source}, line {number}: unparsed time '{text}'")
                if opening:
                    copy.write("$end\n")
                    opening = False
                times += 1
                copy.write(line)
                if times == 1:
                    opening = None
                continue
            if first in VECTORS or first in REALS:
                fields = text.split()
                if len(fields) != 2 or fields[1] not in declared:
                    fail(f"waveform {source}, line {number}: unparsed change '{text}'")
                if fields[1] in kept:
                    if first in REALS:
                        fail(f"waveform {source}, line {number}: real-valued change '{text}' inside the design's "
                             f"scope {scope}")
                    copy.write(line)
                elif first in REALS:
                    real_changes += 1
                continue
            if text in DUMP_KEYWORDS:
                copy.write(line)
                continue
            fail(f"waveform {source}, line {number}: unparsed line '{text}'")
        if not times:
            fail(f"waveform {source}: no time step after the header")
        if opening:
            copy.write("$end\n")
    reals = ", ".join(dropped_reals[:4]) + (", ..." if len(dropped_reals) > 4 else "")
    return (f"waveform {source}: {inside} variables inside {scope} kept, {outside} outside it dropped, "
            f"{len(dropped_reals)} of them real-valued"
            + (f" ({reals}; real changes dropped: {real_changes})" if reals else ""))


def bench_waveform(path, damaged):
    """A small waveform shaped as the slice bench's; damaged, the bench's real lies inside the design."""
    period = ("  " if damaged else "") + " $var real 64 #|$ period_ns $end"
    lines = ["$version small bench waveform $end", "$timescale 1ps $end",
             " $scope module rel_slice_tb $end", " $var wire 1 ! clk $end",
             *([period] if not damaged else []),
             "  $scope module dut $end", "   $var wire 1 ! clk $end", "   $var wire 1 \" rst_n $end",
             "   $var wire 8 $ wb_count [7:0] $end",
             *([period] if damaged else []),
             "  $upscope $end", " $upscope $end", "$enddefinitions $end", "#1000", "$dumpvars", "0!", "1\"",
             "b00000000 $", "r1.25 #|$", "$end"]
    for cycle in range(1, 9):
        lines += [f"#{1000 + 1250 * cycle}", "1!", f"b{cycle:08b} $", f"#{1625 + 1250 * cycle}", "0!"]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("source", nargs="?")
    parser.add_argument("target", nargs="?")
    parser.add_argument("--scope", default="rel_slice_tb/dut")
    parser.add_argument("--damage", action="store_true", help="a small bench waveform with a real inside the design")
    parser.add_argument("--out", default="build/own/bad/waveform")
    args = parser.parse_args()
    if args.damage:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        bench_waveform(out / "bench.vcd", damaged=False)
        print(keep_scope(out / "bench.vcd", out / "bench_design.vcd", args.scope))
        bench_waveform(out / "damaged.vcd", damaged=True)
        print(f"damage: {out / 'damaged.vcd'} declares the bench's period_ns inside {args.scope}")
        print(keep_scope(out / "damaged.vcd", out / "damaged_design.vcd", args.scope))
    else:
        if not args.source or not args.target:
            parser.error("a source and a target waveform, or --damage")
        print(keep_scope(args.source, args.target, args.scope))
