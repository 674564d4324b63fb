Release 1.2, release run
========================

A fresh clone of commit ``6c79137``, beside the specification's lock, with ``build/`` linked to an empty folder, ran ``make signoff RECORD=1`` in one invocation on 2026-12-27 and 28 from 21:28:57 to 02:14:42 UTC (4 hours 46 minutes). The runs are named rel_slice_release_1_2 and rel_top_release_1_2 in ``runs/runs.csv``. Every step of ``make signoff`` passed: the partition's sign-off ended in SIGNOFF PASS, the top's in SIGNOFF OPEN on the M4.W.3 ``tool:`` row alone, every own check passed, ``make handoff`` built the hand-off folder and its checks passed. Neither level's routing stages left a router marker. Every database of both levels came out byte for byte as release 1.1's, so both levels keep release 1.1's verdicts and figures. This run makes release 1.2.

The machine, as the log's header gives it::

    machine: AMD EPYC, 15 CPUs, 47.2 GiB memory
    tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); OpenROAD 26Q2 ; signoff 1.6d
    checkout: 6c79137

The CPU model is what ``lscpu`` names; ``nproc`` gave 15 and ``/proc/meminfo`` 47.2 GiB. Beside the run, only short scripts of ours ran (stage digests of build folders, a few minutes in all). The machine had been up since 2026-12-26 13:20 UTC, so release 1.1's release run, made while other work shared the machine, ran on the same one, and the step times below are shorter than its.

Steps
-----

The tally of ``scripts/signoff_all.sh``, from its log::

    === slice_gds: make gds
    --- slice_gds passed in 5641 s
    === slice_signoff: make signoff-slice
    --- slice_signoff passed in 802 s
    SIGNOFF PASS rel_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    === slice_views: make views
    --- slice_views passed in 68 s
    === top_gds: make top-gds
    --- top_gds passed in 4204 s
    === top_signoff: make top-signoff
    --- top_signoff passed in 2397 s
    SIGNOFF OPEN rel_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    === own_checks_layout: make own-checks-layout
    --- own_checks_layout passed in 1681 s
    === own_checks_signoff: make own-checks-signoff
    --- own_checks_signoff passed in 1956 s
    === handoff: make handoff
    --- handoff passed in 2000 s
    === own_checks_handoff: make own-checks-handoff
    --- own_checks_handoff passed in 55 s
    === digests: python3 scripts/stage_digests.py compare runs/release_1_1_digests.txt build
    --- digests passed in 21 s

    failed steps: none
    10 passed, 0 failed

Stage digests against release 1.1
---------------------------------

