# Sabahel-REL

Sabahel-REL is the L2 release engine of an integrated GPU. Each of the eight L2 slices has a `rel_slice` partition that keeps a counting Bloom filter of the (scope, set) pairs holding dirty sectors, so a release walks only the sets a scope may have dirtied and writes their dirty sectors back at one a cycle. `rel_top` places the eight partitions in a row and adds the release front end, the AXI4-Lite registers, power control and the memory BIST controller. The target is ASAP7 at 800 MHz, signed off at SS 0.63 V 100 C with 5% OCV and at FF for hold.

![rel_slice routed](runs/rel_slice_routed.png)

**Status: not signed off.** `rel_slice` has SIGNOFF PASS; `rel_top` has not, so the block as a whole is not signed off. The latest runs, their commits and their results:

* `rel_slice`: rebuilt from the frozen RTL with a denser M5 grid and a timing ECO on the routed database. Run rel_slice_eco_2 (commit `e0aa6b6`) ends in **SIGNOFF PASS**, all 28 checks passing in every mode and corner, and its figures are recorded in `runs/signoff.csv`.
* `rel_top`: the latest full sign-off run is rel_top_route_3 (flow of commit `b345154`, on the partition of run rel_slice_rebuild_2). It ends in SIGNOFF FAIL with 26 checks passing, DRC, LVS, clocks, electrical, gate-level simulation and mutants among them. It fails on the static drop (2.94% VDD, 2.81% VSS against 1.8%), on two small slack misses (hold -5.9 ps at SS from `u_slice6`, capture-mode output setup -9.2 ps from `rst_n` to `relack_valid`), and on `record`; `levels` is open while the partition is not signed off. The top flow committed since then widens the M7, M8 and M9 grid (1.43% in our own drop estimate) and keeps 20 ps of setup and hold margin in its repairs; it has not yet been run to GDS. With the partition's newer views, the top's boundary timing moved by up to 24 ps (setup -23.8 ps at `sl7_wb_ready`, hold -6.5 ps at `sl3_secd_valid`, in a sign-off run stopped after its timing checks), so the top needs a new run from its clock tree on the final partition views.

Figures below name their runs; `runs/runs.csv` lists every layout run and `runs/signoff.csv` holds sign-off's recorded figures.

## Targets and results

