Release 1.1, first release run: failed at the top's clock-pin slew
==================================================================

A fresh clone of commit ``15c0bb3``, with ``build/`` linked to an empty folder, ran ``make signoff RECORD=1`` in one invocation on 2026-12-26 from 18:55 to 23:35 (UTC), 4 hours 40 minutes. The runs are named rel_slice_release_1_1 and rel_top_release_1_1 in ``runs/runs.csv``. The partition passed sign-off; the top failed ``clocks`` on three clock pins over the slew limit at TT, so release 1.1 was not made. Two trials of the next flow ran beside it on part of the machine (``runs/leaf_rvt.rst``), so the step times below are those of a loaded machine. Its figures are not recorded in ``runs/signoff.csv``: that file keeps release 1.0's figures until a release run passes.

Steps
-----

The tally of ``scripts/signoff_all.sh`` so far, from its log (the top's sign-off and the own checks that read only layouts and netlists ran side by side)::

    === slice_gds: make gds
    --- slice_gds passed in 6723 s
    === slice_signoff: make signoff-slice
    --- slice_signoff passed in 776 s
    SIGNOFF PASS rel_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    === slice_views: make views
    --- slice_views passed in 84 s
    === top_gds: make top-gds
    --- top_gds passed in 4164 s
    SIGNOFF FAIL rel_top (not signed off): 27 passed; failed: clocks; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    === own_checks_layout: make own-checks-layout
    --- own_checks_layout passed in 3077 s
    === own_checks_signoff: make own-checks-signoff
    --- own_checks_signoff FAILED: not run, since top_signoff failed
    === handoff: make handoff
    --- handoff passed in 1100 s

    failed steps: top_signoff own_checks_signoff
    6 passed, 2 failed

The partition
-------------

The partition's flow built every stage's database byte for byte as in rel_slice_clock_1 (commit ``04a0a55``), though ``flow/route_check.tcl``, an input of the routing stages, had changed since::

    6_1_cts: 129 s, digest 6c8e11b2c359
    6_2_global_route: 166 s, digest ed21e9aefdc8
    6_3_detail_route: 3063 s, digest 37777fd35f93
    route: 0 nets unrouted, 0 router markers
    6_4_eco: 3100 s, digest 0ccc1164e092
    eco: 0 nets unrouted, 0 router markers
    6_final: 58 s, digest 404fb768a091

Its final DEF equals rel_slice_clock_1's, so its figures are those of that run: insertion 276.2 ps and skew 77.5 ps at SS, setup +13.7 ps, hold +9.7 ps at FF, 30,680 placed cells, 4,629.5 um2 of cells, full-load power 48.6 mW, clock-pin slew 52.3 ps at TT. The lock check passed inside the run this time (``PASS lock 3 of 3``), since the clone stood beside the specification's lock.

The top
-------

Both routing stages ended with no marker::

    6_3_detail_route: 1455 s, digest d28b949fe3fc
    route: 0 nets unrouted, 0 router markers
    eco: 30 nets on changed cells or markers (0 from markers)
    eco: 0 nets unrouted, 0 router markers

The final database's own report at SS::

    skew: SS partition clock pins 340.6 ps, view latency 257.2 ps, core0 601.2, core1 606.2, stage0 601.4, stage1 612.3, reg 637.1, shift 607.9

Sign-off failed on the slew at three register clock pins at TT, besides the M4.W.3 ``tool:`` row (374 markers, as in rel_top_clock_1)::

    FAIL  clocks       25 of 29 items passed, 2004 s
            fail slew/func/TT: 62.271 ps (at most 60), exact_request[0]_reg/CLK; 3 of 1539 pins over
    OPEN  drc          3 of 4 items passed, 3933 s
            fail rule/M4.W.3: 374 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF FAIL rel_top (not signed off): 27 passed; failed: clocks; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The cause is one leaf of the ``clk_reg`` tree. We read the net on the final database with sign-off's TT parasitics: ``clknet_4_8__leaf_clk_reg`` runs from ``clkbuf_4_8__f_clk_reg`` at x = 843 um to its five registers at x = 772 to 795 um, 12.2 fF of wire, and the buffer's own output edge of 1.5 ps reaches ``exact_request[0]_reg/CLK`` at 62.3 ps (81 ps at SS). The tree builder placed that leaf on its own grid, 70.7 um from its farthest register, in the tree stage of this run, and 69.8 um in rel_top_clock_1, where the routed wire gave 42.5 ps; it gave 57.8 ps in release 1.0 and 74.4 ps in trial 1 of ``runs/leaf_rvt.rst``. Every other leaf of the top lies within 28 um of its registers. The top's ECO repairs slew on signal nets only. Commit ``a7beb06`` moves any leaf that lies more than 30 um from its farthest register to the middle of its registers in the top's tree stage, ahead of balancing and legalization; in a trial on this run's placed top the stage moved this one leaf and no other (``cts: clkbuf_4_8__f_clk_reg moved to its 5 registers, 70.9 um from the farthest before``). That trial is recorded in section Trial of the leaf move.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0
     - rel_top_clock_1
     - This run
   * - Partitions' clock pins at SS (flow's report, extracted)
     - 526 ps
     - 328.8 ps
     - 340.6 ps
   * - Top insertion and skew at SS
     - 871 ps, 440 ps
     - 635 ps, 287 ps
     - 637 ps, 283 ps
   * - Setup, worst mode and corner
     - 0.0 ps (lockup latches borrow)
     - +9.6 ps
     - +9.1 ps (capture, SS)
   * - Hold, worst mode and corner
     - +7.7 ps
     - +13.0 ps
     - +5.6 ps (FF, ``s_axil_rdata[13]_reg`` into ``core_read_data[13]_reg/SI``)
   * - Clock-pin slew at TT
     - 57.8 ps
     - 42.5 ps
     - 62.3 ps (over 60)
   * - Placed cells, cell area
     - 25,848, 2,631.5 um2
     - 17,590, 2,023.6 um2
     - 17,744, 2,034.2 um2
   * - ``BUFx2`` cells, hold buffers put in by the flow
     - 16,357, 9,542
     - 8,681, 1,288
     - 8,841, 1,435
   * - Cell area of the block, eight partitions and the top
     - 40,166 um2
     - 39,060 um2
     - 39,070 um2 (-1,096)
   * - Full-load power (``power_mw``), clock power of the top's own cells
     - 388.9 mW, not recorded
     - 394.7 mW, 1.76 mW
     - 394.7 mW, 1.77 mW
   * - Drop at full load (VDD, VSS)
     - 1.54%, 1.47%
     - 1.57%, 1.50%
     - 1.57%, 1.50%
   * - Router markers after detailed route, after the ECO
     - 0, 1 in the rebuild on another machine
     - 0, 0
     - 0, 0