The ``digests`` step compares every stage output of both levels, from synthesis to the GDS and the partition's views, with the list taken from release 1.1's release run (``runs/release_1_1_digests.txt``, written by ``scripts/stage_digests.py``; a GDS file's digest leaves out the stream dates)::

    DIFFERENT rel_slice/6_4_eco_before.spef
    DIFFERENT rel_slice/6_4_eco.spef
    DIFFERENT rel_slice/6_final.spef
    DIFFERENT rel_top/6_3_detail_route_SS.spef
    DIFFERENT rel_top/6_4_eco_routed_SS.spef
    DIFFERENT rel_top/6_final_SS.spef
    DIFFERENT rel_top/6_final_TT.spef
    DIFFERENT rel_top/6_final_FF.spef
    digests: 56 of 64 outputs the same; first to part: rel_slice/6_4_eco_before.spef

The first output to part is the partition's extraction before its ECO, ``rel_slice/6_4_eco_before.spef``, and every output that parts is a SPEF file. Its cause is the extraction's time: ``diff`` of this run's ``rel_slice/6_final.spef`` against release 1.1's (kept on the build machine) gives the ``*DATE`` line alone (``23:02:36`` against ``11:59:16 Sunday December 27, 2026``). Every database, DEF, netlist and GDS before and after these files, the final databases of both levels included, is the same, and so are the partition's views, which are written from its sign-off SPEF.

The comparison had counted that line, where it already left the stream dates out of a GDS file's digest; the copy of release 1.1's build that the step was tried on before this run had not extracted again, so it never met a new date. While the run went on, once its partition had parted there, ``scripts/stage_digests.py`` was changed in another checkout (commit ``620f9ee``, which the run did not use) to leave a SPEF file's ``*DATE`` line out (and to fail on a file without one), and release 1.1's list was written again from release 1.1's release build, after the old script had given back the committed list exactly. With it, this run's build, once the top's GDS was written, compares as::

    digests: 64 of 64 outputs the same; none parts

A SPEF file with one capacitance changed parts under the new digest, and one with only its date changed does not.

The figures that both sign-off runs recorded (``--record``) are the same as release 1.1's to the last digit: ``runs/signoff.csv`` came out of the run unchanged, so the file has no new commit.

The partition
-------------

The make log's lines for the routing stages::

    6_1_cts: 95 s, digest 6c8e11b2c359
    6_2_global_route: 143 s, digest ed21e9aefdc8
    6_3_detail_route: 2343 s, digest 37777fd35f93
    route: 0 nets unrouted, 0 router markers
    6_4_eco: 2864 s, digest fd0eb6b5e1c3
    slack leaves in RVT ff: setup 320.1 ps (tns 0.0), hold 4.5 ps (tns 0.0)
    eco: 200 of 200 hold endpoints under 15 ps mended ahead of repair
    eco: 509 nets on changed cells
    eco: 0 nets unrouted, 0 router markers
    slack eco ss: setup 23.5 ps (tns 0.0), hold 49.4 ps (tns 0.0)
    slack eco ff: setup 320.0 ps (tns 0.0), hold 12.9 ps (tns 0.0)
    6_final: 49 s, digest dd81634a9548
    6_final_gds: 3 s, digest b7b46e6d639a

Sign-off::

    PASS  slack        72 of 72 items passed, 295 s
    PASS  routing      6 of 6 items passed, 320 s
    PASS  drc          3 of 3 items passed, 644 s
    PASS  clocks       20 of 20 items passed, 794 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rel_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed inside the run (``PASS lock 3 of 3``), since the clone stood beside the specification's lock. The recorded figures are release 1.1's: setup +17.3 ps at SS, hold +12.9 ps at FF, insertion 287.7 ps and skew 94.0 ps at SS, clock-pin slew 51.0 ps at TT, 30,923 placed cells, 4,645.5 um2 of cells, full-load power 47.95 mW.

The top
-------

The make log's lines for the routing and ECO stages::

    6_3_detail_route: 1345 s, digest fed20a929b79
    route: 0 nets unrouted, 0 router markers
    slack SS: setup -3.9 ps (tns -6.1), hold 50.2 ps (tns 0.0)
    rebalance: core0: 511 registers at 623.8 ps, target 598.0 ps, 21.5 ps a buffer, 9 delay buffers, -1
    rebalance: core1: 696 registers at 585.3 ps, target 598.0 ps, 21.6 ps a buffer, 8 delay buffers, +1
    rebalance: stage0: 72 registers at 625.4 ps, target 598.0 ps, 20.9 ps a buffer, 17 delay buffers, -1
    rebalance: stage1: 72 registers at 607.5 ps, target 598.0 ps, 20.9 ps a buffer, 17 delay buffers, +0
    rebalance: reg: 123 registers at 633.8 ps, target 598.0 ps, 21.6 ps a buffer, 0 delay buffers, +0
    rebalance: shift: 123 registers at 642.5 ps, target 598.0 ps, 22.5 ps a buffer, 7 delay buffers, -2
    6_4_eco: 1353 s
    eco: 38 nets on changed cells or markers (0 from markers)
    eco: 0 nets unrouted, 0 router markers
    vt: 10 cells to SLVT, setup 0.0 ps at SS
    6_final: 3 s, digest e8073900b184
    slack SS: setup 0.0 ps (tns 0.0), hold 68.4 ps (tns 0.0)
    slack TT: setup 84.6 ps (tns 0.0), hold 40.6 ps (tns 0.0)
    slack FF: setup 118.8 ps (tns 0.0), hold 18.4 ps (tns 0.0)
    6_final_gds: 14 s, digest d4fd35a9ca29

Sign-off::

    PASS  slack        60 of 60 items passed, 222 s
    PASS  routing      6 of 6 items passed, 1248 s
    PASS  clocks       29 of 29 items passed, 1273 s
    OPEN  drc          3 of 4 items passed, 2390 s
            fail rule/M4.W.3: 392 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (854.00, 109.67) in rel_top, (854.10, 109.67) in rel_top, (854.10, 111.20) in rel_top and 389 more; stock blocks have none [open: tool: ...]
            note: the deck ran on 448 of the die's 2236 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rel_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures are release 1.1's: setup 0.0 ps at SS (bist; the lockup latches borrow), hold +14.8 ps at FF (bist), insertion 634.4 ps and skew 291.5 ps at SS, clock-pin slew 21.3 ps at TT, 18,021 placed cells, 2,070.4 um2 of cells, 86.4% utilization, full-load power 389.22 mW, static drop 1.54%.

The M4.W.3 ``tool:`` row was tried again: 392 markers on a draw of 448 windows, as in release 1.1's release run. The command installed is still 1.6d, the version that release 1.1's run used, so the row stays open with its own check standing in.

Own checks and hand-off
-----------------------

``make own-checks-layout`` ran beside the top's sign-off and passed (1,681 s): scan shift through the eight chains of both levels (692 or 693 flops a partition chain, 5,720 to 5,729 at the top), the four-state reset, the clock edges at the shift to capture change, the Vt share (13.6% SLVT at the partition, 5.5% at the top), memory BIST on the final netlists (two fault-free runs and the fault runs, each ``BIST_STATUS`` as expected) and the clock branches stopping. ``make own-checks-signoff`` ran after the top's sign-off and passed (1,956 s), with release 1.1's figures::

    PASS rel_slice idle cells / full-load cells 6.9%, the specification's limit 15%
    PASS rel_slice report-only / full load, macros included, 37.6%, the specification's limit 45%
    PASS rel_top idle cells / full-load cells 11.3%, the specification's limit 15%
    PASS rel_top report-only / full load, macros included, 38.7%, the specification's limit 45%
    clock func SS: clk_core insertion 283.3 to 709.7 ps, skew 426.4 ps, rising edges, flat
    edge func SS: inputs setup 19.7 ps (sl7_tagr_scope[111] to u_slice7/u_walker.g_entry[3].mask[54]_reg/D)
    PASS func SS: setup WNS 0.0 ps, hold WNS 49.4 ps
    edge func FF: inputs hold 13.0 ps (sl3_tagr_dirty[60] to u_slice3/u_walker.g_entry[1].mask[60]_reg/D)
    PASS func FF: setup WNS 228.5 ps, hold WNS 12.9 ps
    PASS capture FF: setup WNS 118.8 ps, hold WNS 12.9 ps
    PASS VDD: 1.25 x (1.543% top + 0.319% partition) = 2.33% of the supply, the specification's limit 3.0%
    PASS VSS: 1.25 x (1.477% top + 0.315% partition) = 2.24% of the supply, the specification's limit 3.0%
    PASS all 392 M4.W.3 markers lie on M4 supply pins of the partitions' macros
    own checks failed: none

``make handoff`` built its 89 files in 2,000 s, 947 s of it in the power reports of both levels, which this build made for the first time (the copy of release 1.1's build that the hand-off was tried on already held them). The top's views, from its log at SS, TT and FF::

    arcs: inputs checked against write_timing_model to 0.000 ps
    arcs: 41 inputs and 39 outputs given arcs to clk: rst_reg_n, s_axil_araddr[0:11], ...
    untimed: 35 pins with no timing path: s_axil_arprot[0:2], s_axil_awprot[0:2], s_axil_bresp[0], s_axil_rresp[0], s_axil_wdata[8:31], s_axil_wstrb[1:3]
    clock insertion: max rise 350.8 to 660.1 ps; max fall 377.6 to 706.6 ps                (SS)
    clock insertion: max rise 291.4 to 537.0 ps; max fall 319.2 to 576.0 ps                (TT)
    clock insertion: max rise 260.7 to 473.4 ps; max fall 287.1 to 506.9 ps                (FF)
    early: 5358 clock-to-output delay tables moved to the earliest arrivals
    PASS hand-off SDCs: 24 read in plain sta, each resolving to the project's own constraints and within 0.1 ps of them at every timed port, with the registers that sign-off chose

Its 12 Liberty views (late and early, both levels, three corners) are byte for byte those of the trial on release 1.1's build (``runs/handoff_1_2.rst``). Of the other files compared with that trial, the SPEF files differ in their date, and the four sign-off SDC copies at TT of the partition in the order of two ``set_timing_derate`` lines that ``write_sdc`` wrote; these were not examined further. The manifest names the checkout as ``commit 6c79137, clean``.

``make own-checks-handoff`` passed in 55 s: the views against the layout at every level and corner, with the trial's figures::

    PASS rel_top SS latest: worst +0.37 ps at s_axil_rdata[0] rise, tolerance 1 ps; 2718 ports, 5436 values ...
    PASS rel_top FF latest: worst -0.16 ps at s_axil_rdata[27] rise, tolerance 1 ps; 2718 ports, 5436 values ...
    PASS view check: 0 of 6 levels and corners failed, early libraries read with -min

Every setup, hold and clock value of both levels agreed to 0.00 ps.

Against release 1.1
-------------------

Release 1.2 changes no layout, and every database of this run is release 1.1's (section Stage digests against release 1.1), so every layout, timing, power and drop figure of release 1.1's release run stands for release 1.2 unchanged; ``runs/release_1_1_run_2.rst`` gives them against release 1.0. What changed is what the hand-off holds:

.. list-table::
   :header-rows: 1

   * - Hand-off
     - Release 1.1
     - Release 1.2 (this run)
   * - Top view: pins with arcs to ``clk``
     - none on the ``clk_reg`` ports, ``test_mode`` or ``scan_en``
     - every pin with a timing path; 35 without one listed with their reason
   * - Top view: clock insertion at SS, rising and falling
     - 350.8 ps at most, falling given as twice the rising
     - 660.1 ps and 706.6 ps at most, the partitions' own counted
   * - Early views for min analysis
     - none; earliest arrivals up to 27.8 ps (partition) and 87.8 ps (top) late
     - one a level and corner, within 0.33 ps of the netlist
   * - Views timed against the layout
     - setup and hold at the partition's inputs only (``make own-view-derates``)
     - every port of both levels, SS, TT and FF (``make own-view-check``)
   * - SDCs
     - one a mode and level, sourcing the sign-off command's file
     - one a mode, corner and level (24), self-contained, each read in plain ``sta``
   * - DRC windows drawn, partition / top
     - 49 of 242 / 448 of 2,236
     - 151 of 242 / 1,648 of 2,236 over nine draws (``runs/drc_draws/``)

Misses
------

The three misses of release 1.1 stand, since this release changes no layout: ``rel_slice_clock_skew`` (94.0 ps at SS against 92 ps), ``rel_top_full_load_power`` (389.2 mW against 388.9 mW) and ``rel_power_ratios`` (worse than release 1.0's, inside the specification's limits), each in ``signoff/pending``. So does the top's M4.W.3 ``tool:`` row.
