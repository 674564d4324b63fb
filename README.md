# Sabahel-REL

Sabahel-REL is the L2 release engine of an integrated GPU, built in ASAP7 at 800 MHz and signed off at SS 0.63 V 100 C with 5% OCV and at FF for hold. Each of the eight L2 slices has a `rel_slice` partition that keeps a counting Bloom filter of the (scope, set) pairs holding dirty sectors, so a release walks only the sets a scope may have dirtied, writing back one sector a cycle. `rel_top` places the eight partitions in a row and adds the release front end, the AXI4-Lite registers, power control and the memory BIST controller.

![rel_slice routed](runs/rel_slice_release_1_2_1_run_2_routed.png)

![rel_top routed](runs/rel_top_release_1_2_1_run_2_routed.png)

The partition and the top as routed in release 1.2.1's second release run.

## Status

The current release is 1.2.1, commit `cd05ce3`. It fixes the exact status at both levels (`sts_exact` and `EXACT_STATUS` read 0 from an exact request until its sweep), so both levels were built again from synthesis, on release 1.2's outlines, which the flow now fixes. Its second release run, `make signoff RECORD=1` from a fresh clone of `c9645c2` on 2026-12-29, stopped at the top's power grid since the top's north strip had grown by a row; `cd05ce3` fixes the strip, and the remaining steps ran in the same clone (runs rel_slice_release_1_2_1_run_2 and rel_top_release_1_2_1_run_2, record `runs/release_1_2_1_run_2.rst`). Every figure below comes from that run.

| Level | Verdict |
|---|---|
| `rel_slice` | **SIGNOFF PASS**, 28 checks in every mode and corner, lock included |
| `rel_top` | **SIGNOFF OPEN**, 29 checks passing, open on the `tool:` row of DRC rule M4.W.3 alone (die 220,750 um2, within its goal) |

The M4.W.3 row is open because the top's DRC reads the partitions' macros as empty cells (374 markers, all on macro pins by `make own-nested-macro-pins`, which stands in). Only SIGNOFF PASS is signed off; the block is not.

Spare cell groups for fixes in metal alone (plan, section Spare cells) are in the flow but off until their release (`SPARES=1`; development runs in `runs/spares_1_3.rst`).

## Targets and results

S is rel_slice_release_1_2_1_run_2, T is rel_top_release_1_2_1_run_2.

| Target | Specification | `rel_slice` | `rel_top` | Run and source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty, 1.25 ns, every mode | at least 0 | +31.7 ps | 0.0 ps (lockup latches borrow) | S, T sign-off; flat timing |
| Hold at SS, TT and FF, 8 ps uncertainty | at least 0 | +13.0 ps | +1.1 ps (capture, `rst_n` to its synchronizer; +13.4 functional) | S, T sign-off; flat timing |
| Clock-pin slew at TT | at most 60 ps | 41.4 ps | 21.2 ps | S, T sign-off |
| Clock insertion and skew at SS (report only) | | 278.6 ps, 58.5 ps | 642.2 ps, 275.6 ps | S, T sign-off |
| Writebacks and reports per 1,000 cycles | at least 950 each | 993 and 999 | 991 and 999 | S, T sign-off bench |
| Cells | 22,000 a partition, 14,000 the top (limits 44,000, 28,000) | 24,699 logic (26,066 synthesized), 31,111 placed | 6,780 logic (7,049 synthesized), 19,068 placed | S, T sign-off |
| Die area | at most 22,800 and 221,000 um2 | 22,721 um2, core 206.1 x 103.7 um, 54.4% | 220,750 um2, 86.5% with partitions | S, T sign-off |
| SLVT share | at most 28% | 15.5% | 5.0% | own Vt check |
| Static IR drop at full load | 0.6% and 1.8% | 0.447% VDD, 0.308% VSS | 1.543% | S, T sign-off |
| Drop, bumps to a partition's cells, 1.25 x full load | 3% | | 2.49% VDD, 2.23% VSS | own drop check |
| Idle cell power / full load | at most 15% | 6.9% | 11.4% | own power check |
| Report-only power / full load, with macros | at most 45% | 37.8% | 38.9% | own power check (macros estimated) |
| Memory BIST power / full load (design review R10) | at most 100% | 95.9% | 94.3% | own power check |
| Full-load power (report only) | | 47.9 mW, 3.09 mW clock | 389.3 mW | S, T sign-off |
| DRC and LVS | clean | pass | LVS passes, DRC open on M4.W.3 only | S, T sign-off |
| Coverage (lines, branches) | 90% | 100%, 100% | 99.4%, 98.6% | S, T sign-off, also CI |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 26 of 30, 19 of 20 | S, T sign-off, also CI |

