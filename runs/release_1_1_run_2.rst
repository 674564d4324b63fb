Release 1.1, second release run
===============================

A fresh clone of commit ``b5ce510``, beside the specification's lock, with ``build/`` linked to an empty folder, ran ``make signoff RECORD=1`` in one invocation on 2026-12-27 from 10:01:35 to 14:58:25 UTC (4 hours 57 minutes). The runs are named rel_slice_release_1_1_2 and rel_top_release_1_1_2 in ``runs/runs.csv``. Every step of ``make signoff`` passed: the partition's sign-off ended in SIGNOFF PASS, the top's in SIGNOFF OPEN on the M4.W.3 ``tool:`` row alone, every own check passed and ``make handoff`` built the hand-off folder. Neither level's routing stages left a router marker. This run makes release 1.1, with three of its targets missed and listed (sections Against release 1.0, Power and The partition's skew). Its figures are recorded in ``runs/signoff.csv``.

On the rest of the machine, at lower priority (``nice``), ran: the own checks on the trial rel_top_leaf_4_vt (``runs/top_routed_balance.rst``), a four-thread trial of the partition's ECO that was stopped after its first minutes (section The partition's skew), and a rebuild of release 1.0's flow (commit ``1c5a831``) for its clock power (section Power). The step times below are those of a shared machine.

Steps
-----

The tally of ``scripts/signoff_all.sh``, from its log::

    === slice_gds: make gds
    --- slice_gds passed in 7090 s
    === slice_signoff: make signoff-slice
    --- slice_signoff passed in 908 s
    SIGNOFF PASS rel_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    === slice_views: make views
    --- slice_views passed in 118 s
    === top_gds: make top-gds
    --- top_gds passed in 4574 s
    === top_signoff: make top-signoff
    --- top_signoff passed in 2308 s
    SIGNOFF OPEN rel_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    === own_checks_layout: make own-checks-layout
    --- own_checks_layout passed in 1652 s
    === own_checks_signoff: make own-checks-signoff
    --- own_checks_signoff passed in 2052 s
    === handoff: make handoff
    --- handoff passed in 760 s
    failed steps: none
    8 passed, 0 failed

The partition
-------------

Every stage built the same database, byte for byte, as the trial rel_slice_leaf_4 (commit ``557bef0``, whose partition flow the head of main carries unchanged), up to the final database, DEF and netlist; the GDS files, streamed from that DEF, differ, which was not examined further. The make log's digests and the routing checks::

    6_1_cts: 106 s, digest 6c8e11b2c359
    6_2_global_route: 156 s, digest ed21e9aefdc8
    6_3_detail_route: 2902 s, digest 37777fd35f93
    route: 0 nets unrouted, 0 router markers
    6_4_eco: 3653 s, digest fd0eb6b5e1c3
    slack leaves in RVT ff: setup 320.1 ps (tns 0.0), hold 4.5 ps (tns 0.0)
    eco: 200 of 200 hold endpoints under 15 ps mended ahead of repair
    eco: 0 nets unrouted, 0 router markers
    slack eco ss: setup 23.5 ps (tns 0.0), hold 49.4 ps (tns 0.0)
    slack eco ff: setup 320.0 ps (tns 0.0), hold 12.9 ps (tns 0.0)
    6_final: 66 s, digest dd81634a9548

Sign-off::

    PASS  drc          3 of 3 items passed, 742 s
    PASS  slack        72 of 72 items passed, 279 s
    PASS  clocks       20 of 20 items passed, 895 s
    PASS  routing      6 of 6 items passed, 555 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rel_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +17.3 ps at SS (bist), hold +12.9 ps at FF (bist), insertion 287.7 ps and skew 94.0 ps at SS, clock-pin slew 51.0 ps at TT, 30,923 placed cells, 4,645.5 um2 of cells, 54.1% utilization, 213,367 um of signal wire, full-load power 47.95 mW (clock 3.13 mW), static drop 0.319%. The lock check passed inside the run, since the clone stood beside the specification's lock.

The top
-------

