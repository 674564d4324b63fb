# Sabahel-REL

Sabahel-REL is the L2 release engine of an integrated GPU. Each of the eight L2 slices has a `rel_slice` partition that keeps a counting Bloom filter of the (scope, set) pairs holding dirty sectors, so a release walks only the sets a scope may have dirtied and writes their dirty sectors back at one a cycle. `rel_top` places the eight partitions in a row and adds the release front end, the AXI4-Lite registers, power control and the memory BIST controller. The target is ASAP7 at 800 MHz, signed off at SS 0.63 V 100 C with 5% OCV and at FF for hold.

![rel_top routed](runs/rel_top_release_1_1_routed.png)

The top as routed in release 1.1's release run, rel_top_release_1_1_2 (1,718 x 129 um, the eight partitions below the strip of the top's own logic), drawn by the flow's picture script from the run's final database; `runs/rel_top_release_1_1_routed_middle.png` shows partitions 3 and 4 with the strip above them.

**Status: released as 1.1, not signed off.** Release 1.1 is commit `b5ce510`. Its release run was one `make signoff RECORD=1` from a fresh clone of that commit with `build/` empty, on 2026-12-27 from 10:01 to 14:58 UTC, which rebuilt both levels to GDS, ran the sign-off command on both and every own check, and built the hand-off folder (`runs/release_1_1_run_2.rst`). Unless a figure names another run, the figures in this README come from that run.

* `rel_slice` (run rel_slice_release_1_1_2) ends in **SIGNOFF PASS**, 28 checks passing in every mode and corner, its lock check included.
* `rel_top` (run rel_top_release_1_1_2, on the eight partitions of the same run) ends in **SIGNOFF OPEN**, with 28 checks passing. The one open item is DRC rule M4.W.3, 392 markers that all lie on the supply pins of the macros inside the partitions. The top's DRC reads those macros as empty cells, while the partition's own DRC reads them as their LEF pins. That is a `tool:` row in `signoff/pending`, tried again with sign-off 1.6d in this run, and the own check `make own-nested-macro-pins` stands in for it. Only SIGNOFF PASS is signed off, so the block as a whole is not.
* Flat timing across both levels passes in every mode at SS and FF, and every own check passes.
* Three targets of release 1.1 are missed and listed (section Release 1.1): the partition's skew at SS (94.0 ps against 92), the top's full-load power (389.2 mW against 388.9 in 1.0) and the idle and report-only power ratios, which stay inside the specification's limits but are worse than 1.0's.

`runs/signoff.csv` holds the figures that both sign-off runs of release 1.1's release run recorded (release 1.0's stay in `runs/signoff_release_1_0.csv`). `runs/runs.csv` lists every layout run.

## Targets and results