The top's hold at FF fell from +13.0 to +5.6 ps, on a scan input between two of the top's own registers (``s_axil_rdata[13]_reg`` into ``core_read_data[13]_reg/SI``); the flow's own final report read +5.6 ps at FF as well, so the top's hold repair, with its 25 ps margin in the tree and global route stages, left it there after routing. The top's tree stage and hold repair gave another layout than rel_top_clock_1's, since the top's grid changed between them (two cuts a rail stack, commit ``bbe899c``).

The routed top is drawn in ``rel_top_release_1_1_run_1_routed.png`` (``make top-image-routed`` on the run's final database, after the run).

What was not run
----------------

``own_checks_signoff`` (flat timing, the power ratios, the total drop and the M4.W.3 markers on macro pins) was not run by ``make signoff``, since the top's sign-off failed. We ran ``make own-checks-signoff`` on the same clone afterwards, as a command of its own; its results are in section Own checks on the sign-off runs. ``make handoff`` built its 65 files; its manifest names the commit as ``15c0bb3 (dirty)``, since the recording sign-off runs had written their figures into the clone's ``runs/signoff.csv``. Its power reports passed the ratios (partition 7.2% idle and 38.6% report-only, top 11.2% and 39.6%, as in rel_top_clock_1) and the drop (2.36% VDD, 2.27% VSS at 1.25 times full load). The own checks that read only layouts and netlists passed in the run: scan shift through the eight chains of both levels, the four-state reset, the clock edges, the Vt share and utilization (15.5% and 5.4% SLVT), the views' derates, memory BIST on the final netlists and the clock branches stopping.

Own checks on the sign-off runs
-------------------------------

``make own-checks-signoff`` on the clone after the run, from 23:36 to 00:12, ended ``own checks failed: none``::

    PASS rel_slice idle cells / full-load cells 7.2%, the specification's limit 15%
    PASS rel_slice report-only / full load, macros included, 38.6%, the specification's limit 45%
    PASS rel_top idle cells / full-load cells 11.2%, the specification's limit 15%
    PASS rel_top report-only / full load, macros included, 39.6%, the specification's limit 45%
    clock func SS: clk_core insertion 298.9 to 715.5 ps, skew 416.7 ps, rising edges, flat
    edge func SS: inputs setup 21.3 ps (sl0_tagr_scope[111] to u_slice0/u_walker.g_entry[3].mask[54]_reg/D)
    edge func SS: outputs setup 312.1 ps (u_slice4/wb_valid_reg/QN to sl4_wb_valid)
    PASS func SS: setup WNS 6.0 ps, hold WNS 43.2 ps
    PASS capture SS: setup WNS 6.6 ps, hold WNS 43.2 ps
    edge func FF: inputs hold 8.1 ps (sl4_tagr_dirty[60] to u_slice4/u_walker.g_entry[0].mask[60]_reg/D)
    edge func FF: outputs hold 40.7 ps (u_slice0/wb_data[207]_reg/QN to sl0_wb_data[207])
    PASS func FF: setup WNS 178.7 ps, hold WNS 5.6 ps
    PASS shift FF: setup WNS 4597.1 ps, hold WNS 8.3 ps
    PASS capture FF: setup WNS 116.2 ps, hold WNS 5.6 ps
    PASS bist FF: setup WNS 178.7 ps, hold WNS 5.6 ps
    PASS VDD: 1.25 x (1.565% top + 0.323% partition) = 2.36% of the supply, the specification's limit 3.0%
    PASS VSS: 1.25 x (1.498% top + 0.316% partition) = 2.27% of the supply, the specification's limit 3.0%
    PASS all 374 M4.W.3 markers lie on M4 supply pins of the partitions' macros

Flat timing passes in every mode at both corners, but two targets of release 1.1 are missed on this layout: hold at FF is +5.6 ps in func, capture and bist (the top's own scan input above, which the top's sign-off reads the same), against at least 10 ps, and the slice-edge inputs hold by +8.1 ps at FF, against +11.4 ps in rel_top_clock_1. The slice-edge inputs keep +21.3 ps of setup at SS (at least 10 wanted; +28.9 ps in rel_top_clock_1). The setup WNS of 6.0 ps at SS lies at a lockup latch of the top's scan chains, which borrows. The sinks of both levels spread from 298.9 to 715.5 ps at SS (440.2 to 1,079.2 ps in release 1.0).

Trial of the leaf move
----------------------

Commit ``a7beb06`` on a copy of this run's top through its detailed placement (trial rel_top_leafpos_1, cores shared with the other trials). The tree stage moved the one leaf, and its balancing report matched this run's to the tenth of a ps except in the ``reg`` and ``shift`` groups (680.4 and 598.2 ps against 679.4 and 597.2). Both routing stages ended with no marker. The final database's own report then read the register groups far apart at SS and a hold miss at FF::

    skew: SS partition clock pins 326.3 ps, view latency 257.2 ps, core0 605.0, core1 562.6, stage0 605.1, stage1 584.0, reg 640.4, shift 613.0
    slack FF: setup 114.0 ps (tns 0.0), hold -3.7 ps (tns -21.8)

against this run's::

    skew: SS partition clock pins 340.6 ps, view latency 257.2 ps, core0 601.2, core1 606.2, stage0 601.4, stage1 612.3, reg 637.1, shift 607.9

The worst hold path runs from ``release_count[27]_reg`` on the ``core1`` group (387.9 ps at FF) into the scan input of ``exact_request[5]_reg`` on the ``shift`` group (423.7 ps). From one estimate at the tree stage, the routed ``core1`` group came out 44 ps apart in two routes, and the partitions' clock pins 14 ps apart. So the top's balance, made on the placement estimate, does not hold through routing, and the top's ECO repairs setup and slew but not hold. Its sign-off (``make top-signoff`` on the trial) confirmed the hold miss::

    FAIL  slack        56 of 60 items passed, 195 s
            fail hold/func/FF: -0.008832 ns (at least 0), rel_scope[5] to u_release.entry_scope[0][5]_reg/D; 217 of 7523 endpoints miss, by 0.7024 ns in all
            fail hold/shift/FF: -0.003731 ns (at least 0), release_count[27]_reg/QN to exact_request[5]_reg/SI; 13 of 7523 endpoints miss, by 0.02177 ns in all

The inputs into the early ``core1`` group miss hold by up to 8.8 ps at FF. That, more than the one leaf, is what the next release run depends on: the register groups need balancing again, and hold repair at FF, on the routed and extracted top.

