# Sabahel-REL

Sabahel-REL is the L2 release engine of an integrated GPU. Each of the eight L2 slices has a `rel_slice` partition that keeps a counting Bloom filter of the (scope, set) pairs holding dirty sectors, so a release walks only the sets a scope may have dirtied and writes their dirty sectors back at one a cycle. `rel_top` places the eight partitions in a row and adds the release front end, the AXI4-Lite registers, power control and the memory BIST controller. The target is ASAP7 at 800 MHz, signed off at SS 0.63 V 100 C with 5% OCV and at FF for hold.

![rel_top routed](runs/rel_top_routed.png)

The top as routed in the release run rel_top_release_1_0 (1,718 x 129 um, the eight partitions below the strip of the top's own logic), drawn by `make top-image-routed`.

**Status: released as 1.0, not signed off; release 1.1 in work, its first release run failed, the next one not yet run.** The flow at the head of main is not release 1.0's: it builds shorter clock trees at both levels, has no register lead, puts the partition's register clock leaves in RVT, and balances the top's register groups and repairs its hold again on the detailed route. Release 1.1's first release run, one `make signoff RECORD=1` from a fresh clone of commit `15c0bb3` with `build/` empty, passed the partition's sign-off and failed the top's on the clock-pin slew at TT (62.3 ps at three registers of the `clk_reg` tree, limit 60), so release 1.1 was not made (section Release 1.1 in work, `runs/release_1_1_run_1.rst`). Unless that section says otherwise, the figures in this README come from release 1.0's release run: one `make signoff RECORD=1` from a clean clone of commit `1c5a831`, with `build/` empty, which rebuilt both levels to GDS, ran the sign-off command on both and every own check, and built the hand-off folder (`runs/release_1_0.rst`).

* `rel_slice` (run rel_slice_release_1_0) ends in **SIGNOFF PASS**, every check passing in every mode and corner (its lock check, which had nothing to compare inside the run, passed when run on its own afterwards).
* `rel_top` (run rel_top_release_1_0, on the eight partitions of the same run) ends in **SIGNOFF OPEN**, with 28 checks passing. The one open item is DRC rule M4.W.3, 366 markers that all lie on the supply pins of the macros inside the partitions. The top's DRC reads those macros as empty cells, while the partition's own DRC reads them as their LEF pins. That is a `tool:` row in `signoff/pending`, and the own check `make own-nested-macro-pins` stands in for it. Only SIGNOFF PASS is signed off, so the block as a whole is not.
* Flat timing across both levels passes in every mode at SS and FF, and every own check passes.

`runs/signoff.csv` holds the figures that both sign-off runs recorded. `runs/runs.csv` lists every layout run, and `runs/rel_top_derates.rst` tells how the top met flat timing.

## Targets and results

| Target | Specification | `rel_slice` | `rel_top` | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty, 1.25 ns, every mode | slack at least 0 | +26.7 ps | 0.0 ps (the lockup latches borrow); +16.5 ps at the slice-edge inputs (own script on sign-off's parasitics) | sign-off, release run |
| Hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +6.5 ps | +7.7 ps; +9.2 ps at the slice-edge inputs | as above |
| Flat timing across both levels, SS and FF, every mode (own script) | slack at least 0 | | passes: setup 0.0 ps at SS (the lockup latches borrow), hold +5.1 ps at FF in every mode (`sl2_rpt_sync` into `u_slice2`), +21.0 ps at SS | own flat timing, release run |
| Clock-pin slew at TT | at most 60 ps | 37.2 ps | 57.8 ps (`exact_request[0]_reg/CLK`) | sign-off, release run |
| Clock insertion delay and skew at SS (report only) | | 411 ps, 92 ps | 871 ps, 440 ps; flat, every sink of both levels: 440.2 to 1,079.2 ps | sign-off figures; own flat timing script |
| Writebacks and reports per 1,000 cycles | at least 950 each | 993 and 999 | 991 and 999 | sign-off bench, workload run |
| Cells | 22,000 a partition, 14,000 at the top (limits 44,000 and 28,000) | 24,522 logic cells (25,927 synthesized), 31,256 placed | 6,700 logic cells (6,941 synthesized), 25,848 placed with port, repair and hold buffers | sign-off, release run |
| Partition shape and utilization | about 2:1, 53% | 206 x 104 um core, 54.3% after routing | 1,713 x 124 um core, 86.7% with the partitions | sign-off size check |
| SLVT share | at most 28% | 12.8% of cells, 9.3% of cell area | 3.2% of cells | own Vt script |
| Static IR drop at full load (the walks) | 0.6% partition, 1.8% top | 0.300% VSS, 0.286% VDD | 1.54% VDD, 1.47% VSS | sign-off ir |
| Drop from the bumps to a partition's cells at 1.25 times full load (own script) | 3% | | 2.28% VDD, 2.22% VSS | own script, release run |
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
* `rel_slice` from RTL to GDS on its designed floorplan, rebuilt from the frozen RTL by `make gds`, timing ECO included, with SIGNOFF PASS in the release run. Its final DEF is byte for byte that of the earlier stage-by-stage run rel_slice_eco_2, and its figures are the same. A rebuild on another machine gave another layout, which also passed (see Known weaknesses).
* The partition's timing views carry its on-chip variation. `flow/views.tcl` measures each input's setup and hold slack without and with the partition's derates, and `flow/view_derates.py` adds the difference to the view's values (43.4 ps of setup and 35.5 ps of hold at `tagr_scope[51]` at SS). `make own-view-derates` checks that the values follow the derates.
* `rel_top` from RTL to GDS: the eight partitions as hardened blocks, the balanced trunk to their clock pins with the top's registers leading the partitions by 40 ps, the M7 to M9 mesh fed from bumps, top scan chains behind lockup latches, routing on M1 to M7, and a scripted ECO stage on the routed database (`make top-eco`). The release run ends in SIGNOFF OPEN, with timing in every mode and corner, the drop, slew, clocks, routing, LVS, gate-level simulation and power passing.
* Flat timing of both levels' netlists and sign-off parasitics (`make own-flat-timing`) passes at SS and FF in func, shift, capture and bist in the release run (setup 0.0 ps at SS, which is the lockup latches' borrowing; hold 21.0 ps at SS and 5.1 ps at FF in every mode, at `sl2_rpt_sync`).
* The own checks run in `make own-checks`, and each fails on a damaged input (`make own-checks-bad`). In the release run they pass: scan shift through all eight chains of both levels, the four-state reset simulation, the `clk_reg` edge check, the Vt share and utilization, the power ratios of both levels with the memory BIST run, flat timing, the total drop, the check that every M4.W.3 marker of the top lies on a macro pin inside a partition, memory BIST on the final netlists, the clock branches stopping on the partition's RTL and netlists, and the views' derates.
* Memory BIST on the final netlists (`make own-bist-netlist`). The top bench's runs `bist` and `bist_fault` drive the BIST procedure through the top's ports on the top's final netlist, with the partition's final netlist in all eight places, with the kit cell models and our macro models. In the release run it took 610 s, 520 s of them to build the bench with Verilator. Every memory passed March C- in two fault-free runs, one from random and one from all-ones start values, and had one stuck bit in one of 16 fault runs, each with stuck bits in banks and writeback macros of five to eight partitions at once. In every run `BIST_STATUS` read exactly the expected fail bits, and each faulty partition's `bist_fail` rose 4 cycles after the first read of the stuck bit, at the specification's bound. Verilator is two-state, so unknowns are checked by a four-state Icarus run of the same netlists, which covers reset and the start of BIST only.
* `make handoff` writes the views, netlists, parasitics, constraints, scan chains and the power and drop reports of both levels into `build/handoff/`, with a manifest (`flow/handoff.mk`). Excerpts of the power and drop reports and the two drop maps are in `runs/power_ir/`, from the release run.
* One clean `make signoff` in one invocation from a clean checkout, with `build/` empty, and release 1.0 from it (section Release 1.0).

Open (each sign-off miss stands in `signoff/pending` with its figure):

* Release 1.1 is not made. Its first release run (commit `15c0bb3`) failed the top's sign-off on `clocks`: a leaf buffer of the top's `clk_reg` tree stood 70.7 um from its five registers, and `exact_request[0]_reg/CLK` saw 62.3 ps at TT (limit 60). Commit `a7beb06` moves such a leaf to its registers in the top's tree stage. Its trial routed clean but failed hold at FF in sign-off (-8.8 ps at 217 endpoints), since detailed routing moved the top's register groups up to 42 ps from their balance. The top's ECO stage now balances the groups again and repairs hold on the detailed route's extraction (section Release 1.1 in work). Trials of the flow at the head of main pass the top's `slack` and `clocks` in sign-off, but no release run has been made of it yet.
* Targets of release 1.1 missed in the first release run: flat hold at FF (+5.6 ps, on a scan input between two of the top's registers, and +8.1 ps at the slice-edge inputs, against 10 ps), the partition's own hold at FF (+9.7 ps against 10 ps), the top's full-load power (394.7 mW against 388.9 mW in 1.0) and the idle and report-only power ratios (7.2% and 38.6% for the partition, 11.2% and 39.6% for the top, against 6.3%, 37.1%, 10.1% and 37.7% in 1.0). The partition of the flow at the head of main (rel_slice_leaf_4) meets its hold (+12.9 ps) and draws 47.9 mW, but its skew at SS is 94.0 ps, 2 ps over 1.0's 92 ps. The tops on trials 3 and 4 came to 389.0 and 389.2 mW, 0.1 and 0.3 mW above 1.0. These two misses stand in `signoff/pending` under keys of their own (`rel_top_full_load_power`, `rel_slice_clock_skew`) with their best figures and causes, since three builds each have missed them. Flat timing and the power ratios have not been run on these trials (`runs/top_routed_balance.rst`).
* `rel_top` DRC rule M4.W.3, a `tool:` row: the top's DRC reads the macros inside the partition's GDS as empty cells, while the partition's own DRC reads them as their LEF pins, so the M4 pads of the partition's vias onto those pins stand alone. Sign-off 1.6d still reads it so in the release run. `make own-nested-macro-pins` stands in for the rule and finds all 366 markers on those pins, and all 374 in the first build of release 1.1.

Known weaknesses, found by the benches, the probes or by reasoning:

* The top's register groups are balanced at SS on the detailed route's extraction, by whole delay buffers of about 21 ps. At FF the `stage` groups sit about 20 ps earlier than `core0` and the partitions' mean register, and the slice-edge inputs take hold buffers for it (978 in rel_top_rebalance_1, 115 in rel_top_leaf_3). The ECO's full re-route can still move a group by a few ps after the balance.
* The partition's ECO times its hold repair on global-route estimates once global routing is open for it: in rel_slice_clock_1 it ended its round at +12.4 ps while a path of +5.3 ps on the extracted parasitics came out of the routed ECO untouched at +5.6 ps. The ECO now gives every endpoint under its margin on the extraction a delay cell of its own before the repair (200 in rel_slice_leaf_4).
* Release 1.0 does not reach its verdict on every rebuild. A clean `make signoff` of commit `ed31e1a` (the flow of `1c5a831`) from a fresh clone on another machine took 6 h 2 min and ended `4 passed, 3 failed` (`top_signoff own_checks handoff`). The partition passed sign-off (29 checks) with another layout than release 1.0's: setup +12.9 ps at SS against +26.7, hold +6.5 ps, 31,244 placed cells against 31,256, from the same synthesized netlist. The top failed sign-off on one router marker that the ECO stage's re-route had left (`rules/Metal_Spacing/M3`, VSS against a signal net at 958.977, 117.156 um) besides the M4.W.3 `tool:` row, although the first detailed route had ended with none. The own power check could not read the top's idle waveform, which holds a real-valued variable of the bench (`Error: power.tcl, 51 stoll` in `read_vcd`), so `make handoff` stopped too. Flat hold at FF came to 3.0 ps (`sl2_rpt_valid` into `u_slice2/sts_idle_reg`). In that rebuild's hand-off, one top flop is on no scan chain, the clock divider `u_clock_reset.reg_clock_divider_reg`, which the plan keeps off the chains on purpose (section Clocks and modes). On this machine two builds of that flow first part at the clock tree stage of the partition: `optimize_mirroring` gave two stacked delay cells other orientations in two runs of one database, with every reported figure the same, and from there the global and detailed routes differ. Every routing stage and both ECO stages now stop on a router marker or an open net (`flow/route_check.tcl`).
* In release 1.0 the slice-edge inputs of the top are paid for with hold buffers (the flow at the head of main has no lead). The top's registers lead the partitions by 40 ps, which gives the inputs their setup at SS (+16.5 ps in the release run), and hold repair adds delay cells on the inputs at FF: the released top holds 16,357 `BUFx2` against 8,752 before the lead (rel_top_route_7). A shorter trunk would have cost less, but our wide-wire trunk could not be balanced on the placement estimate (`runs/rel_top_derates.rst`). Flat hold is left with 5.1 ps, under the 10 ps that we would like. A trial that moves the cost into the partition's input budget is recorded in `runs/rel_slice_input_budget.rst`; it is not part of release 1.0.
* Release 1.0's flow does not repeat exactly: the same flow on the same partition read -41.4, -41.3 and -28.1 ps of setup after the top's detailed routing in three runs (rel_top_route_9, rel_top_route_10 and the release run), and the clock-pin slew at TT came to 38.7 and 57.8 ps (limit 60). The first stage that parts is the clock tree stage, whose `optimize_mirroring` flipped two stacked delay cells in one run of a database and not in another (`runs/rebuild_1_0.rst`). The flow at the head of main leaves mirroring out of the tree stages; its tree stage and its partition's detailed routing each gave the same database twice on this machine, and each stage's digest stands in the make log. The ECO stages and the whole top were not run twice.
* The partition's DRC and the top's each run the deck on a sample of windows (49 of 242 and 448 of 2,236), so a rule broken in a few places can pass unseen.
* One mutant of `rel_slice` survives sign-off's bench on the default draw, and one more is equivalent (sign-off mutants run on the bench of commit `2c14c64`, 28 of 30 and 20 of 20, where commit `4ae3f6a` left five). The survivor keeps the filter clock branch running. No port can show that under any input, but the own check `make own-clock-stops` catches it on the RTL and on the netlists. The equivalent one (`zero_now`) rewrites the already zero row of the last sweep, which a one-off SymbiYosys proof of the bank confirms (design review, section Surviving mutants). The draws of `--seed 2` and `--seed 3` leave one other survivor each.
* The 7-cycle visibility bound (design review R12) is asserted in the slice bench at its worst case, built explicitly in the saturation run (filter branch stopped, both banks of the key missing with a dirty row to replace): the drop at zero must reach `sts_exact` within 8 cycles, one for the output register. It measures 7 on the RTL and on both netlists. `sts_exact` is the only port where that timing shows, so the bound is checked through it.
* Sign-off takes the macros' power from their Liberty views, far above the specification's figures, so its drop figures are pessimistic for the macros. The macro models are abstract and typical-only, so every power and drop figure that includes them is an estimate.
* The own power script simulates the partitions as RTL inside the top, so their share of each top figure comes from the partition bench's own windows. It defines no clock in its power sessions, so every pin, the clock trees included, takes the waveform's activity.
* The slice's hold slack is small (+6.5 ps; +9.7 ps in the first build of release 1.1), and flat timing reads hold inside a block a few ps worse than the block alone.
* The slice's ECO routes the whole partition again from its guides, which takes about 40 minutes; routing only the changed nets broke untouched nets in the router. The top's ECO does the same, after routing only the changed nets stopped twice at a pin without an access point, and it needs its parasitics from a session of their own.
* The top's own Liberty view (`make handoff`) has no arcs on the `clk_reg` ports, since `write_timing_model` writes arcs only to clocks defined on ports, and gives the slow corner's falling clock insertion as twice the rising one. Those ports are timed from the netlist and parasitics.
* The tester must change `scan_en` only while `clk` is low (interface specification, Clocks and resets); a fall while `clk` is high cuts the last shift pulse of `clk_reg` short.

## Release 1.1 in work

Release 1.1 shortens both clock trees, moves the cost of the slice edge's derates into the partition's port budgets and removes the 40 ps lead of the top's registers (plan, sections Partition floorplan, Top floorplan and Clock insertion and the slice edge). Every clock cell of both levels is now SLVT, the partition's slice-edge inputs keep 525 ps outside for setup and hold from 15 ps before its mean register, and the tree stages no longer mirror cells, which did not repeat. Every routing stage and both ECO stages now stop on a router marker or an open net, and the own power check reads only the design's scope of each waveform (`runs/rebuild_1_0.rst`).

The first build of that flow, runs rel_slice_clock_1 and rel_top_clock_1, gave the figures below; `runs/clock_1_1.rst` records it. It ran `make signoff` from commit `04a0a55` on this machine through the top's sign-off. The own checks then ran as separate `make` commands, some beside the top's sign-off, and `make handoff` built its 65 files. This was not a release run. Every own check passed: scan shift through the eight chains of both levels, the four-state reset, the clock edges, the power ratios, the Vt share (15.5% and 5.5% SLVT) and utilization, flat timing in every mode at SS and FF, the total drop (2.36% VDD, 2.27% VSS), all 374 M4.W.3 markers on the partitions' macro pins, memory BIST on the final netlists, the clock branches stopping and the views' derates. Commits `bbe899c` (the top's rail stacks), `1007d16` and `44c43b3` came after this build.

| Figure | Target of this release | Release 1.0 | rel_slice_clock_1 / rel_top_clock_1 |
|---|---|---|---|
| Partition insertion and skew at SS (sign-off) | about 300 ps or less, skew at most 92 ps | 411 ps, 92 ps | 276.2 ps, 77.5 ps |
| Partition hold at FF (sign-off) | at least 10 ps | +6.5 ps | +9.7 ps (missed, see below) |
| Partition setup at SS (sign-off) | at least 0 | +26.7 ps | +13.7 ps |
| Partitions' clock pins at SS (top, extracted) | about 420 ps or less | 526 ps | 328.8 ps |
| Top's registers against the partitions' mean register | no lead | 40 ps lead | no lead set; about 3 ps early at SS, the views' midpoint latency against the registers' mean timed as the views are (design review C5; sign-off's 276.2 ps counts from the clock port's driving cell) |
| Top's placed cells and cell area | about 19,000 or fewer, about 2,150 um2 or less | 25,848, 2,631.5 um2 | 17,590, 2,023.6 um2 |
| Top's `BUFx2` cells, hold buffers put in by the flow | | 16,357, 9,542 | 8,681, 1,288 |
| Cell area of the block (eight partitions and the top) | at least 400 um2 less than 1.0 | 40,166 um2 | 39,060 um2 (-1,106) |
| Top setup and hold (sign-off, every mode and corner) | at least 0 | 0.0 ps (latch borrowing), +7.7 ps | +9.6 ps, +13.0 ps |
| Top insertion and skew at SS (sign-off) | | 871 ps, 440 ps | 635 ps, 287 ps |
| Top clock-pin slew at TT | at most 50 ps | 57.8 ps | 42.5 ps |
| Flat hold at FF, every mode (own flat timing) | at least 10 ps | +5.1 ps | +10.4 ps (inside `u_slice0`); +11.4 ps at the slice-edge inputs |
| Flat setup at SS at the slice-edge ports (own flat timing) | at least 10 ps | +16.5 ps at the inputs | +28.9 ps at the inputs, +320.2 ps at the outputs; +3.4 ps overall at a lockup latch, which borrows |
| Flat sink spread at SS, every sink of both levels | | 440.2 to 1,079.2 ps | 288.7 to 701.0 ps |
| Idle and report-only power ratios, partition / top (own power check) | no worse than 1.0 | 6.3% / 10.1%, 37.1% / 37.7% | 7.2% / 11.2%, 38.6% / 39.6% (worse, see below) |
| Top's full-load power (sign-off `power_mw`) | lower than 1.0 | 388.9 mW | 394.7 mW (missed, see below) |
| Router markers after each detailed route and ECO | none | not checked | none at either level |
| Sign-off verdict | partition PASS, top OPEN on the M4.W.3 `tool:` row alone | PASS, OPEN | PASS; FAIL on `record` alone besides the M4.W.3 row |

The top's `record` check fails because its cell area moved by more than the 2% that the check allows against release 1.0's recorded 2,631.5 um2. A release run records its figures and does not compare them, so this is expected of a build that is not one. A review of the change (design review, section Review of the shorter clock trees) found that the hold budget needs a budget for the pins at FF too, that the outputs and north ports carry no share of the derates, and that 14 ps of lead remain; the first build passes flat timing at every port regardless, and the fixes are for the next build. Two targets are missed in this build. The partition's hold at FF is 0.3 ps under 10 ps, on `rst_n` into the banks' reset registers. That is a north input with a minimum budget of 0, which at the top comes from a register stage through several hundred um of wire. The top's full-load power rose by 5.7 mW, since sign-off's power of each partition rose from 47.8 to 48.6 mW, all of it in standard cells (7.28 to 8.08 mW). The SLVT clock cells account for it: on the same waveform and parasitics, the partition's 763 clock cells draw 3.81 mW as built and 2.93 mW with their masters swapped to RVT, 0.89 mW a partition or 7.1 mW for eight, while the top's own cells fell by 0.7 mW with its hold buffers. The same clock cells raise the idle and report-only ratios, which stay inside the specification's limits but are worse than 1.0's. Keeping SLVT on the upper levels of the trees, where the delay adds up, and RVT on the leaf buffers, where most of the clock power is, was tried on branch `leaf_rvt` (below).

### First release run of 1.1

One `make signoff RECORD=1` from a fresh clone of commit `15c0bb3`, with `build/` empty, ran on 2026-12-26 from 18:55 to 23:35 UTC and ended `6 passed, 2 failed` (`top_signoff own_checks_signoff`) (`runs/release_1_1_run_1.rst`, runs rel_slice_release_1_1 and rel_top_release_1_1). The partition rebuilt every stage's database byte for byte as in rel_slice_clock_1 and passed sign-off (SIGNOFF PASS, 28 checks, lock included), so the partition's figures in the table above are also the release run's. The top routed with no marker after detailed routing and after the ECO, and failed sign-off on `clocks` alone besides the M4.W.3 `tool:` row (374 markers): three registers of the `clk_reg` tree saw up to 62.3 ps of clock slew at TT, behind a leaf buffer that the tree builder had placed 70.7 um from them. Its other figures: setup +9.1 ps and hold +5.6 ps at FF (a scan input between two of the top's registers), partitions' clock pins at 340.6 ps at SS, insertion 637 ps and skew 283 ps, 17,744 placed cells and 2,034.2 um2 of cells with 1,435 hold buffers, block cell area 39,070 um2 (-1,096 against 1.0), full-load power 394.7 mW, drop 1.57% and 1.50%. The own checks that read only layouts and netlists passed beside the top's sign-off; those that read the sign-off runs, run on the clone afterwards as `make own-checks-signoff`, passed too. Flat timing there reads hold +5.6 ps at FF in func, capture and bist, on the same top scan input as the top's sign-off, and +8.1 ps at the slice-edge inputs, both under the 10 ps wanted; setup at the slice-edge inputs is +21.3 ps at SS. The power ratios are those of the first build (7.2% and 38.6% for the partition, 11.2% and 39.6% for the top, against 6.3%, 37.1%, 10.1% and 37.7% in 1.0), and the total drop is 2.36% and 2.27%. The run's figures were written into the clone's `runs/signoff.csv` but are not committed, so that file keeps release 1.0's figures.

Commit `a7beb06` moves any leaf of the top's trees that lies more than 30 um from its farthest register to the middle of its registers, in the tree stage before balancing. On the release run's placed top it moved that leaf alone; the trial's routing and sign-off are recorded in `runs/release_1_1_run_1.rst` once they end.

### Leaf clock buffers in RVT

The SLVT clock cells cost about 1 mW a partition, almost all of it in the 577 leaf buffers (`runs/leaf_rvt.rst`). Trial 1 swapped the partition's leaves to RVT in its ECO stage, gave each hold endpoint under the ECO's margin a delay cell of its own before the repair, and balanced the top's registers to the views' mean register (design review C5). The partition's power fell from 48.6 to 47.9 mW and the top's from 394.7 to 389.2 mW, still 0.3 mW above release 1.0. Both levels failed sign-off on clock-pin slew at TT (the partition at one register, 61.8 ps; the top at the `clk_reg` leaf above, 74.4 ps), and the partition's hold at FF came to +7.8 ps at a writeback macro's data input. Trial 2 keeps a leaf in SLVT where RVT would pass 65 ps at its clock pins at SS and raises the ECO's hold margin to 15 ps. Its sign-off failed `electrical` alone, on one delay cell of the mending (347 ps of slew at SS, limit 320), placed at a macro's corner rather than at its pin, which commit `b363b4c` on the branch corrects (not built). Otherwise it meets the partition's targets: hold +12.4 ps at FF, setup +14.1 ps, clock-pin slew 50.4 ps at TT, 47.9 mW at full load (48.6 in the release run), insertion 288.1 ps; its skew at SS, 94.0 ps, is 2 ps over 1.0's. No top was built on it.

Trial 3 (rel_slice_leaf_3) built `b363b4c` and passed sign-off, with hold +9.4 ps at FF at a bank macro's address input, whose leaf the ECO had swapped to RVT. Trial 4 (rel_slice_leaf_4, commit `557bef0`) keeps the memories' leaves in SLVT and passed sign-off with hold +12.9 ps at FF, setup +17.3 ps at SS, insertion 287.7 ps and skew 94.0 ps at SS, clock-pin slew 51.0 ps at TT, 47.9 mW at full load, 30,923 placed cells and 4,645.5 um2 of cells. The skew misses 1.0's 92 ps by 2 ps, because the one leaf kept in SLVT for slew clocks its registers about 16 ps ahead of the others. Branch `leaf_rvt` is merged into main with trial 4, together with trial 1's balance of the top to the mean register arrival that the views carry, timed as the views are (design review C5). With the memories' leaves in SLVT the views' midpoint latency falls to 256.5 ps at SS against a mean of 271.5 ps, so the midpoint would now put the top's registers 15 ps early.

### The top balanced and held on its detailed route

Detailed routing moved the top's register groups away from the tree stage's balance: in two builds the trunk's branch to `core1` came out about 30 ps faster than its global route, and the group 40 ps ahead of the others. The top's ECO stage now measures the groups on the detailed route's extraction and moves each toward its target by whole delay buffers at its tap (`flow/top/rebalance.tcl`), repairs hold on the same extraction in one session for each corner and mode (`flow/top/hold.tcl`), and then repairs setup and slew and routes every signal net again (`runs/top_routed_balance.rst`). On the leaf move's detailed route (rel_top_rebalance_1, the release run's partitions) the groups came out at 583.7 to 584.8 ps at SS against a target of 583.4 ps, and sign-off passed `slack` (setup +8.2 ps at SS, hold +10.4 ps at FF) and `clocks`, with 18,759 placed cells and 2,108.3 um2 of cells; it failed only `levels` and `record`, since that folder held no sign-off run of the partition, besides the M4.W.3 `tool:` row. The same flow on trial 3's partitions, built from synthesis and balanced to the views' midpoint (rel_top_leaf_3), routed with no marker after detailed routing and after the ECO. Its sign-off failed only `record`, which holds a trial's cell area against 1.0's recorded 2,631.5 um2, besides the M4.W.3 `tool:` row: hold +14.8 ps at FF, clock-pin slew 24.0 ps at TT, 17,372 placed cells, 2,002.7 um2 of cells and 389.0 mW at full load, still 0.1 mW above 1.0's 388.9. The top on trial 4's partitions, balanced to the mean register that the views carry (rel_top_leaf_4, the flow of commit `b15d4e8`), routed with no marker after detailed routing and after the ECO, with 18,021 placed cells and 2,070.4 um2 of cells (block 39,234 um2, 932 um2 under 1.0). Its sign-off failed `slack` by 2.9 ps at SS on a scan stitch from the east partition's lockup latch to a `core0` flop 700 um away, which the ECO's repair did not report behind the latches' borrowing. The ECO stage now ends by swapping the cells of such paths to SLVT on its own extraction (`flow/top/vt_swap.tcl`), which needs no new placement or routing; on rel_top_leaf_4's ECO database it swapped the path's ten repeaters, and sign-off of the result (rel_top_leaf_4_vt) failed only `record` (a trial's cell area against 1.0's recorded figure) besides the M4.W.3 `tool:` row (392 markers), with hold +14.8 ps at FF, clock-pin slew 21.3 ps at TT and 389.2 mW. Flat timing on rel_top_leaf_4 passed at FF in every mode with hold +12.9 ps, +13.0 ps at the slice-edge inputs, and +19.7 ps of setup at the slice-edge inputs at SS, and failed only on that path at SS. Every sink of both levels lies between 283.3 and 709.7 ps at SS (440.2 to 1,079.2 ps in 1.0). The next release run is to be started from the head of main at the start of a session: every stage of its flow has now run on this machine, but never in one build.

## Release 1.0

Release 1.0 is commit `1c5a831`. Its release run was one `make signoff RECORD=1` from a fresh clone of that commit with `build/` empty, on 2026-12-26 from 01:32 to 06:36 UTC, on a machine that ran a flow trial beside it. It rebuilt both levels to GDS with their ECO stages, ran `signoff run` on both (partition SIGNOFF PASS, top SIGNOFF OPEN on the M4.W.3 `tool:` row alone), ran every own check (all passed) and built the hand-off folder with `make handoff`. `runs/release_1_0.rst` records each step with the tools' own lines and what went unchecked, and `runs/signoff.csv` holds the figures that the run recorded.

The block is released for integration but not signed off, since the top's sign-off stands open on DRC rule M4.W.3 (see above), and only SIGNOFF PASS counts. The hand-off folder is built, not committed: `make signoff` or `make handoff` writes it into `build/handoff/`, with a manifest that names each file, its generator and its run. `doc/integration.rst` says how to use it.

## Building and checking

The project needs the installed tools `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`, `iverilog`, `klayout`, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`. Only `signoff`'s SIGNOFF PASS counts as sign-off. `make model` also needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `make check` | The landing checks that continuous integration runs (22 minutes on a clean checkout of commit `fc73ba0`, beside a sign-off run): the model self-test, `signoff --only lock,design,bench,coverage,mutants` at both levels, the `rel_slice` flow through global placement with the floorplan and scan checker, and early sign-off of both levels |
| `make signoff` | Every level from the committed sources to GDS, `signoff run` on both levels, and the own checks; its failures are the next work. A detailed route or ECO that leaves a router marker or an open net fails its stage, and a step whose inputs failed is not run. The own checks that read only layouts and netlists (`make own-checks-layout`) run beside the top's sign-off, those that read the sign-off runs (`make own-checks-signoff`) after it. `make signoff RECORD=1`, the release run, also writes both levels' figures into `runs/signoff.csv` |
| `make place`, `make final`, `make gds`, `make views` | `rel_slice` stage by stage, each stage keyed to the content of its inputs; `views` writes the abstract and one Liberty view a corner, each in a session of its own |
| `make top-place`, `make top-eco`, `make top-gds` and the other `top-*` targets | The same for `rel_top`; `top-eco` balances the register groups again and repairs hold on the detailed route's extraction, then repairs capture-mode setup and slew and routes every signal net again |
| `make signoff-slice`, `make top-signoff` | The sign-off command on one level |
| `make tb-slice`, `make -f tb/top.mk top-bench` | The two benches as sign-off runs them |
| `make model` | The Murphi models (release protocol, bank pipeline, and the bank pipeline in the RTL's variant, `make model-bank-rtl`) |
| `make handoff` | The hand-off folder `build/handoff/` from the final databases and sign-off runs of both levels: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, the SDC of each mode, the slice-edge pin order, scan chains, and the power and drop reports with drop maps, with a manifest; it needs matplotlib, which its own target installs with pip if missing (12 minutes in the release run) |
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
