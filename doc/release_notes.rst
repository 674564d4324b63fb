Sabahel-REL release notes
=========================

Sabahel-REL is released as one hard block, ``rel_top``, with the eight ``rel_slice`` partitions inside it. A release is one commit and one release run of it. The release run is a single ``make signoff RECORD=1`` from a fresh clone of the commit with ``build/`` empty, which builds both levels to GDS with their ECO stages, runs the sign-off command on both levels and every own check, and builds the hand-off folder. Only SIGNOFF PASS counts as signed off. In each release so far the partition ends in SIGNOFF PASS and the top in SIGNOFF OPEN on the ``tool:`` row of DRC rule M4.W.3 alone, so the block is released for integration but is not signed off.

The hand-off folder is built, not committed. ``make signoff`` or ``make handoff`` writes it into ``build/handoff/`` with a manifest that names each file, its generator and its run, and the Sabahel-REL integration notes describe how to use it.

Release 1.2.1
-------------

Release 1.2.1 fixes two defects of the exact status, one at each level, and needs a new layout of both. Its release run built both levels from synthesis with release 1.2's flow.

Changes
~~~~~~~

* The partition's ``sts_exact`` reads 0 from the second cycle after a ``cfg_exact_req`` that the partition takes until the sweep that answers it sets ``exact``, or until the request is cancelled (interface specification, section Partition north ports). Before, it stayed set from the request to the sweep, so a store that software made once it read the bit set could be reported ahead of the sync answer and never written back. ``exact`` itself, the walks and the cancels are unchanged. ``sts_exact`` comes from a register of its own.
* At the top, a read of ``EXACT_STATUS`` whose address handshake comes after an ``EXACT_REQUEST`` write's response shows 0 for every partition that takes the request, until its sweep sets ``exact``. The core side of the register file hides each requested bit over the round trip to the partition and back.
* The partition bench and the top's tests are the specification's new locked copies. They check both changes, and the partition bench's end-to-end release check runs again. On release 1.2's RTL, the partition runs ``test=exact,seed=5``, ``test=saturation``, ``test=disable,seed=13`` and ``test=random,seed=19`` and the top run ``test=exact`` fail; on this release every run of both benches passes.
* The four-state reset check still needs one ``clk`` edge with ``scan_en`` high before the resets, which sets the register clock divider. This is now listed as a miss (``rel_top_reset_unknowns``), and the integration notes say how a four-state simulation sets the divider. A divider set at each edge of the synchronized core reset was tried and rejected by the testbench, because it shifts ``clk_reg`` by a core cycle.
* The interface specification gains the rules that a reader of the ports had to guess (``cmd_done`` after the group test, readies after ``rst_n``, cancelled and merged exact requests, BIST and ``exact``, register map notes), and the plan gives the top's M7 straps as built.
* The spare cell groups of the next planned release are in the flow but off. ``SPARES=1`` turns them on.

* The partition's core outline and the top's north strip are fixed at release 1.2's sizes (plan, sections Partition floorplan and Top floorplan), where they used to follow the synthesized area. The floorplan stages stop when the logic would fill more of them than the settings allow.
* The routed pictures are written with a 256-colour palette.

Release run
~~~~~~~~~~~

The first release run, from a fresh clone of ``59d2c14`` on 2026-12-28 (``runs/release_1_2_1_run.rst``), grew the partition by one column of sites and the top's die to 221,190 um2, over the specification's goal of at most 221,000, so the top ended in SIGNOFF FAIL. The second, from a fresh clone of ``c9645c2`` on 2026-12-29 with the partition's outline fixed (``runs/release_1_2_1_run_2.rst``), built the partition to SIGNOFF PASS; the top's power-grid stage then stopped because its north strip had grown by a row, and ``cd05ce3`` fixes the strip. The remaining steps ran in the same clone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Result
   * - ``rel_slice``
     - SIGNOFF PASS, 28 checks passing in every mode and corner, the lock check included
   * - ``rel_top``
     - SIGNOFF OPEN, 29 checks passing, the goals included. DRC rule M4.W.3 is open with 374 markers, all on the supply pins of the macros inside the partitions, tried again with sign-off 1.6d. ``make own-nested-macro-pins`` stands in for it.