| Target | Specification | `rel_slice` | `rel_top` | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty, 1.25 ns, every mode | slack at least 0 | +26.7 ps | -9.2 ps (capture, `rst_n` to `relack_valid`) | slice: rel_slice_eco_2; top: rel_top_route_3 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +6.5 ps | -5.9 ps (SS, `u_slice6/sts_rpt_event`) | as above |
| Clock-pin slew at TT | at most 60 ps | 37.2 ps | 57.4 ps | as above |
| Writebacks and reports per 1,000 cycles | at least 950 each | 993 and 999 | 991 and 999 | sign-off bench, workload run |
| Cells | 22,000 a partition, 14,000 at the top (limits 44,000 and 28,000) | 24,522 logic cells (25,927 synthesized), 31,256 placed | 6,700 logic cells (6,941 synthesized), 20,600 placed with port and repair buffers | rel_slice_eco_2; rel_top_route_3 |
| Partition shape and utilization | about 2:1, 53% | 206 x 104 um core, 54.3% after routing | 1,713 x 124 um core, 86.5% with the partitions | own utilization script |
| SLVT share | at most 28% | 12.8% of cells, 9.3% of cell area | 3.5% | own Vt script |
| Routing layers | M1 to M6 (partition), M1 to M7 (top) | M1 to M6 | M1 to M7 | sign-off routing check |
| Static IR drop at full load (the walks) | 0.6% partition, 1.8% top | 0.300% VSS, 0.286% VDD | 2.94% VDD, 2.81% VSS | as above |
| Idle cell power / full load | at most 15% | 6.3% | not measured (own script, see below) | own power script, rel_slice_eco_2 |
| Report-only power / full load, with macros | at most 45% | 42.3% (macros from the specification's figures, an estimate) | not measured | own power script |
| DRC and LVS | clean | pass | pass | as above |
| Coverage (lines, branches) | 90% | 100%, 100% | 99.4%, 98.6% | sign-off coverage, also in CI |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | 26 of 30 and 19 of 20 | sign-off mutants, also in CI |

## What is closed and what is open

Closed:

* The specification (`doc/interface.rst`), the plan with its budgets (`doc/plan.rst`), the design review table with the cases of both reviews (`doc/design_review.rst`) and the two Murphi models (`doc/model_check.rst`, `make model`).
* Full RTL of both levels at full size (104 macros), the Python reference model, and both benches passing every run on the RTL and on the netlists, with the throughput figures above. Both levels meet their mutant and coverage bars, and coverage runs in CI.
* RTL freeze at commit `3d6b427` (Sabahel-REL plan, RTL freeze), with the slice-edge pin order of `flow/rel_slice.pins`.
* `rel_slice` from RTL to GDS on its designed floorplan, rebuilt from the frozen RTL by `make gds`, timing ECO included, with SIGNOFF PASS (run rel_slice_eco_2).
* `rel_top` from RTL to GDS: the eight partitions as hardened blocks from the routed `rel_slice`, the balanced trunk to their clock pins, the M7 to M9 mesh fed from bumps, top scan chains behind lockup latches, and routing on M1 to M7.
* `make signoff` rebuilds both levels to GDS and runs the sign-off command and the own checks. Its stages were run one by one here (`make gds views`, the top's stages, the sign-off runs and the own checks); the one command has not yet been run from a clean checkout.

Open (each miss stands in `signoff/pending` with its figure):

* `rel_top`: the static drop (2.94% against 1.8%), two small slack misses, and the record of its sign-off figures in rel_top_route_3; the boundary timing against the final partition views. The next run starts from the top's clock tree on the final views, with the committed wider grid and repair margins. The grid change made global routing of the top take 948 s against 86 s; keeping the dense M7 over the partitions alone, where their current enters, is the next thing to try if that slows the flow too much.
* The top's sign-off configuration sets no power window, so its power and drop average the whole workload run, unlike the partition's.
* The power of the memory BIST run (design review R10) is not yet computed by the own power script; the bench's BIST runs check only function.
* Own checks (`make own-checks`), run on the databases of rel_top_route_3 and rel_slice_eco_2: scan shift through all eight chains of both levels, the four-state reset simulation, the `clk_reg` edge check, the Vt share and utilization, and the idle and report-only power ratios of both levels pass. Three fail and stand in `signoff/pending`. The total drop from the bumps to a partition's cells at 1.25 times full load, both levels' sign-off drops added, is 4.03% on VDD and 3.88% on VSS against 3%, most of it in the top's grid. Flat timing across both levels reads setup -125.1 ps at SS in func and capture, at `sl7_wb_ready` into the partition: flat, the port's budget is taken from the mean clock arrival over every register of both levels (948 ps, the partitions' flops dominate) rather than over the top's (830 ps), so the top's port budgets and the flat reference disagree by about 120 ps. Flat hold misses by 19.6 ps at FF, also at a top port (`sl2_rpt_set[6]`), and is met at SS (+6.4 ps); only the worst path of each mode and corner was read. Port budgets referenced to a clock arrival that both analyses share are the next step. The power check takes the activity of every pin from the netlist simulation at both levels (60,804 pins at the top, 116,405 in the partition). Its memory BIST window, a bank pair under March C-, draws 108.9% of full load in the partition and 108.7% at the top, where full load is sign-off's workload run with the macros averaged over its whole length; against the walk window alone it is 95% and 93%. The partition's cells draw 6.5 mW in that window, most of it in the filter and walk clock trees and the flops they clock.

Known weaknesses, found by the benches, the probes or by reasoning:

* Five mutants of `rel_slice` survive on the default draw, within the bars: two keep a clock branch running (`slice_ctrl` filter activity, the walk hold reload), one rewrites the already zero row of the last sweep (`zero_now`), and two (`preclean`, `clean_hint`) only move `rpt_ready` while more than four scopes share a bank's row buffer, for which the specification gives no rate. Their port traces are identical to the design's over all twelve slice runs.
* The 7-cycle visibility bound is checked through `sts_exact` in the saturation run (6 cycles measured, 8 allowed by the bench for the output register) and in the bank Murphi model; no RTL assertion states it.
* The Murphi bank model lets a missed probe take no entry while the RTL installs the row; that variant is not model-checked.
* Sign-off takes the macros' power from their Liberty views, far above the specification's figures, so its drop figures are pessimistic for the macros. The macro models are abstract and typical-only, so every power and drop figure that includes them is an estimate.
* The slice's hold slack is small (+6.5 ps, see the table), and flat timing can read hold inside a block a few ps worse than the block alone.
* The slice's ECO routes the whole partition again from its guides, which takes about 40 minutes; routing only the changed nets broke untouched nets in the router.
* The tester must change `scan_en` only while `clk` is low (interface specification, Clocks and resets); a fall while `clk` is high cuts the last shift pulse of `clk_reg` short.

## Building and checking

The project needs the installed tools `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`. Only `signoff`'s SIGNOFF PASS counts as sign-off. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make check` | The landing checks that continuous integration runs (16 minutes on a clean checkout of commit `627f3c8`): the model self-test, `signoff --only lock,design,bench,coverage,mutants` at both levels, the `rel_slice` flow through global placement with the floorplan and scan checker, and early sign-off of both levels |
| `make signoff` | Every level from the committed sources to GDS, `signoff run` on both levels, and the own checks; its failures are the next work |
| `make place`, `make final`, `make gds`, `make views` | `rel_slice` stage by stage, each stage keyed to the content of its inputs; `views` writes the abstract and one Liberty view a corner, each in a session of its own |
| `make top-place`, `make top-gds` and the other `top-*` targets | The same for `rel_top` |
| `make signoff-slice`, `make top-signoff` | The sign-off command on one level |
| `make tb-slice`, `make -f tb/top.mk top-bench` | The two benches as sign-off runs them |
| `make model` | The two Murphi models (release protocol, bank pipeline) |
| `make own-checks` | The project's own checks: scan shift, four-state reset, clock edges at the shift to capture change, power ratios, Vt share and utilization, flat timing, total drop; `make own-checks-bad` shows each failing on a damaged input |

`build/` is a link to a folder under `/var/cache` and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`slice/`), the top (`top/`), the wrappers (`common/`) and our simulation models of the two macros (`macros/`) |
| `tb/`, `model/`, `tests/cases/` | Benches, the L2 slice model, the Python reference model with its generated cases, and the Murphi models (`model/mc/`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and the frozen pin order `flow/rel_slice.pins` |
| `signoff/` | Sign-off configurations, the specification's limits, and the pending list |
| `scripts/` | The floorplan checker, the landing checks, `make signoff` and the own sign-off scripts |
| `doc/` | The plan, the interface specification, the design review, the model checks |
| `runs/` | The run table, run records, layout pictures, report excerpts and sign-off's recorded figures (`runs/signoff.csv`) |
