# Sabahel-REL

Sabahel-REL is the L2 release engine of an integrated GPU. Each of the eight L2 slices has a `rel_slice` partition that keeps a counting Bloom filter of the (scope, set) pairs holding dirty sectors, so a release walks only the sets a scope may have dirtied and writes their dirty sectors back at one a cycle. `rel_top` places the eight partitions in a row and adds the release front end, the AXI4-Lite registers, power control and the memory BIST controller. The target is ASAP7 at 800 MHz, signed off at SS 0.63 V 100 C with 5% OCV and at FF for hold.

![rel_top routed](runs/rel_top_routed.png)

The top as routed in run rel_top_route_10 (1,718 x 129 um, the eight partitions below the strip of the top's own logic), drawn by `make top-image-routed`.

**Status: not signed off.** `rel_slice` has SIGNOFF PASS. `rel_top` has SIGNOFF OPEN, with one `tool:` row open in `signoff/pending` and every other check passing. Only SIGNOFF PASS is signed off, so the block as a whole is not. The figures below come from these runs, which were run stage by stage from the commits named, not from one clean `make signoff`:

* `rel_slice`: run rel_slice_eco_2 (layout of commit `e0aa6b6`), judged again on the bench of commit `2c14c64` (sign-off at commit `8538645`), ends in **SIGNOFF PASS**, all 28 checks passing in every mode and corner, with its figures recorded in `runs/signoff.csv`.
* `rel_top`: run rel_top_route_10 (flow of commit `8538645`, on the partition of rel_slice_eco_2 with its derated views, ECO stage included) ends in **SIGNOFF OPEN**, with 28 checks passing and its figures recorded in `runs/signoff.csv`. The one open item is DRC rule M4.W.3, 366 markers that all lie on the supply pins of the macros inside the partitions. The top's DRC reads those macros as empty cells, while the partition's own DRC reads them as their LEF pins. That is a `tool:` row, and the own check `make own-nested-macro-pins` stands in for it. Flat timing across both levels passes in every mode at SS and FF.

Figures below name their runs. `runs/runs.csv` lists every layout run, `runs/rel_top_derates.rst` tells how the top met flat timing, and `runs/signoff.csv` holds sign-off's recorded figures.

## Targets and results

| Target | Specification | `rel_slice` | `rel_top` | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty, 1.25 ns, every mode | slack at least 0 | +26.7 ps | 0.0 ps (the lockup latches borrow), +25.6 ps at the slice-edge inputs | slice: rel_slice_eco_2; top: rel_top_route_10 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +6.5 ps | +8.6 ps | as above |
| Flat timing across both levels, SS and FF, every mode (own script) | slack at least 0 | | passes: setup 0.0 ps at SS (the lockup latches borrow), hold +4.2 ps at FF (+4.7 ps in shift, `sl4_rpt_valid`) | rel_top_route_10 with rel_slice_eco_2 |
| Clock-pin slew at TT | at most 60 ps | 37.2 ps | 38.7 ps | as above |
| Clock insertion delay and skew at SS (report only) | | 411 ps, 92 ps | 855 ps, 427 ps; flat, every sink of both levels: 429.7 to 1,058.2 ps | sign-off figures; own flat timing script |
| Writebacks and reports per 1,000 cycles | at least 950 each | 993 and 999 | 991 and 999 | sign-off bench, workload run |
| Cells | 22,000 a partition, 14,000 at the top (limits 44,000 and 28,000) | 24,522 logic cells (25,927 synthesized), 31,256 placed | 6,700 logic cells (6,941 synthesized), 25,847 placed with port, repair and hold buffers | rel_slice_eco_2; rel_top_route_10 |
| Partition shape and utilization | about 2:1, 53% | 206 x 104 um core, 54.3% after routing | 1,713 x 124 um core, 86.7% with the partitions | sign-off size check |
| SLVT share | at most 28% | 12.8% of cells, 9.3% of cell area | 3.3% of cells | own Vt script |
| Static IR drop at full load (the walks) | 0.6% partition, 1.8% top | 0.300% VSS, 0.286% VDD | 1.54% VDD, 1.47% VSS | sign-off ir |
| Drop from the bumps to a partition's cells at 1.25 times full load (own script) | 3% | | 2.28% VDD, 2.22% VSS | both runs above |
| Idle cell power / full load | at most 15% | 6.3% | 10.1% | own power script |
| Report-only power / full load, with macros | at most 45% | 37.1% | 37.7% | own power script (macros from the specification's figures, an estimate) |
| Memory BIST power / full load (design review R10) | at most 100% | 95.5% | 93.1% | own power script |
| DRC and LVS | clean | pass | LVS passes; DRC open on M4.W.3 only (see above) | sign-off |
| Coverage (lines, branches) | 90% | 100%, 100% | 99.4%, 98.6% | sign-off coverage, also in CI |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 26 of 30 and 19 of 20 | sign-off mutants, also in CI; slice: run on the bench of commit `2c14c64` |

The partition's routed layout is drawn in `runs/rel_slice_routed.png` (`make image-routed`).

Full load in the power ratios is sign-off's cell power over the sustained walks, with the macros weighted by their enable duty in a window of the walks.

## What is closed and what is open

Closed:

* The specification (`doc/interface.rst`), the plan with its budgets (`doc/plan.rst`), the design review table with the cases of both reviews (`doc/design_review.rst`), the Murphi models of the release protocol and the bank pipeline, the latter also in the variant that the RTL implements, where a missed probe installs its row (`doc/model_check.rst`, `make model`, 2,735,184 states in about 50 s), and the integration notes (`doc/integration.rst`).
* Full RTL of both levels at full size (104 macros), the Python reference model, and both benches passing every run on the RTL and on the netlists, with the throughput figures above. Both levels meet their mutant and coverage bars, and coverage runs in CI.
* RTL freeze at commit `3d6b427` (Sabahel-REL plan, RTL freeze), with the slice-edge pin order of `flow/rel_slice.pins`. The outlines meet the specification's goals on `die_area_um2` (22,721 um2 against 22,800 for `rel_slice`, 220,750 um2 against 221,000 for `rel_top`).
* `rel_slice` from RTL to GDS on its designed floorplan, rebuilt from the frozen RTL by `make gds`, timing ECO included, with SIGNOFF PASS (run rel_slice_eco_2, judged again on the bench of commit `2c14c64`).
* The partition's timing views carry its on-chip variation. `flow/views.tcl` measures each input's setup and hold slack without and with the partition's derates, and `flow/view_derates.py` adds the difference to the view's values (43.4 ps of setup and 35.5 ps of hold at `tagr_scope[51]` at SS). `make own-view-derates` checks that the values follow the derates.
* `rel_top` from RTL to GDS: the eight partitions as hardened blocks, the balanced trunk to their clock pins with the top's registers leading the partitions by 40 ps, the M7 to M9 mesh fed from bumps, top scan chains behind lockup latches, routing on M1 to M7, and a scripted ECO stage on the routed database (`make top-eco`). Run rel_top_route_10 ends in SIGNOFF OPEN, with timing in every mode and corner, the drop, slew, clocks, routing, LVS, gate-level simulation and power passing.
* Flat timing of both levels' netlists and sign-off parasitics (`make own-flat-timing`) passes at SS and FF in func, shift, capture and bist on rel_top_route_10 with rel_slice_eco_2 (setup 0.0 ps at SS, which is the lockup latches' borrowing; hold 9.1 ps at SS and 4.2 ps at FF, 4.7 ps in shift at `sl4_rpt_valid`).
* The own checks run in `make own-checks`, and each fails on a damaged input (`make own-checks-bad`). On rel_slice_eco_2 and rel_top_route_10 they pass: scan shift through all eight chains of both levels, the four-state reset simulation, the `clk_reg` edge check, the Vt share and utilization, the power ratios of both levels with the memory BIST run, flat timing, the total drop, the check that every M4.W.3 marker of the top lies on a macro pin inside a partition, memory BIST on the final netlists, the clock branches stopping on the partition's RTL and netlists, and the views' derates.
* Memory BIST on the final netlists (`make own-bist-netlist`). The top bench's runs `bist` and `bist_fault` drive the BIST procedure through the top's ports on the top's final netlist, with the partition's final netlist in all eight places, with the kit cell models and our macro models. On rel_top_route_10 with rel_slice_eco_2 it took 528 s, 466 s of them to build the bench with Verilator. Every memory passed March C- in two fault-free runs, one from random and one from all-ones start values, and had one stuck bit in one of 16 fault runs, each with stuck bits in banks and writeback macros of five to eight partitions at once. In every run `BIST_STATUS` read exactly the expected fail bits, and each faulty partition's `bist_fail` rose 4 cycles after the first read of the stuck bit, at the specification's bound. Verilator is two-state, so unknowns are checked by a four-state Icarus run of the same netlists, which covers reset and the start of BIST only.
* `make handoff` writes the views, netlists, parasitics, constraints, scan chains and the power and drop reports of both levels into `build/handoff/`, with a manifest (`flow/handoff.mk`). Excerpts of the power and drop reports and the two drop maps are in `runs/power_ir/`.

Open (each miss stands in `signoff/pending` with its figure):

* `rel_top` DRC rule M4.W.3, a `tool:` row: the top's DRC reads the macros inside the partition's GDS as empty cells, while the partition's own DRC reads them as their LEF pins, so the M4 pads of the partition's vias onto those pins stand alone. Sign-off 1.6d still reads it so on rel_top_route_10. `make own-nested-macro-pins` stands in for the rule and finds all 366 markers on those pins.
* One clean `make signoff`. No single invocation from a clean checkout has yet rebuilt both levels and run every check. The figures above come from stage-by-stage runs of the commits they name. A clean run of an earlier commit was stopped in the partition's routing, because the top's flow was about to change.
* Release 1.0 has not been made. It needs the clean run above and then `make handoff` from it.

Known weaknesses, found by the benches, the probes or by reasoning:

* The slice-edge inputs of the top are paid for with hold buffers. The top's registers lead the partitions by 40 ps, which gives the inputs their setup at SS (+25.6 ps), and hold repair adds delay cells on the inputs at FF: the top holds 16,863 `BUFx2` against 8,752 before the lead, 584 um2 more cell area. A shorter trunk would have cost less, but our wide-wire trunk could not be balanced on the placement estimate (`runs/rel_top_derates.rst`). Flat hold is left with 4.2 ps, under the 10 ps that we would like.
* Detailed routing does not repeat to the picosecond: the same top flow read -41.4 and -41.3 ps of setup after detailed routing in two runs (rel_top_route_9 and rel_top_route_10).
* The partition's DRC and the top's each run the deck on a sample of windows (49 of 242 and 448 of 2,236), so a rule broken in a few places can pass unseen.
* One mutant of `rel_slice` survives sign-off's bench on the default draw, and one more is equivalent (sign-off mutants run on the bench of commit `2c14c64`, 28 of 30 and 20 of 20, where commit `4ae3f6a` left five). The survivor keeps the filter clock branch running. No port can show that under any input, but the own check `make own-clock-stops` catches it on the RTL and on the netlists. The equivalent one (`zero_now`) rewrites the already zero row of the last sweep, which a one-off SymbiYosys proof of the bank confirms (design review, section Surviving mutants). The draws of `--seed 2` and `--seed 3` leave one other survivor each.
* The 7-cycle visibility bound (design review R12) is asserted in the slice bench at its worst case, built explicitly in the saturation run (filter branch stopped, both banks of the key missing with a dirty row to replace): the drop at zero must reach `sts_exact` within 8 cycles, one for the output register. It measures 7 on the RTL and on both netlists. `sts_exact` is the only port where that timing shows, so the bound is checked through it.
* Sign-off takes the macros' power from their Liberty views, far above the specification's figures, so its drop figures are pessimistic for the macros. The macro models are abstract and typical-only, so every power and drop figure that includes them is an estimate.
* The own power script simulates the partitions as RTL inside the top, so their share of each top figure comes from the partition bench's own windows. It defines no clock in its power sessions, so every pin, the clock trees included, takes the waveform's activity.
* The slice's hold slack is small (+6.5 ps), and flat timing reads hold inside a block a few ps worse than the block alone.
* The slice's ECO routes the whole partition again from its guides, which takes about 40 minutes; routing only the changed nets broke untouched nets in the router. The top's ECO does the same, after routing only the changed nets stopped twice at a pin without an access point, and it needs its parasitics from a session of their own.
* The top's own Liberty view (`make handoff`) has no arcs on the `clk_reg` ports, since `write_timing_model` writes arcs only to clocks defined on ports, and gives the slow corner's falling clock insertion as twice the rising one. Those ports are timed from the netlist and parasitics.
* The tester must change `scan_en` only while `clk` is low (interface specification, Clocks and resets); a fall while `clk` is high cuts the last shift pulse of `clk_reg` short.

## Release 1.0

Not made yet. The release is a clean checkout, `make signoff` in one invocation with `build/` empty (about five hours: the partition's flow with its ECO about two, its sign-off and views, the top's flow with its ECO, the top's sign-off, the own checks and `make handoff`), and the hand-off folder from that run. Its figures will replace the stage-by-stage ones above, and this section will name its commit.

## Building and checking

The project needs the installed tools `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`. Only `signoff`'s SIGNOFF PASS counts as sign-off. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make check` | The landing checks that continuous integration runs (16 minutes on a clean checkout of commit `05782f7`, on a loaded machine): the model self-test, `signoff --only lock,design,bench,coverage,mutants` at both levels, the `rel_slice` flow through global placement with the floorplan and scan checker, and early sign-off of both levels |
| `make signoff` | Every level from the committed sources to GDS, `signoff run` on both levels, and the own checks; its failures are the next work. `make signoff RECORD=1`, the release run, also writes both levels' figures into `runs/signoff.csv` |
| `make place`, `make final`, `make gds`, `make views` | `rel_slice` stage by stage, each stage keyed to the content of its inputs; `views` writes the abstract and one Liberty view a corner, each in a session of its own |
| `make top-place`, `make top-eco`, `make top-gds` and the other `top-*` targets | The same for `rel_top`; `top-eco` repairs capture-mode setup and slew on the routed database and routes the changed nets again |
| `make signoff-slice`, `make top-signoff` | The sign-off command on one level |
| `make tb-slice`, `make -f tb/top.mk top-bench` | The two benches as sign-off runs them |
| `make model` | The Murphi models (release protocol, bank pipeline, and the bank pipeline in the RTL's variant, `make model-bank-rtl`) |
| `make handoff` | The hand-off folder `build/handoff/` from the final databases and sign-off runs of both levels: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the SDC of each mode, the slice-edge pin order, scan chains, and the power and drop reports with drop maps, with a manifest; it needs matplotlib, which its own target installs with pip if missing (9 minutes on rel_top_route_10) |
| `make own-checks` | The project's own checks: scan shift, four-state reset, clock edges at the shift to capture change, power ratios with the memory BIST run, Vt share and utilization, flat timing, total drop, the top's M4.W.3 markers on macro pins, memory BIST on the final netlists of both levels, the clock branches stopping on the partition's RTL and netlists, and the partition views carrying its derates; `make own-checks-bad` shows each failing on a damaged input |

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
| `doc/` | The plan, the interface specification, the design review, the model checks, the integration notes |
| `runs/` | The run table, run records, layout pictures, report excerpts and sign-off's recorded figures (`runs/signoff.csv`) |