Both outlines are release 1.2's: 22,721 um2 for the partition and 220,750 um2 for the top. The top's hold margin in the test modes is +1.1 ps, on ``rst_n`` into its synchronizer, where the first run had at least +13.5 ps. Every own check passed but the view check, which found the top's SS view up to 1.25 ps late on four ``s_axil_rdata`` outputs against its tolerance of 1 ps (listed as ``rel_top_view_outputs``). The three misses of release 1.1 stand (full-load power 389.3 mW against 388.9, the idle and report-only ratios, the four-state reset check's ``scan_en`` edge).

Release 1.2
-----------

Release 1.2 is commit ``6c79137``. It changes no layout. The RTL, the locked benches, the floorplans and every flow stage up to the final databases are those of release 1.1, and its release run built every database of both levels as 1.1's release run did, byte for byte. It changes what chip integration receives. The work was first tried on release 1.1's build (``runs/handoff_1_2.rst``).

Changes
~~~~~~~

* The top's Liberty views have arcs on every pin that has a timing path, the AXI4-Lite ports and ``rst_reg_n`` timed to ``clk_reg`` through the divider and referred to ``clk``, and ``test_mode`` and ``scan_en`` too. The 35 pins without a timing path are listed with the reason (``flow/handoff/rel_top.untimed``).
* The clock pin's insertion in the top's views counts the partitions' own, 290.4 to 660.1 ps rising at SS where 1.1's view ended at 350.8 ps.
* Each level has an early view for min analysis, whose clock-to-output tables hold the earliest arrivals. Release 1.1's views gave those up to 27.8 ps late at the partition and 87.8 ps at the top.
* ``make own-view-check`` times every port of both levels' views against the final netlist and sign-off parasitics at SS, TT and FF. It replaces ``make own-view-derates``.
* The hand-off SDCs are written one a mode and corner, with the reference registers of the port budgets written in, and read in a plain ``sta`` without the sign-off command's files. ``make handoff`` checks each against the project's own constraints.
* The log of ``make signoff`` begins with the machine and the tools, and ends with every stage's digest against release 1.1's release run (``runs/release_1_1_digests.txt``).
* The README is short. These notes, the integration notes and the plan took its history and its known weaknesses.
* The stage digests of ``make signoff`` leave a SPEF file's ``*DATE`` line out, as they leave a GDS file's stream dates out.
* Sign-off's DRC ran on eight more draws of windows at each level. No marker of any rule but the top's M4.W.3 ``tool:`` row was found (``runs/drc_draws/``).

Release run
~~~~~~~~~~~

The release run was made from 2026-12-27 21:29 to 2026-12-28 02:15 UTC (4 hours 46 minutes) as runs rel_slice_release_1_2 and rel_top_release_1_2, on a machine with an AMD EPYC CPU, 15 CPUs (``nproc``) and 47.2 GiB of memory, as the log's header gives them. ``runs/release_1_2_run.rst`` records it. Every step of ``make signoff`` passed (10 of 10).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Result
   * - ``rel_slice``
     - SIGNOFF PASS, 28 checks passing in every mode and corner, the lock check included
   * - ``rel_top``
     - SIGNOFF OPEN, 28 checks passing. DRC rule M4.W.3 is open with 392 markers, all on the supply pins of the macros inside the partitions, tried again with sign-off 1.6d. ``make own-nested-macro-pins`` stands in for it.

