#!/usr/bin/env python3
"""clk_reg edges around the fall of scan_en in rel_top (test_mode 1), in Icarus."""
import argparse
import sys
from pathlib import Path

from rtl_bench import design_files, fail, icarus, ports, signals

PERIOD_NS = 10
SHIFT_CYCLES = (4, 5)
CAPTURE_CYCLES = 6
# The divider ends shift at 1, as on a scan chain
DAMAGE = ("rtl/top/rel_top_clock_reset.sv", r"reg_clock_divider <= 1'b0;", "reg_clock_divider <= 1'b1;")

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/rel_top.json")
parser.add_argument("--out", required=True)
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
# The tester changes scan_en only while clk is low (interface specification, Clocks and resets)
parser.add_argument("--offsets", type=float, nargs="+", default=[PERIOD_NS / 2 + 0.25 + step / 2 for step in range(PERIOD_NS)],
                    help="times of the scan_en fall after a rising clk edge, in ns")
parser.add_argument("--damage", action="store_true", help="the divider holds 1 in shift")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
top, files = design_files(args.design, out, DAMAGE if args.damage else None)
declarations, connections = signals(ports(files, top), {"rst_n": 1, "rst_reg_n": 1, "test_mode": 1, "scan_en": 1})

# Each case: shift, scan_en falls at the offset, capture; every clk and clk_reg edge is logged
cases = [(offset, shift) for offset in args.offsets for shift in SHIFT_CYCLES]
runs = "\n".join(f"""    scan_en = 1; repeat ({shift}) @(posedge clk);
    $display("case %t {offset} {shift}", $realtime); #{offset} scan_en = 0; $display("fall %t", $realtime);
    repeat ({CAPTURE_CYCLES}) @(posedge clk); #{PERIOD_NS / 4} $display("end");""" for offset, shift in cases)
(out / "bench.sv").write_text(f"""`timescale 1ns/1ps
module bench;
  logic clk = 0;
  always #{PERIOD_NS / 2} clk = ~clk;
{declarations}
  {top} dut ({connections});
  always @(clk) $display("clk %b %t", clk, $realtime);
  always @(dut.clk_reg) $display("clk_reg %b %t", dut.clk_reg, $realtime);
  initial begin
    $timeformat(-9, 3, "", 0);
    repeat (4) @(posedge clk);
{runs}
    $finish;
  end
endmodule
""")
lines = icarus([*args.models, *files, str(out / "bench.sv")], out, args.timeout)

# Expected: clk_reg follows clk until scan_en falls; then the divider rises at the first capture edge
# of clk and falls at the next, and so on. Edges count from just after the marker's clk edge.
failures, clean = 0, []
blocks = "\n".join(lines).split("case ")[1:]
for block in blocks:
    words = [line.split() for line in block.split("\nend")[0].splitlines()]
    start, offset, shift = float(words[0][0]), words[0][1], words[0][2]
    fall = next(float(entry[1]) for entry in words if entry[0] == "fall")
    edges = {name: [(entry[1], float(entry[2])) for entry in words if entry[0] == name and float(entry[2]) > start]
             for name in ("clk", "clk_reg")}
    rises = [time for value, time in edges["clk"] if value == "1" and time > fall]
    expected = [edge for edge in edges["clk"] if edge[1] < fall]
    expected += [("1" if index % 2 == 0 else "0", time) for index, time in enumerate(rises)]
    extra = [f"{value}@{time - fall:+.2f}" for value, time in edges["clk_reg"] if (value, time) not in expected]
    missing = [f"{value}@{time - fall:+.2f}" for value, time in expected if (value, time) not in edges["clk_reg"]]
    if extra or missing:
        failures += 1
        print(f"FAIL scan_en falls {offset} ns after a clk rise, after {shift} shift cycles: "
              f"extra {' '.join(extra) or 'none'}, missing {' '.join(missing) or 'none'}")
    else:
        clean.append(f"{offset}/{shift}")

finished = sum(line == "end" for line in lines)
if len(blocks) != len(cases) or finished != len(cases):
    fail(f"{len(cases)} cases set, {finished} finished")
print(f"clean (offset ns/shift cycles): {' '.join(clean) or 'none'}")
print(f"{len(cases) - failures} of {len(cases)} cases clean; edges in ns from the fall, 1 rising, 0 falling")
sys.exit(1 if failures else 0)
