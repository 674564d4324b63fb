#!/usr/bin/env python3
"""Four-state reset simulation in Icarus: no control output unknown once the resets have acted."""
import argparse
import re
import sys
from pathlib import Path

from rtl_bench import design_files, fail, icarus, ports, signals

PERIOD_NS = 1.25
RESET_CYCLES = 8
CHECKED_CYCLES = 600
CONTROL = re.compile(r"(valid|ready|eng_active|cmd_done|sts_\w+|bist_fail|rpt_sync_req|reg_phase)$")
# exact, behind sts_exact, loses its reset
DAMAGE = ("rtl/slice/slice_ctrl.sv", r"if \(reset \|\| exact_cancel\) begin(\s+)exact <=", r"if (exact_cancel) begin\1exact <=")

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="designs/NAME.json")
parser.add_argument("--out", required=True)
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
parser.add_argument("--damage", action="store_true", help="exact, behind sts_exact, loses its reset")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
top, files = design_files(args.design, out, DAMAGE if args.damage else None)
top_ports = ports(files, top)
declarations, connections = signals(top_ports, {"rst_n": 1, "rst_reg_n": 1, "cfg_enable": 1, "cfg_idle_hold": 16})

# Control outputs, and the partitions' north outputs inside the top
checked = [name for direction, width, name in top_ports if direction == "output" and width == 1 and CONTROL.search(name)]
if top == "rel_top":
    north = [name for direction, width, name in ports(files, "rel_slice")
             if direction == "output" and width == 1 and re.match(r"(cmd_done|sts_|bist_fail)", name)]
    checked += [f"dut.u_slice{index}.{name}" for index in range(8) for name in north]

# The divider has no reset: one clk edge with scan_en high sets it
scan_edge = "    #0.1 scan_en = 1; @(posedge clk); #0.1 scan_en = 0;\n" if top == "rel_top" else ""
resets = [name for name in ("rst_n", "rst_reg_n") if any(port[2] == name for port in top_ports)]
checks = "\n".join(f'      if ($isunknown({name})) begin if (!first[{index}]) $display("FAIL %0s unknown at cycle %0d '
                   f'after reset", "{name}", cycle); first[{index}] = 1; end'
                   for index, name in enumerate(checked))
(out / "bench.sv").write_text(f"""`timescale 1ns/1ps
module bench;
  logic clk = 0;
  always #{PERIOD_NS / 2} clk = ~clk;
{declarations}
  {top} dut ({connections});
  reg [{len(checked) - 1}:0] first = 0;
  reg [{len(checked) - 1}:0] unknown_before = 0;
  integer cycle;
  initial begin
    repeat (2) @(posedge clk);
{scan_edge}    repeat (2) @(posedge clk);
    unknown_before = {{{", ".join(f"$isunknown({name})" for name in reversed(checked))}}};
    $display("unknown before reset: %0d of %0d control outputs", $countones(unknown_before), {len(checked)});
    #0.1 {" ".join(f"{name} = 0;" for name in resets)}
    repeat ({RESET_CYCLES}) @(posedge clk);
    #0.1 {" ".join(f"{name} = 1;" for name in resets)}
    $display("reset released");
    for (cycle = 0; cycle < {CHECKED_CYCLES}; cycle = cycle + 1) begin
      @(negedge clk);
{checks}
    end
    $display("checked %0d control outputs over %0d cycles, %0d unknown", {len(checked)}, {CHECKED_CYCLES}, $countones(first));
    $finish;
  end
endmodule
""")
lines = icarus([*args.models, *files, str(out / "bench.sv")], out, args.timeout)

print(f"{top}: {', '.join(resets)} low for {RESET_CYCLES} clk cycles from unknown flops")
print("\n".join(line for line in lines if line.startswith("unknown before")))
# The RTL's own assertions count once the reset has acted
after = lines[lines.index("reset released"):] if "reset released" in lines else []
failures = [line for line in lines if line.startswith("FAIL")]
failures += [f"FAIL assertion: {line.strip()}" for line in after if line.startswith(("ERROR", "FATAL"))]
if failures:
    print("\n".join(failures[:40]))
summary = [line for line in lines if line.startswith("checked ")]
if not summary:
    fail(f"the bench did not finish (see {out / 'run.log'})")
print(summary[0])
sys.exit(1 if failures or not summary[0].endswith(" 0 unknown") else 0)