Every database, DEF, netlist, GDS (its stream dates aside) and view of both levels came out byte for byte as in release 1.1's release run. The run's own comparison named the partition's ``6_4_eco_before.spef`` as the first output to part, and every output that parted was a SPEF file whose only difference is its ``*DATE`` line. The comparison now leaves that line out, and gives 64 of 64 outputs the same. Both recording sign-off runs wrote release 1.1's figures again, so every figure of release 1.1 stands for release 1.2, and so do its three misses and the M4.W.3 ``tool:`` row. Every own check passed, the hand-off views' check among them, and all 24 hand-off SDCs gave the project's own constraints' slacks in a plain ``sta``.

Release 1.1
-----------

Release 1.1 is commit ``b5ce510``. It shortens both clock trees, moves the cost of the slice edge's derates into the partition's port budgets, and removes the 40 ps lead of the top's registers along with most of the hold buffers that paid for it (plan, sections Partition floorplan, Top floorplan and Clock insertion and the slice edge). The RTL, the benches and their run lists are those of release 1.0, and nothing in ``rtl/``, ``tb/`` or ``tests/cases/`` changed.

Changes
~~~~~~~

Every change is in the flow:

* Every clock cell of both levels is built SLVT, and the partition's ECO swaps its register leaves back to RVT, where most of the clock power is (``flow/clock_leaves.tcl``). A leaf stays SLVT where its clock pins would pass 65 ps at SS in RVT, and where it drives a memory.
* The tree stages no longer mirror cells, because the mirroring did not repeat from one run to the next.
* The partition's slice-edge inputs keep 525 ps outside for setup, and for hold they count from 15 ps before its mean register. Its ECO gives every hold endpoint under 15 ps on the extraction a delay cell of its own before the repair.
* The partition's views carry its mean register clock arrival, and the top balances its register groups to it. The top's ECO stage balances the groups again by whole delay buffers on the detailed route's extraction, repairs hold there in one session a corner and mode, repairs setup and slew, routes every signal net again and swaps the cells of paths under 5 ps at SS to SLVT.
* Every routing stage and both ECO stages stop on a router marker or an open net (``flow/route_check.tcl``). The own power check reads only the design's scope of each waveform and fails on a waveform that it cannot read (``runs/rebuild_1_0.rst``).

Release run
~~~~~~~~~~~

The release run was made on 2026-12-27 from 10:01 to 14:58 UTC (4 hours 57 minutes, on a shared machine) as runs rel_slice_release_1_1_2 and rel_top_release_1_1_2. ``runs/release_1_1_run_2.rst`` records it, and ``runs/signoff.csv`` holds the figures that both sign-off runs recorded. Every step of ``make signoff`` passed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Result
   * - ``rel_slice``
     - SIGNOFF PASS, 28 checks passing in every mode and corner, the lock check included
   * - ``rel_top``
     - SIGNOFF OPEN, 28 checks passing, on the eight partitions of the same run. DRC rule M4.W.3 is open with 392 markers, all on the supply pins of the macros inside the partitions, tried again with sign-off 1.6d. ``make own-nested-macro-pins`` stands in for it.

Every own check passed, and flat timing across both levels passes in every mode at SS and FF. No routing stage of either level left a router marker. Every stage built the same database byte for byte as the trials rel_slice_leaf_4, rel_top_leaf_4 and rel_top_leaf_4_vt, the ECO stages and the partition's final DEF included. The routed top is drawn in ``runs/rel_top_release_1_1_routed.png`` and, for partitions 3 and 4 with the strip above them, in ``runs/rel_top_release_1_1_routed_middle.png``. The partition is drawn in ``runs/rel_slice_release_1_1_routed.png``.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

Release 1.0's figures come from its release run, and release 1.1's from rel_slice_release_1_1_2 and rel_top_release_1_1_2.