| Target | Specification | `rel_slice` | `rel_top` | Source |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 35 ps uncertainty, 1.25 ns, every mode | slack at least 0 | +17.3 ps | 0.0 ps (the lockup latches borrow); +19.7 ps at the slice-edge inputs (own flat timing) | sign-off, release run of 1.1 |
| Hold at SS, TT and FF, 8 ps uncertainty | slack at least 0 | +12.9 ps | +14.8 ps; +13.0 ps at the slice-edge inputs (own flat timing) | as above |
| Flat timing across both levels, SS and FF, every mode (own script) | slack at least 0 | | passes: setup 0.0 ps at SS (the lockup latches borrow), hold +12.9 ps at FF in every mode, +49.4 ps at SS | own flat timing, release run |
| Clock-pin slew at TT | at most 60 ps | 51.0 ps | 21.3 ps | sign-off, release run |
| Clock insertion delay and skew at SS (report only) | | 287.7 ps, 94.0 ps | 634.4 ps, 291.5 ps; flat, every sink of both levels: 283.3 to 709.7 ps | sign-off figures; own flat timing script |
| Writebacks and reports per 1,000 cycles | at least 950 each | 993 and 999 | 991 and 999 | sign-off bench, workload run |
| Cells | 22,000 a partition, 14,000 at the top (limits 44,000 and 28,000) | 24,522 logic cells (25,927 synthesized), 30,923 placed | 6,700 logic cells (6,941 synthesized), 18,021 placed with port, repair and hold buffers | sign-off, release run |
| Partition shape and utilization | about 2:1, 53% | 206 x 104 um core, 54.1% after routing | 1,713 x 124 um core, 86.4% with the partitions | sign-off size check |
| SLVT share | at most 28% | 13.6% of cells | 5.5% of cells | own Vt script |
| Static IR drop at full load (the walks) | 0.6% partition, 1.8% top | 0.319% VDD, 0.315% VSS | 1.54% VDD, 1.48% VSS | sign-off ir |
| Drop from the bumps to a partition's cells at 1.25 times full load (own script) | 3% | | 2.33% VDD, 2.24% VSS | own script, release run |
| Idle cell power / full load | at most 15% | 6.9% | 11.3% | own power script |
| Report-only power / full load, with macros | at most 45% | 37.6% | 38.7% | own power script (macros from the specification's figures, an estimate) |
| Memory BIST power / full load (design review R10) | at most 100% | 95.4% | 93.9% | own power script |
| Full-load power (report only) | | 47.9 mW, 3.13 mW of it clock | 389.2 mW, 1.77 mW of it the top's own clock | sign-off power |
| DRC and LVS | clean | pass | LVS passes; DRC open on M4.W.3 only (see above) | sign-off |
| Coverage (lines, branches) | 90% | 100%, 100% | 99.4%, 98.6% | sign-off coverage, also in CI |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | 26 of 30 and 19 of 20 | sign-off mutants, also in CI |

The partition's routed layout is drawn in `runs/rel_slice_release_1_1_routed.png`.

Full load in the power ratios is sign-off's cell power over the sustained walks, with the macros weighted by their enable duty in a window of the walks.

## What is closed and what is open

Closed:

* The specification (`doc/interface.rst`), the plan with its budgets (`doc/plan.rst`), the design review table with the cases of all its reviews (`doc/design_review.rst`), the Murphi models of the release protocol and the bank pipeline, the latter also in the variant that the RTL implements, where a missed probe installs its row (`doc/model_check.rst`, `make model`, 2,735,184 states in about 50 s), and the integration notes (`doc/integration.rst`).
* Full RTL of both levels at full size (104 macros), the Python reference model, and both benches passing every run on the RTL and on the netlists, with the throughput figures above. Both levels meet their mutant and coverage bars, and coverage runs in CI.
* RTL freeze at commit `3d6b427` (Sabahel-REL plan, RTL freeze), with the slice-edge pin order of `flow/rel_slice.pins`; release 1.1 changed nothing in `rtl/`, `tb/` or `tests/cases/`. The outlines meet the specification's goals on `die_area_um2` (22,721 um2 against 22,800 for `rel_slice`, 220,750 um2 against 221,000 for `rel_top`).
* `rel_slice` from RTL to GDS on its designed floorplan, by `make gds`, with an SLVT clock tree of 287.7 ps insertion at SS, RVT register leaves and a timing ECO on the extracted route, SIGNOFF PASS in the release run. Each of its stages built the same database byte for byte as the trial rel_slice_leaf_4 on this machine, the final DEF included.
* The partition's timing views, one corner a session, carry its on-chip variation (`flow/views.tcl`, `flow/view_derates.py`, checked by `make own-view-derates`) and, at their head, the partition's mean register clock arrival, to which the top balances its registers.
* `rel_top` from RTL to GDS: the eight partitions as hardened blocks, an SLVT trunk that brings their clock pins to 326.4 ps at SS, the top's registers balanced to the partitions' mean register with no lead, the M7 to M9 mesh fed from bumps, top scan chains behind lockup latches, routing on M1 to M7, and a scripted ECO stage on the routed database (`make top-eco`) that balances the register groups again and repairs hold on the detailed route's extraction, repairs setup and slew, routes every signal net again and swaps the cells of paths under 5 ps at SS to SLVT. The release run ends in SIGNOFF OPEN on the M4.W.3 `tool:` row alone, and built the same databases byte for byte as the trials rel_top_leaf_4 and rel_top_leaf_4_vt.
* Every routing stage and both ECO stages stop on a router marker or an open net (`flow/route_check.tcl`); the release run had none at either level. The own power check reads only the design's scope of each waveform, and fails on a waveform that it cannot read (`make own-checks-bad`).
* Flat timing of both levels' netlists and sign-off parasitics (`make own-flat-timing`) passes at SS and FF in func, shift, capture and bist in the release run, with hold +12.9 ps at FF in every mode and +13.0 ps at the slice-edge inputs, and +19.7 ps of setup at the slice-edge inputs at SS.
* The own checks run in `make own-checks`, and each fails on a damaged input (`make own-checks-bad`). In the release run they pass: scan shift through all eight chains of both levels, the four-state reset simulation, the `clk_reg` edge check, the Vt share and utilization, the power ratios of both levels with the memory BIST run, flat timing, the total drop, the check that every M4.W.3 marker of the top lies on a macro pin inside a partition, memory BIST on the final netlists, the clock branches stopping on the partition's RTL and netlists, and the views' derates.
* Memory BIST on the final netlists (`make own-bist-netlist`). The top bench's runs `bist` and `bist_fault` drive the BIST procedure through the top's ports on the top's final netlist, with the partition's final netlist in all eight places, with the kit cell models and our macro models. Every memory passes March C- in two fault-free runs, one from random and one from all-ones start values, and has one stuck bit in one of 16 fault runs, each with stuck bits in banks and writeback macros of five to eight partitions at once. In every run `BIST_STATUS` reads exactly the expected fail bits, and each faulty partition's `bist_fail` rises 4 cycles after the first read of the stuck bit, at the specification's bound. Verilator is two-state, so unknowns are checked by a four-state Icarus run of the same netlists, which covers reset and the start of BIST only.
* `make handoff` writes the views, netlists, parasitics, constraints, scan chains and the power and drop reports of both levels into `build/handoff/`, with a manifest (`flow/handoff.mk`). Excerpts of release 1.0's power and drop reports and its two drop maps are in `runs/power_ir/`.
* Release 1.0 (section Release 1.0) and release 1.1 (section Release 1.1), each from one clean `make signoff` in one invocation from a fresh clone, with `build/` empty.

Open (each sign-off miss stands in `signoff/pending` with its figure):

* `rel_top` DRC rule M4.W.3, a `tool:` row: the top's DRC reads the macros inside the partition's GDS as empty cells, while the partition's own DRC reads them as their LEF pins, so the M4 pads of the partition's vias onto those pins stand alone. Sign-off 1.6d still reads it so in release 1.1's release run. `make own-nested-macro-pins` stands in for the rule and finds all 392 markers on those pins (366 in release 1.0).
* The partition's skew at SS, 94.0 ps against release 1.0's 92 ps (`rel_slice_clock_skew`). One leaf stays SLVT for slew and clocks its registers about 16 ps ahead of the RVT leaves; larger RVT buffers there read more slew, not less, so the slew lies in that leaf's wire.
* The top's full-load power, 389.2 mW against 388.9 mW in release 1.0, which release 1.1 was to bring down (`rel_top_full_load_power`). Each partition's clock draws 0.14 mW more than in a rebuild of release 1.0's flow, from the SLVT upper levels of its tree, which is the whole of its 0.12 mW rise; the top's own cells fell by 0.70 mW.
* The idle and report-only power ratios, 6.9% and 37.6% for the partition and 11.3% and 38.7% for the top against 6.3%, 37.1%, 10.1% and 37.7% in 1.0, inside the specification's limits but worse than 1.0's (`rel_power_ratios`), for the same clock power.

Known weaknesses, found by the benches, the probes or by reasoning:


* The top's register groups are balanced at SS on the detailed route's extraction, by whole delay buffers of about 21 ps. At FF the `stage` groups sit about 20 ps earlier than `core0` and the partitions' mean register, and the slice-edge inputs take hold buffers for it (978 in rel_top_rebalance_1, 377 in release 1.1's release run). The ECO's full re-route can still move a group by a few ps after the balance.
* The partition's ECO times its hold repair on global-route estimates once global routing is open for it: in rel_slice_clock_1 it ended its round at +12.4 ps while a path of +5.3 ps on the extracted parasitics came out of the routed ECO untouched at +5.6 ps. The ECO now gives every endpoint under its margin on the extraction a delay cell of its own before the repair (200 in rel_slice_leaf_4).
* Release 1.0 does not reach its verdict on every rebuild. A clean `make signoff` of commit `ed31e1a` (the flow of `1c5a831`) from a fresh clone on another machine took 6 h 2 min and ended `4 passed, 3 failed` (`top_signoff own_checks handoff`). The partition passed sign-off (29 checks) with another layout than release 1.0's: setup +12.9 ps at SS against +26.7, hold +6.5 ps, 31,244 placed cells against 31,256, from the same synthesized netlist. The top failed sign-off on one router marker that the ECO stage's re-route had left (`rules/Metal_Spacing/M3`, VSS against a signal net at 958.977, 117.156 um) besides the M4.W.3 `tool:` row, although the first detailed route had ended with none. The own power check could not read the top's idle waveform, which holds a real-valued variable of the bench (`Error: power.tcl, 51 stoll` in `read_vcd`), so `make handoff` stopped too. Flat hold at FF came to 3.0 ps (`sl2_rpt_valid` into `u_slice2/sts_idle_reg`). In that rebuild's hand-off, one top flop is on no scan chain, the clock divider `u_clock_reset.reg_clock_divider_reg`, which the plan keeps off the chains on purpose (section Clocks and modes). On this machine two builds of that flow first part at the clock tree stage of the partition: `optimize_mirroring` gave two stacked delay cells other orientations in two runs of one database, with every reported figure the same, and from there the global and detailed routes differ. Every routing stage and both ECO stages now stop on a router marker or an open net (`flow/route_check.tcl`).
* In release 1.0 the slice-edge inputs of the top are paid for with hold buffers (release 1.1 has no lead). The top's registers lead the partitions by 40 ps, which gives the inputs their setup at SS (+16.5 ps in the release run), and hold repair adds delay cells on the inputs at FF: the released top holds 16,357 `BUFx2` against 8,752 before the lead (rel_top_route_7). A shorter trunk would have cost less, but our wide-wire trunk could not be balanced on the placement estimate (`runs/rel_top_derates.rst`). Flat hold is left with 5.1 ps, under the 10 ps that we would like. A trial that moves the cost into the partition's input budget is recorded in `runs/rel_slice_input_budget.rst`; it is not part of release 1.0.
* Release 1.0's flow does not repeat exactly: the same flow on the same partition read -41.4, -41.3 and -28.1 ps of setup after the top's detailed routing in three runs (rel_top_route_9, rel_top_route_10 and the release run), and the clock-pin slew at TT came to 38.7 and 57.8 ps (limit 60). The first stage that parts is the clock tree stage, whose `optimize_mirroring` flipped two stacked delay cells in one run of a database and not in another (`runs/rebuild_1_0.rst`). The flow at the head of main leaves mirroring out of the tree stages; its tree stage and its partition's detailed routing each gave the same database twice on this machine, and each stage's digest stands in the make log. In release 1.1 every stage of both levels repeated on this machine: the release run built the same databases byte for byte as the trials rel_slice_leaf_4, rel_top_leaf_4 and rel_top_leaf_4_vt, the ECO stages included. Rebuilds of release 1.1 on another machine have not been made. A rebuild of release 1.0's flow on this machine in release 1.1's release session gave the other machine's partition (31,244 placed cells), not release 1.0's (31,256).
* The partition's DRC and the top's each run the deck on a sample of windows (49 of 242 and 448 of 2,236), so a rule broken in a few places can pass unseen.
* One mutant of `rel_slice` survives sign-off's bench on the default draw, and one more is equivalent (sign-off mutants run on the bench of commit `2c14c64`, 28 of 30 and 20 of 20, where commit `4ae3f6a` left five). The survivor keeps the filter clock branch running. No port can show that under any input, but the own check `make own-clock-stops` catches it on the RTL and on the netlists. The equivalent one (`zero_now`) rewrites the already zero row of the last sweep, which a one-off SymbiYosys proof of the bank confirms (design review, section Surviving mutants). The draws of `--seed 2` and `--seed 3` leave one other survivor each.
* The 7-cycle visibility bound (design review R12) is asserted in the slice bench at its worst case, built explicitly in the saturation run (filter branch stopped, both banks of the key missing with a dirty row to replace): the drop at zero must reach `sts_exact` within 8 cycles, one for the output register. It measures 7 on the RTL and on both netlists. `sts_exact` is the only port where that timing shows, so the bound is checked through it.
* Sign-off takes the macros' power from their Liberty views, far above the specification's figures, so its drop figures are pessimistic for the macros. The macro models are abstract and typical-only, so every power and drop figure that includes them is an estimate.
* The own power script simulates the partitions as RTL inside the top, so their share of each top figure comes from the partition bench's own windows. It defines no clock in its power sessions, so every pin, the clock trees included, takes the waveform's activity.
* The slice's hold slack at FF is +12.9 ps in release 1.1 (+6.5 ps in 1.0), and flat timing can read hold inside a block a few ps worse than the block alone (the same +12.9 ps in release 1.1's run).
* The top's setup at SS is 0.0 ps at its lockup latches, which borrow, and the ECO's setup repair does not see the paths behind that borrowing. In the trial rel_top_leaf_4 a scan stitch from the east partition's lockup latch to a `core0` flop 700 um away missed by 2.9 ps in sign-off; the ECO stage now ends by swapping the cells of paths under 5 ps at SS to SLVT (ten repeaters in the release run).
* The slice's ECO routes the whole partition again from its guides, which takes about 40 minutes; routing only the changed nets broke untouched nets in the router. The top's ECO does the same, after routing only the changed nets stopped twice at a pin without an access point, and it needs its parasitics from a session of their own.
* The top's own Liberty view (`make handoff`) has no arcs on the `clk_reg` ports, since `write_timing_model` writes arcs only to clocks defined on ports, and gives the slow corner's falling clock insertion as twice the rising one. Those ports are timed from the netlist and parasitics.
* The tester must change `scan_en` only while `clk` is low (interface specification, Clocks and resets); a fall while `clk` is high cuts the last shift pulse of `clk_reg` short.