The top's stages, too, built the same databases byte for byte as the trials rel_top_leaf_4 (through the ECO's route) and rel_top_leaf_4_vt (the Vt swap and the final database). Both routing stages ended with no marker::

    6_3_detail_route: 1405 s, digest fed20a929b79
    route: 0 nets unrouted, 0 router markers
    slack SS: setup -3.9 ps (tns -6.1), hold 50.2 ps (tns 0.0)
    rebalance: core0: 511 registers at 623.8 ps, target 598.0 ps, 21.5 ps a buffer, 9 delay buffers, -1
    rebalance: core1: 696 registers at 585.3 ps, target 598.0 ps, 21.6 ps a buffer, 8 delay buffers, +1
    rebalance: stage0: 72 registers at 625.4 ps, target 598.0 ps, 20.9 ps a buffer, 17 delay buffers, -1
    rebalance: stage1: 72 registers at 607.5 ps, target 598.0 ps, 20.9 ps a buffer, 17 delay buffers, +0
    rebalance: reg: 123 registers at 633.8 ps, target 598.0 ps, 21.6 ps a buffer, 0 delay buffers, +0
    rebalance: shift: 123 registers at 642.5 ps, target 598.0 ps, 22.5 ps a buffer, 7 delay buffers, -2
    slack before FF rel_top_flow: setup 112.8 ps (tns 0.0), hold -0.1 ps (tns -0.1)
    hold: 377 cells added on the extracted parasitics
    hold: 2 cells added on the extracted parasitics
    eco: 38 nets on changed cells or markers (0 from markers)
    eco: 0 nets unrouted, 0 router markers
    vt: setup -2.9 ps at SS before
    vt: 10 cells to SLVT, setup 0.0 ps at SS
    6_final: 5 s, digest e8073900b184
    skew: SS partition clock pins 326.4 ps, view latency 271.5 ps, core0 603.2, core1 606.7, stage0 604.6, stage1 607.2, reg 634.4, shift 601.0
    skew: FF partition clock pins 236.3 ps, view latency 179.2 ps, core0 422.3, core1 416.2, stage0 405.0, stage1 404.1, reg 411.0, shift 415.9
    slack FF: setup 118.8 ps (tns 0.0), hold 18.4 ps (tns 0.0)