.. list-table::
   :header-rows: 1
   :widths: 31 23 22 24

   * - Figure
     - Target of release 1.1
     - Release 1.0
     - Release 1.1
   * - Partition insertion and skew at SS (sign-off)
     - about 300 ps or less, skew at most 92 ps
     - 411 ps, 92 ps
     - 287.7 ps, 94.0 ps (skew missed)
   * - Partition hold at FF, setup at SS (sign-off)
     - hold at least 10 ps
     - +6.5 ps, +26.7 ps
     - +12.9 ps, +17.3 ps
   * - Partitions' clock pins at SS (top, extracted)
     - about 420 ps or less
     - 526 ps
     - 326.4 ps
   * - Top's registers against the partitions' mean register
     - no lead
     - 40 ps lead
     - no lead
   * - Top insertion and skew at SS (sign-off)
     - 
     - 871 ps, 440 ps
     - 634.4 ps, 291.5 ps
   * - Flat sink spread at SS, every sink of both levels
     - 
     - 440.2 to 1,079.2 ps
     - 283.3 to 709.7 ps
   * - Top's placed cells, cell area
     - about 19,000 or fewer, about 2,150 um2 or less
     - 25,848, 2,631.5 um2
     - 18,021, 2,070.4 um2
   * - Top's ``BUFx2``, hold buffers put in by the flow
     - 
     - 16,357, 9,542
     - 8,974, 1,602
   * - Cell area of the block (eight partitions and the top)
     - at least 400 um2 less
     - 40,166 um2
     - 39,234 um2 (-932)
   * - Flat hold at FF, every mode (own flat timing)
     - at least 10 ps
     - +5.1 ps
     - +12.9 ps, and +13.0 ps at the slice-edge inputs
   * - Flat setup at SS at the slice-edge inputs
     - at least 10 ps
     - +16.5 ps
     - +19.7 ps
   * - Top clock-pin slew at TT
     - at most 50 ps
     - 57.8 ps
     - 21.3 ps
   * - Top's full-load power (sign-off ``power_mw``)
     - lower than 1.0
     - 388.9 mW
     - 389.2 mW (missed)
   * - Idle and report-only ratios, partition / top
     - no worse than 1.0
     - 6.3% / 10.1%, 37.1% / 37.7%
     - 6.9% / 11.3%, 37.6% / 38.7% (missed)
   * - Router markers after each detailed route and ECO
     - none
     - 0 (1 after the top's ECO in a rebuild elsewhere)
     - 0 at both levels
   * - Sign-off verdict
     - partition PASS, top OPEN on the M4.W.3 ``tool:`` row alone
     - PASS, OPEN
     - PASS, OPEN

Missed targets
~~~~~~~~~~~~~~

Three targets are missed after the attempts that the run records give, and each stands in ``signoff/pending`` under a key of its own.

The partition's skew (``rel_slice_clock_skew``) is 94.0 ps at SS, 2.0 ps over release 1.0's 92 ps. One leaf stays SLVT for slew and clocks its registers about 16 ps ahead of the RVT leaves. Larger RVT buffers read more slew there, not less, so the slew lies in that leaf's wire.

The top's full-load power (``rel_top_full_load_power``) is 389.2 mW, 0.3 mW over the 388.9 mW of release 1.0, although release 1.1 was to bring it down. We measured it against a rebuild of release 1.0's partition flow on our build machine, whose 47.82 mW equals 1.0's recorded figure. Each partition now draws 0.12 mW more and its clock 0.14 mW more, which is the whole rise and comes from the SLVT upper levels of its tree. Eight partitions add 0.97 mW, 1.11 mW of it clock, while the top's own cells fell by 0.70 mW.

The idle and report-only power ratios (``rel_power_ratios``) are worse than 1.0's for the same clock power, because the clock runs in the idle and report-only windows. They stay inside the specification's 15% and 45%.

Run records
~~~~~~~~~~~

The way to the release is recorded run by run: the first build of the shorter trees (``runs/clock_1_1.rst``), the first release run, which failed the top's clock-pin slew at TT (``runs/release_1_1_run_1.rst``), the RVT leaves (``runs/leaf_rvt.rst``) and the top balanced and held on its detailed route (``runs/top_routed_balance.rst``). The plan's table of the derate loss at the slice edge (section Clock insertion and the slice edge) gives the release run's figures.

Release 1.0
-----------

Release 1.0 is commit ``1c5a831``.

Release run
~~~~~~~~~~~

The release run was made on 2026-12-26 from 01:32 to 06:36 UTC (5 hours 4 minutes), on a machine that ran a flow trial beside it, as runs rel_slice_release_1_0 and rel_top_release_1_0. It rebuilt both levels to GDS with their ECO stages, ran ``signoff run`` on both, ran every own check (all passed) and built the hand-off folder with ``make handoff``. ``runs/release_1_0.rst`` records each step with the tools' own lines and what went unchecked. ``runs/signoff_release_1_0.csv`` keeps the figures that the run recorded with ``signoff run --record``, which is ``runs/signoff.csv`` as it stood at commit ``b5ce510``. Excerpts of the run's power and drop reports and its two drop maps are in ``runs/power_ir/``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Result
   * - ``rel_slice``
     - SIGNOFF PASS
   * - ``rel_top``
     - SIGNOFF OPEN on the M4.W.3 ``tool:`` row alone, with 366 markers

Hold buffers at the slice edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the slice-edge inputs of the top are paid for with hold buffers. The top's registers lead the partitions by 40 ps, which gives the inputs their setup at SS (+16.5 ps in the release run), and hold repair then adds delay cells on the inputs at FF. The released top holds 16,357 ``BUFx2`` against 8,752 before the lead (rel_top_route_7). A shorter trunk would have cost less, but our wide-wire trunk could not be balanced on the placement estimate (``runs/rel_top_derates.rst``). Flat hold is left with 5.1 ps, under the 10 ps that we would like. A trial that moves the cost into the partition's input budget is recorded in ``runs/rel_slice_input_budget.rst``, and it is not part of release 1.0. Release 1.1 removes the lead.

Repeatability and rebuilds
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's flow does not repeat exactly. The same flow on the same partition read -41.4, -41.3 and -28.1 ps of setup after the top's detailed routing in three runs (rel_top_route_9, rel_top_route_10 and the release run), and the top's clock-pin slew at TT came to 38.7 and 57.8 ps against the limit of 60 ps. On our build machine two builds of that flow first part at the partition's clock tree stage. Its ``optimize_mirroring`` gave two stacked delay cells other orientations in one run of a database and not in another, with every reported figure the same, and from there the global and detailed routes differ (``runs/rebuild_1_0.rst``).

Release 1.0 also does not reach its verdict on every rebuild. A clean ``make signoff`` of commit ``ed31e1a`` (the flow of ``1c5a831``) from a fresh clone on another machine took 6 h 2 min and ended ``4 passed, 3 failed`` (``top_signoff own_checks handoff``):

* The partition passed sign-off (29 checks) with another layout than release 1.0's, from the same synthesized netlist. Setup came to +12.9 ps at SS against +26.7, hold to +6.5 ps, and placed cells to 31,244 against 31,256.
* The top failed sign-off on one router marker besides the M4.W.3 ``tool:`` row, although its first detailed route had ended with none. The ECO stage's re-route had left it (``rules/Metal_Spacing/M3``, VSS against a signal net at 958.977, 117.156 um).
* The own power check could not read the top's idle waveform, which holds a real-valued variable of the bench (``Error: power.tcl, 51 stoll`` in ``read_vcd``), so ``make handoff`` stopped too.
* Flat hold at FF came to 3.0 ps (``sl2_rpt_valid`` into ``u_slice2/sts_idle_reg``).
* In that rebuild's hand-off one top flop is on no scan chain. It is the clock divider ``u_clock_reset.reg_clock_divider_reg``, which the plan keeps off the chains on purpose (section Clocks and modes).

A rebuild of release 1.0's flow on our build machine, in release 1.1's release session, gave the other machine's partition (31,244 placed cells), not release 1.0's (31,256). Release 1.1 leaves mirroring out of the tree stages, stops every routing stage and both ECO stages on a router marker or an open net, and reads only the design's scope of each waveform in the power check.