## Release 1.1

Release 1.1 is commit `b5ce510`. It shortens both clock trees, moves the cost of the slice edge's derates into the partition's port budgets, and removes the 40 ps lead of the top's registers and most of the hold buffers that paid for it (plan, sections Partition floorplan, Top floorplan and Clock insertion and the slice edge). The RTL, the benches and their run lists are release 1.0's. What changed in the flow:

* Every clock cell of both levels is built SLVT, and the partition's ECO swaps its register leaves back to RVT, where most of the clock power is, except where the leaf's clock pins would pass 65 ps at SS and where a leaf drives a memory (`flow/clock_leaves.tcl`). The tree stages no longer mirror cells, which did not repeat.
* The partition's slice-edge inputs keep 525 ps outside for setup and hold from 15 ps before its mean register, and its ECO gives every hold endpoint under 15 ps on the extraction a delay cell of its own before the repair.
* The partition's views carry its mean register clock arrival, and the top balances its register groups to it. The top's ECO stage balances the groups again by whole delay buffers on the detailed route's extraction, repairs hold there in one session a corner and mode, repairs setup and slew, routes every signal net again and swaps the cells of paths under 5 ps at SS to SLVT.
* Every routing stage and both ECO stages stop on a router marker or an open net, and the own power check reads only the design's scope of each waveform (`runs/rebuild_1_0.rst`).