Full load in the ratios is sign-off's cell power over the sustained walks, the macros weighted by their enable duty. `runs/signoff.csv` holds the recorded figures of both levels.

## Open

Each open item stands in `signoff/pending` under its key.

| Key | Item |
|---|---|
| `rel_top:drc:rule/M4.W.3` | `tool:` row (see Status), tried again with sign-off 1.6d in both 1.2.1 runs |
| `rel_top_view_outputs` | own view check fails: the top's SS view gives four `s_axil_rdata` outputs up to 1.25 ps late, against 1 ps |
| `rel_top_full_load_power` | 389.3 mW against 388.9 mW in release 1.0 |
| `rel_top_reset_unknowns` | the four-state reset check needs a `scan_en` edge to set the register clock divider |
| `rel_power_ratios` | idle and report-only ratios worse than 1.0's 6.3%, 37.1% (partition), 10.1%, 37.7% (top), inside the specification's limits |

The top's hold margin in the test modes is +1.1 ps (at least +13.5 ps in the first 1.2.1 run): positive, but small.

## Building and checking

The project needs the installed tools `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`. Only `signoff`'s SIGNOFF PASS counts as sign-off. `make model` also needs the Debian package `rumur`, and `make handoff` installs matplotlib with pip if it is missing.

| Command | What it does |
|---|---|
| `make check` | The landing checks that CI runs (22 minutes on a clean checkout of `fc73ba0`): model self-test, `signoff --only lock,design,bench,coverage,mutants` at both levels, the partition flow through global placement with its floorplan and scan checks, early sign-off of both levels |
| `make signoff` | Both levels to GDS, `signoff run` on both, the own checks and the hand-off; a step whose inputs failed is not run. `RECORD=1`, the release run, also writes `runs/signoff.csv` |
| `make place`, `make gds`, `make views`; `make top-place`, `make top-gds` and the other `top-*` targets | Each level stage by stage, each stage keyed to the content of its inputs |
| `make signoff-slice`, `make top-signoff`; `make tb-slice`, `make -f tb/top.mk top-bench` | The sign-off command on one level; the two benches as it runs them |
| `make model` | The Murphi models |
| `make own-checks` | Scan shift, four-state reset, clock edges, power ratios, Vt share, flat timing, total drop, M4.W.3 markers, netlist BIST, clock stops, the views against the layout, spare groups (with `SPARES=1`), the top's setup without its latches; `make own-checks-bad` fails each on a damaged input |
| `make handoff` | Views, netlists, parasitics, SDC, scan chains, power and drop reports of both levels into `build/handoff/` with a manifest, and the check of its SDCs (33 minutes in 1.2's release run) |

`build/` links to a folder under `/var/cache` and is never committed.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, the wrappers and our macro models |
| `tb/`, `model/`, `tests/cases/` | Benches, the slice model, the reference model with its cases, the Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts and the frozen pin order `flow/rel_slice.pins` |
| `signoff/` | Sign-off configurations, the specification's limits, the pending list |
| `scripts/` | Floorplan checker, landing checks, `make signoff` and the own checks |
| `doc/` | Plan, interface specification, design review, model checks, integration notes, release notes |
| `runs/` | Run table, run records, layout pictures, report excerpts (`runs/power_ir/`) and recorded figures |