Sign-off::

    PASS  slack        60 of 60 items passed, 289 s
    PASS  clocks       29 of 29 items passed, 1196 s
    PASS  routing      6 of 6 items passed, 1267 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  drc          3 of 4 items passed, 2300 s
            fail rule/M4.W.3: 392 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (854.00, 109.67) in rel_top, (854.10, 109.67) in rel_top, (854.10, 111.20) in rel_top and 389 more; stock blocks have none [open: tool: t...
            note: the deck ran on 448 of the die's 2236 windows; --seed draws others
    SIGNOFF OPEN rel_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The one open item is the M4.W.3 ``tool:`` row, tried again with sign-off 1.6d: 392 markers, as in rel_top_leaf_4_vt. Its figures: setup 0.0 ps at SS (bist; the lockup latches borrow), hold +14.8 ps at FF (bist), insertion 634.4 ps and skew 291.5 ps at SS, clock-pin slew 21.3 ps at TT, 18,021 placed cells, 2,070.4 um2 of cells, 86.4% utilization, 240,325 um of signal wire, full-load power 389.22 mW (the top's own cells 5.65 mW, their clock 1.77 mW), static drop 1.54%, 6,700 logic cells (6,941 synthesized), coverage 99.4% of lines and 98.6% of branches, mutants 26 of 30 and 19 of 20, 991 writebacks and 999 reports per 1,000 cycles.

The routed top is drawn in ``rel_top_release_1_1_routed.png`` (the whole die) and ``rel_top_release_1_1_routed_middle.png`` (partitions 3 and 4 with the strip above them), the partition in ``rel_slice_release_1_1_routed.png``, scaled to 1,000 pixels wide. Each was drawn by the flow's picture scripts (``flow/top/image.tcl``, ``flow/image.tcl``) from the run's final databases after the top's GDS.

Against release 1.0
-------------------

Sign-off's figures unless named; release 1.0's are those of its release run (``runs/release_1_0.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target of release 1.1
     - Release 1.0
     - Release 1.1 (this run)
   * - Partition insertion and skew at SS
     - about 300 ps or less, skew at most 92 ps
     - 411 ps, 92 ps
     - 287.7 ps, 94.0 ps (skew missed by 2.0 ps)
   * - Partition setup at SS, hold at FF
     - hold at least 10 ps
     - +26.7 ps, +6.5 ps
     - +17.3 ps, +12.9 ps
   * - Partition clock-pin slew at TT
     - at most 60 ps
     - 37.2 ps
     - 51.0 ps
   * - Partition placed cells, cell area
     -
     - 31,256, 4,691.8 um2
     - 30,923, 4,645.5 um2
   * - Partition ``BUFx2`` cells, hold cells (cells whose instance name holds ``hold``: repair's, the macro inputs' and the ECO's mended ones)
     -
     - not counted in 1.0's run; 1,346 and 3,847 in the rebuild of its flow
     - 1,347, 3,547
   * - Partitions' clock pins at SS and FF (top's final report, extracted)
     - about 420 ps or less at SS
     - 526 ps at SS
     - 326.4 ps, 236.3 ps
   * - Top's registers against the partitions' mean register
     - no lead
     - 40 ps lead
     - no lead: groups at 601.0 to 607.2 ps at SS (``reg`` 634.4), target 598.0 ps
   * - Top insertion and skew at SS
     -
     - 871 ps, 440 ps
     - 634.4 ps, 291.5 ps
   * - Flat sink spread at SS, every sink of both levels (own flat timing)
     -
     - 440.2 to 1,079.2 ps
     - 283.3 to 709.7 ps
   * - Top setup at SS, hold at FF
     - at least 0
     - 0.0 ps (latches borrow), +7.7 ps
     - 0.0 ps (latches borrow), +14.8 ps
   * - Top clock-pin slew at TT
     - at most 50 ps
     - 57.8 ps
     - 21.3 ps
   * - Top placed cells, cell area
     - about 19,000 or fewer, about 2,150 um2 or less
     - 25,848, 2,631.5 um2
     - 18,021, 2,070.4 um2
   * - Top ``BUFx2`` cells, hold buffers put in by the flow (its own counts, RSZ-0032, summed over the stages)
     -
     - 16,357, 9,542
     - 8,974, 1,602 (379 of them in the ECO's sessions on the detailed route)
   * - Block cell area, eight partitions and the top
     - at least 400 um2 less than 1.0
     - 40,166 um2
     - 39,234 um2 (-932)
   * - Flat hold at FF, every mode (own flat timing)
     - at least 10 ps
     - +5.1 ps
     - +12.9 ps; +13.0 ps at the slice-edge inputs
   * - Flat setup at SS at the slice-edge ports (own flat timing)
     - at least 10 ps
     - +16.5 ps at the inputs
     - +19.7 ps at the inputs, +377.3 ps at the outputs; 0.0 ps overall at the lockup latches, which borrow
   * - Top's full-load power, clock power of the top's own cells
     - lower than 1.0
     - 388.9 mW, not recorded
     - 389.2 mW (missed, +0.3 mW), 1.77 mW
   * - Partition full-load power, clock power
     -
     - 47.8 mW, not recorded (2.99 mW in a rebuild of its flow)
     - 47.9 mW, 3.13 mW
   * - Idle and report-only power ratios, partition / top (own power check)
     - no worse than 1.0
     - 6.3% / 10.1%, 37.1% / 37.7%
     - 6.9% / 11.3%, 37.6% / 38.7% (missed)
   * - Drop at full load, top (VDD, VSS); total at 1.25 times full load (own)
     - 1.8%; 3%
     - 1.54%, 1.47%; 2.28%, 2.22%
     - 1.54%, 1.48%; 2.33%, 2.24%
   * - SLVT share of cells, partition / top (own)
     - at most 28%
     - 12.8% / 3.2%
     - 13.6% / 5.5%
   * - Router markers after detailed route and after the ECO, partition / top
     - none
     - 0 and 0 / 0 and 0 (1 after the top's ECO in the rebuild on another machine)
     - 0 and 0 / 0 and 0

Power
-----

The top's full-load power is 389.2 mW against 388.9 mW in release 1.0: release 1.1 does not bring it down. To split the change, release 1.0's flow (commit ``1c5a831``) was built again on this machine to the partition's GDS, and sign-off's ``power`` check run on it alone. That rebuild is not release 1.0's layout (31,244 placed cells against 31,256; it equals the rebuild on another machine in the Sabahel-REL release notes, section Repeatability and rebuilds), but its power, 47.82 mW, equals 1.0's recorded 47.82 mW to the hundredth::

    release 1.0's flow, rebuilt:  power_mw 47.825, clock_power_mw 2.986, sequential 3.118, combinational 1.174, leakage 1.731
    release 1.1 (this run):       power_mw 47.946, clock_power_mw 3.125, sequential 3.114, combinational 1.159, leakage 1.741

A partition draws 0.12 mW more, and its clock 0.14 mW more: the whole rise is clock power, from the SLVT upper levels of the tree that the 300 ps insertion budget needs. Eight partitions add 0.97 mW, 1.11 mW of it clock. The top's own cells fell by 0.70 mW (6.35 to 5.65 mW), with its hold buffers, so the block comes to +0.28 mW. The top's own clock power in release 1.0 was not recorded; a rebuild of release 1.0's top on that partition was started at low priority and had reached its ECO stage, without a result, when this record was written.

The idle and report-only ratios are worse than 1.0's for the same reason: the clock runs in both windows. They stay inside the specification's limits (15% and 45%).

The partition's skew
--------------------

The partition's skew at SS is 94.0 ps, 2.0 ps over release 1.0's 92 ps. One leaf, ``clkbuf_2_3_0_clk_walk_regs`` (BUFx12f), stays SLVT in the ECO, since in RVT its clock pins would see 78.2 ps at SS against the ECO's 65 ps bound, and it clocks its registers about 16 ps ahead of the RVT leaves. A larger RVT buffer was tried in the ECO on rel_slice_leaf_4's extraction (a four-thread trial, stopped once it had printed)::

    clock leaves: clkbuf_2_3_0_clk_walk_regs kept in SLVT, 78.2 ps at its clock pins in RVT
    clock leaves: clkbuf_2_3_0_clk_walk_regs as BUFx16f_ASAP7_75t_R, 89.8 ps at its clock pins
    clock leaves: clkbuf_2_3_0_clk_walk_regs as BUFx24_ASAP7_75t_R, 83.0 ps at its clock pins

Larger buffers read more slew, not less, so the slew is in that leaf's wire; splitting its net in the tree stage was not tried. The miss stays in ``signoff/pending`` (``rel_slice_clock_skew``).

Own checks
----------

``make own-checks-layout`` ran beside the top's sign-off and passed: scan shift through the eight chains of both levels (692 or 693 flops a partition chain, 5,720 to 5,729 at the top, every bit out as shifted in), the four-state reset, the clock edges at the shift to capture change, the Vt share and utilization (13.6% SLVT at the partition, 5.5% at the top), the views' derates, memory BIST on the final netlists (two fault-free runs and 16 fault runs, each ``BIST_STATUS`` as expected) and the clock branches stopping. ``make own-checks-signoff`` ran after the top's sign-off::

    PASS rel_slice idle cells / full-load cells 6.9%, the specification's limit 15%
    PASS rel_slice report-only / full load, macros included, 37.6%, the specification's limit 45%
    PASS rel_slice memory BIST / full load, macros included, 95.4%, at most 100%
    PASS rel_top idle cells / full-load cells 11.3%, the specification's limit 15%
    PASS rel_top report-only / full load, macros included, 38.7%, the specification's limit 45%
    PASS rel_top memory BIST / full load, macros included, 93.9%, at most 100%
    clock func SS: clk_core insertion 283.3 to 709.7 ps, skew 426.4 ps, rising edges, flat
    edge func SS: inputs setup 19.7 ps (sl7_tagr_scope[111] to u_slice7/u_walker.g_entry[3].mask[54]_reg/D)
    edge func SS: outputs setup 377.3 ps (u_slice3/eng_active_reg/QN to sl3_eng_active)
    PASS func SS: setup WNS 0.0 ps, hold WNS 49.4 ps
    PASS capture SS: setup WNS 0.0 ps, hold WNS 49.4 ps
    clock func FF: clk_core insertion 202.7 to 504.4 ps, skew 301.6 ps, rising edges, flat
    edge func FF: inputs hold 13.0 ps (sl3_tagr_dirty[60] to u_slice3/u_walker.g_entry[1].mask[60]_reg/D)
    edge func FF: outputs hold 38.0 ps (u_slice7/wb_data[207]_reg/QN to sl7_wb_data[207])
    PASS func FF: setup WNS 228.5 ps, hold WNS 12.9 ps
    PASS shift FF: setup WNS 4603.5 ps, hold WNS 12.9 ps
    PASS capture FF: setup WNS 118.8 ps, hold WNS 12.9 ps
    PASS VDD: 1.25 x (1.543% top + 0.319% partition) = 2.33% of the supply, the specification's limit 3.0%
    PASS VSS: 1.25 x (1.477% top + 0.315% partition) = 2.24% of the supply, the specification's limit 3.0%
    PASS all 392 M4.W.3 markers lie on M4 supply pins of the partitions' macros
    own checks failed: none

Flat hold at FF is +12.9 ps in every mode, inside ``u_slice2`` (``u_walker.g_entry[7].mask[46]_reg`` into ``u_walker.g_entry[1].mask[44]_reg``), the same figure as the partition's own sign-off reads (whether it is the same path was not checked). The slice-edge inputs hold by +13.0 ps at FF and keep +19.7 ps of setup at SS; the outputs keep +377.3 ps. Setup WNS 0.0 ps at SS lies at the top's lockup latches, which borrow. The power ratios are worse than release 1.0's (6.3%, 37.1%, 10.1%, 37.7%), a listed miss (section Power).

Hand-off
--------

``make handoff`` built its 67 files in 760 s; its power reports passed the ratios and the drop as above. Its manifest names the commit as ``b5ce510, dirty (uncommitted changes)``, since the recording sign-off runs had written their figures into the clone's ``runs/signoff.csv``; that file, committed after the run, is the only change. The hand-off folder is built, not committed.