Its release run (`runs/release_1_1_run_2.rst`) against release 1.0:

| Figure | Target of release 1.1 | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Partition insertion and skew at SS (sign-off) | about 300 ps or less, skew at most 92 ps | 411 ps, 92 ps | 287.7 ps, 94.0 ps (skew missed) |
| Partition hold at FF, setup at SS (sign-off) | hold at least 10 ps | +6.5 ps, +26.7 ps | +12.9 ps, +17.3 ps |
| Partitions' clock pins at SS (top, extracted) | about 420 ps or less | 526 ps | 326.4 ps |
| Top's registers against the partitions' mean register | no lead | 40 ps lead | no lead |
| Top insertion and skew at SS (sign-off) | | 871 ps, 440 ps | 634.4 ps, 291.5 ps |
| Flat sink spread at SS, every sink of both levels | | 440.2 to 1,079.2 ps | 283.3 to 709.7 ps |
| Top's placed cells, cell area | about 19,000 or fewer, about 2,150 um2 or less | 25,848, 2,631.5 um2 | 18,021, 2,070.4 um2 |
| Top's `BUFx2`, hold buffers put in by the flow | | 16,357, 9,542 | 8,974, 1,602 |
| Cell area of the block (eight partitions and the top) | at least 400 um2 less | 40,166 um2 | 39,234 um2 (-932) |
| Flat hold at FF, every mode (own flat timing) | at least 10 ps | +5.1 ps | +12.9 ps; +13.0 ps at the slice-edge inputs |
| Flat setup at SS at the slice-edge inputs | at least 10 ps | +16.5 ps | +19.7 ps |
| Top clock-pin slew at TT | at most 50 ps | 57.8 ps | 21.3 ps |
| Top's full-load power (sign-off `power_mw`) | lower than 1.0 | 388.9 mW | 389.2 mW (missed) |
| Idle and report-only ratios, partition / top | no worse than 1.0 | 6.3% / 10.1%, 37.1% / 37.7% | 6.9% / 11.3%, 37.6% / 38.7% (missed) |
| Router markers after each detailed route and ECO | none | 0 (1 after the top's ECO in a rebuild elsewhere) | 0 at both levels |
| Sign-off verdict | partition PASS, top OPEN on the M4.W.3 `tool:` row alone | PASS, OPEN | PASS, SIGNOFF OPEN |

Three targets are missed, each after the attempts that the records give, and stand in `signoff/pending` under keys of their own. The partition's skew (`rel_slice_clock_skew`) misses by 2.0 ps: one leaf stays SLVT for slew, and larger RVT buffers read more slew there. The top's full-load power (`rel_top_full_load_power`) is 0.3 mW over 1.0's: measured against a rebuild of release 1.0's partition flow on this machine (47.82 mW, as 1.0's recorded figure), each partition draws 0.12 mW more and its clock 0.14 mW more, so eight partitions add 0.97 mW, 1.11 mW of it clock, while the top's own cells fell by 0.70 mW. The clock runs in the idle and report-only windows, so the same clock power makes those ratios worse (`rel_power_ratios`); they stay inside the specification's 15% and 45%.

The way there is recorded run by run: the first build of the shorter trees (`runs/clock_1_1.rst`), the first release run, which failed the top's clock-pin slew at TT (`runs/release_1_1_run_1.rst`), the RVT leaves (`runs/leaf_rvt.rst`) and the top balanced and held on its detailed route (`runs/top_routed_balance.rst`). The plan's table of the derate loss at the slice edge (section Clock insertion and the slice edge) gives the release run's figures.

## Release 1.0

Release 1.0 is commit `1c5a831`. Its release run was one `make signoff RECORD=1` from a fresh clone of that commit with `build/` empty, on 2026-12-26 from 01:32 to 06:36 UTC, on a machine that ran a flow trial beside it. It rebuilt both levels to GDS with their ECO stages, ran `signoff run` on both (partition SIGNOFF PASS, top SIGNOFF OPEN on the M4.W.3 `tool:` row alone), ran every own check (all passed) and built the hand-off folder with `make handoff`. `runs/release_1_0.rst` records each step with the tools' own lines and what went unchecked, and `runs/signoff_release_1_0.csv` keeps the figures that the run recorded with `signoff run --record` (`runs/signoff.csv` as it stood at commit `b5ce510`).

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
