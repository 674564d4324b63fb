The top balanced and held on its detailed route, and the partition's RVT leaves
==============================================================================

The trial of the leaf move (``runs/release_1_1_run_1.rst``) routed clean and failed sign-off on hold at FF, -8.8 ps at 217 endpoints. The top's register groups are balanced in the tree stage on placement estimates and stay within 8 ps of each other through global routing, but the detailed route of that trial put the ``core1`` group 42 ps ahead of ``core0`` and ``stage0`` at SS. The top's ECO repaired setup and slew only, so nothing caught the difference. These trials ran on this machine from branches ``top_hold`` and ``lr_top``. None is a release run.

Where the 42 ps went
--------------------

We timed the clock path of one ``core1`` register (``release_count[219]_reg``) and one ``core0`` register on the global route's estimate of the placed and routed database, and on the detailed route's extraction::

    global route:  clk_tap_core1_buf/Y 360.3 ps, clkbuf_leaf_12_clk_tap_core1/Y 639.3 ps; groups core0 607.6, core1 601.6
    detailed route: clk_tap_core1_buf/Y 331.2 ps, clkbuf_leaf_12_clk_tap_core1/Y 599.1 ps; groups core0 604.5, core1 562.1

The trunk's branch to ``core1`` (``clk_trunk1_*`` to ``clk_trunk100_1``) came out 29 ps faster than its global route promised, and the ``core1`` tree below its tap 11 ps faster. The branch to ``core0`` matched within 3 ps. The same happened in rel_top_leaf_3 below (``core1`` 641.2 ps on the global route, 595.2 on the extraction), so balancing on a global route would not have helped either.

The changes
-----------

The top's ECO stage (``make top-eco``) now runs three steps on the detailed route, each in a session of its own.

1. ``flow/top/rebalance.tcl`` reads the detailed route's extraction at SS and moves each register group toward the tree stage's target (the mean arrival at the partitions' clock pins plus the partitions' mean register behind the pin) by whole delay buffers at the tap's end of its chain. A late group loses buffers, an early one gains them. The changes go at the tap's end so that the tap's own net into the tree keeps its driver and its extracted parasitics.
2. ``flow/top/hold.tcl`` repairs hold on the same extraction, one session for each corner and mode: the flow's constraints at FF (15 ps margin) and TT (10 ps), scan shift at SS (10 ps), TT (10 ps) and FF (15 ps). The margins allow for sign-off reading hold at FF about 5 ps under our extraction (rel_top_leafpos_1) and for the 10 ps that flat timing wants. Only new cells move in legalization.
3. ``flow/top/eco.tcl`` routes globally once for every net, repairs setup and slew at SS in capture mode on the extraction with placement estimates for the new nets, and routes every signal net again. It fails on a router marker or an open net, as before.

Three things did not work on the way. Incremental global routing and ``repair_design`` in the hold sessions stopped on a placement buffer's net (``RSZ-0074``, route to 1 of 12 pins) with the routed database's guides, and so did the ECO's repair on global route estimates. Loading the slow corner beside the hold corner, so that hold buffers would respect setup at SS, read hold -224 ps before any repair, so that session was dropped. Every session now reads the extraction ahead of the constraints, as sign-off does, because the port budgets choose their reference register by its clock arrival.

Trial on the leaf move's route: rel_top_ecohold_1 and rel_top_rebalance_1
------------------------------------------------------------------------

Both trials started from the detailed route of rel_top_leafpos_1 (the release run's partition, commit ``a7beb06``'s top). The first had the hold sessions without rebalancing (margins 20 ps at FF) and the ECO without estimates for the new nets. Hold at FF in shift needed 2,044 buffers (-9.2 ps before repair, early ``core1`` registers launching into later groups along the chains), and setup at SS came out of the ECO's route at -18.3 ps, on ``rst_reg_n`` to ``s_axil_arready`` through nine hold buffers, which the ECO had timed with no wire. The second is the flow as described above (commit ``01184d8``)::

    rebalance: core0: 511 registers at 604.5 ps, target 583.4 ps, 21.6 ps a buffer, 8 delay buffers, -1
    rebalance: core1: 696 registers at 562.1 ps, target 583.4 ps, 21.6 ps a buffer, 7 delay buffers, +1
    rebalance: stage0: 72 registers at 605.0 ps, target 583.4 ps, 20.9 ps a buffer, 16 delay buffers, -1
    rebalance: shift: 123 registers at 612.9 ps, target 583.4 ps, 22.6 ps a buffer, 6 delay buffers, -1
    slack before FF rel_top_flow: setup 113.6 ps (tns 0.0), hold -3.7 ps (tns -97.8)
    hold: 978 cells added on the extracted parasitics
    slack before FF rel_top_shift: setup 4586.1 ps (tns 0.0), hold 9.9 ps (tns 0.0)
    hold: 15 cells added on the extracted parasitics
    slack extracted SS capture: setup -26.7 ps (tns -41.3), hold 45.1 ps (tns 0.0)
    eco: 0 nets unrouted, 0 router markers
    skew: SS partition clock pins 326.4 ps, view latency 257.2 ps, core0 584.6, core1 583.7, stage0 584.8, stage1 583.9, reg 644.4, shift 592.5

Of the 978 hold cells at FF, 769 went in front of the input buffers of slice-edge inputs (501 on ``sl*_secd_data``). The groups are balanced at SS, but at FF the ``stage`` groups sit about 20 ps earlier than ``core0`` and the partitions' mean register (411 ps), and the slice-edge inputs, budgeted from the top's mean register, lose that much hold into the partitions.

Sign-off of rel_top_rebalance_1 (``signoff run`` with ``-j 6``) passed ``slack`` (60 of 60), ``clocks`` (29 of 29), ``routing``, ``electrical``, ``corners``, ``ir``, ``gatesim`` and the rest, with setup +8.2 ps at SS (bist) and hold +10.4 ps at FF (capture). It failed ``levels``, since that folder held no sign-off run of the partition, and ``record`` (cell area and power against release 1.0's recorded figures; without the partition's run the power is the top's own cells only), and left ``drc`` open on the M4.W.3 ``tool:`` row (366 markers). The flat timing and power checks were not run on it.

The partition: rel_slice_leaf_3 and rel_slice_leaf_4
---------------------------------------------------

Both start from rel_slice_clock_1's detailed route, as the RVT-leaf trials 1 and 2 did (``runs/leaf_rvt.rst``). rel_slice_leaf_3 is trial 2 with commit ``b363b4c``, which puts a mended delay cell at its endpoint's pin: SIGNOFF PASS, but hold +9.4 ps at FF in BIST mode, at ``u_bank1.u_macro/addr_in[1]``, whose clock comes through a leaf that the ECO had swapped to RVT (``clkbuf_macro_u_bank1.u_macro4347``, 49.6 ps at FF, against a library hold of 50 ps at the macro's input). rel_slice_leaf_4 (commit ``557bef0``) keeps every leaf that drives a memory in SLVT::

    clock leaves: 563 leaf buffers swapped to RVT, 1 kept in SLVT for slew, 0 not SLVT
    slack eco ff: setup 320.0 ps (tns 0.0), hold 12.9 ps (tns 0.0)
    SIGNOFF PASS rel_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (partition sign-off)
     - rel_slice_clock_1 (release run)
     - rel_slice_leaf_3
     - rel_slice_leaf_4
   * - Setup at SS, hold at FF
     - +13.7 ps, +9.7 ps
     - +22.9 ps, +9.4 ps
     - +17.3 ps, +12.9 ps
   * - Insertion and skew at SS
     - 276.2 ps, 77.5 ps
     - 288.0 ps, 94.2 ps
     - 287.7 ps, 94.0 ps
   * - Clock-pin slew at TT
     - 37.2 ps
     - 50.9 ps
     - 51.0 ps
   * - Full-load power, clock power
     - 48.6 mW, 3.81 mW
     - 47.9 mW, 3.09 mW
     - 47.9 mW, 3.13 mW
   * - Placed cells, cell area
     - 30,680, 4,629.5 um2
     - 31,029, 4,656.3 um2
     - 30,923, 4,645.5 um2

The skew target is missed by 2 ps (94.0 ps against 92 ps in 1.0). The cause is the one leaf kept in SLVT for slew (``clkbuf_2_3_0_clk_walk_regs``, 78.2 ps at its clock pins at SS in RVT): it clocks its registers about 16 ps ahead of the RVT leaves. Trial 1, with every leaf in RVT, had a skew of 77.3 ps but one clock pin over the slew limit. A larger RVT buffer for that leaf, rather than SLVT, would likely meet both. It was not tried.

The top on the RVT-leaf partitions: rel_top_leaf_3
--------------------------------------------------

Branch ``lr_top`` at ``6b925a7`` with ``01184d8``, built from synthesis on rel_slice_leaf_3's views, balanced to the views' midpoint latency (269.6 ps at SS, 2 ps under the mean register arrival of 271.8 ps that these views carry). The tree stage moved two ``clk_reg`` leaves to their registers (65.1 and 66.2 um from the farthest). Detailed routing again put ``core1`` ahead of its global-route estimate, and the rebalance took one buffer out of ``core0``, ``stage0``, ``stage1`` and the shift tap::

    slack SS: setup -16.5 ps (tns -24.7), hold 59.1 ps (tns 0.0)
    rebalanced: SS partition clock pins 322.5 ps, view latency 269.6 ps, core0 588.0, core1 595.2, stage0 589.2, stage1 590.9, reg 630.4, shift 588.9
    slack before FF rel_top_flow: setup 106.4 ps (tns 0.0), hold 5.8 ps (tns 0.0)
    hold: 115 cells added on the extracted parasitics
    eco: 0 nets unrouted, 0 router markers
    slack FF: setup 122.0 ps (tns 0.0), hold 18.4 ps (tns 0.0)

Sign-off of rel_top_leaf_3 ran in the partition's build folder, beside rel_slice_leaf_3's own sign-off, so ``levels`` passed and the power includes the partitions::

    FAIL  record       19 of 20 items passed, 0 s
            fail cell_area_um2: 2002.7, recorded as 2631.5 (within 52.6)
    SIGNOFF FAIL rel_top (not signed off): 27 passed; failed: record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` compares a trial's figures with release 1.0's recorded ones and fails on the cell area, which is the point of this release; a release run records instead. ``drc`` is the M4.W.3 ``tool:`` row (366 markers). Every other check passed: setup 0.0 ps at SS (the lockup latches borrow), hold +14.8 ps, clock-pin slew 24.0 ps, insertion 630 ps and skew 278 ps at SS, 17,372 placed cells with 8,513 ``BUFx2``, 2,002.7 um2 of cells, full-load power 389.0 mW (388.9 in 1.0, 394.7 in the first release run), clock power of the top's own cells 1.77 mW, drop 1.54%. Flat timing, the power ratios and the other own checks were not run on it.

.. list-table::
   :header-rows: 1

   * - Figure (top sign-off)
     - Release 1.0
     - First release run of 1.1
     - rel_top_rebalance_1
     - rel_top_leaf_3
   * - Setup at SS, hold at FF
     - 0.0 ps (latch), +7.7 ps
     - +9.1 ps, +5.6 ps
     - +8.2 ps, +10.4 ps
     - 0.0 ps (latch), +14.8 ps
   * - Clock-pin slew at TT
     - 57.8 ps
     - 62.3 ps
     - 21.9 ps
     - 24.0 ps
   * - Placed cells, cell area
     - 25,848, 2,631.5 um2
     - 17,744, 2,034.2 um2
     - 18,759, 2,108.3 um2
     - 17,372, 2,002.7 um2
   * - ``BUFx2`` cells
     - 16,357
     - 8,841
     - 9,848
     - 8,513
   * - Full-load power
     - 388.9 mW
     - 394.7 mW
     - not comparable (no partition run)
     - 389.0 mW
   * - Router markers after detailed route and ECO
     - not checked
     - 0, 0
     - 0, 0
     - 0, 0

The views' latency after trial 4
--------------------------------

On rel_slice_leaf_4's views the midpoint between the shortest and the longest clock path fell to 256.5 ps at SS, while the registers' mean arrival, timed as the views are from an ideal clock port, is 271.5 ps. The shortest path now goes to a memory through an SLVT leaf. Balanced to the midpoint, the top's registers would stand 15 ps ahead of the partitions' registers, so commit ``9811a6a`` brings back trial 1's balance to the mean that the views carry (design review C5). A first build of the top on trial 4 had started on the midpoint; it was stopped after the rebalance step (target 575.4 ps at SS) and built again from the tree stage.

The top on trial 4's partitions: rel_top_leaf_4
-----------------------------------------------

Commit ``b15d4e8`` (main), built from the tree stage on rel_slice_leaf_4's views, whose head carries the mean register arrival (271.5 ps at SS, 211.0 at TT, 179.2 at FF). The tree stage moved two ``clk_reg`` leaves to their registers (67.0 and 37.9 um from the farthest). On the detailed route ``core1`` again came out early, and ``core0`` and ``stage0`` late::

    slack SS: setup -3.9 ps (tns -6.1), hold 50.2 ps (tns 0.0)
    rebalance: core0: 511 registers at 623.8 ps, target 598.0 ps, 21.5 ps a buffer, 9 delay buffers, -1
    rebalance: core1: 696 registers at 585.3 ps, target 598.0 ps, 21.6 ps a buffer, 8 delay buffers, +1
    rebalance: stage0: 72 registers at 625.4 ps, target 598.0 ps, 20.9 ps a buffer, 17 delay buffers, -1
    rebalance: shift: 123 registers at 642.5 ps, target 598.0 ps, 22.5 ps a buffer, 7 delay buffers, -2
    slack before FF rel_top_flow: setup 112.8 ps (tns 0.0), hold -0.1 ps (tns -0.1)
    hold: 377 cells added on the extracted parasitics
    eco: 0 nets unrouted, 0 router markers
    skew: SS partition clock pins 326.4 ps, view latency 271.5 ps, core0 603.2, core1 606.7, stage0 604.6, stage1 607.2, reg 634.4, shift 601.0
    slack FF: setup 118.8 ps (tns 0.0), hold 18.4 ps (tns 0.0)

It has 18,021 placed cells with 8,974 ``BUFx2``, and 2,070.4 um2 of cells; with eight partitions of 4,645.5 um2 the block comes to 39,234 um2, 932 um2 less than release 1.0.

A variant with the tree and global route stages repairing hold to 10 ps rather than 20 and 25 ps, since the ECO stage now repairs on the extraction, was built beside it (rel_top_leaf_4_margin, not committed). It put 574 hold buffers in before routing against 1,223, and the ECO stage 829 against 379, for 17,820 placed cells and 2,056.8 um2 (201 cells and 13.6 um2 fewer). Its hold at FF in the flow's final report fell to +9.3 ps against +18.4, since the ECO's full re-route loses a few ps against its repair's margin, so the early margins stay as they were. It was not signed off.

Its sign-off failed ``slack`` on one path, in func, capture and bist at SS::

    fail setup/func/SS: -0.00288 ns (at least 0), g_scan_partition[7].g_scan_chain[0].u_lockup.u_latch/Q to u_release.entry_scope[0][2]_reg/SI; 1 of 7528 endpoints miss, by 0.00288 ns in all

The path is a scan stitch from the east partition's lockup latch, which opens on the falling edge, to a flop of the ``core0`` group about 700 um away, through ten RVT ``BUFx12f`` repeaters (678 ps). The rebalance took one delay buffer out of ``core0``, so the flop's clock came 21 ps earlier. The ECO's setup repair did not report it: its worst slack is the lockup latches' borrowing, 0.0 ps, and the path came out of the ECO's full re-route at -2.9 ps. Our own timing of the final database, with the extraction read ahead of the constraints, gives the same -2.88 ps as sign-off.

The ECO stage now ends with a last step: the routed database is extracted again and every RVT or LVT cell on a path under 5 ps of setup slack at SS, latch inputs aside, goes to SLVT (``flow/top/vt_swap.tcl``). The Vt flavours share one layout, so nothing is placed or routed again. On rel_top_leaf_4's ECO database it swapped the ten repeaters::

    vt: setup -2.9 ps at SS before
    vt: round 0, 10 cells to SLVT, setup 0.0 ps

.. image:: rel_top_leaf_4_vt_routed.png

The routed top of rel_top_leaf_4_vt (``make top-image-routed``). With the swapped database through the final stage (rel_top_leaf_4_vt, built from rel_top_leaf_4's ECO database with commit ``a6e705f``'s last step), sign-off passed ``slack`` (60 of 60) and every other check but two::

    FAIL  record       19 of 20 items passed, 0 s
            fail cell_area_um2: 2070.4, recorded as 2631.5 (within 52.6)
    SIGNOFF FAIL rel_top (not signed off): 27 passed; failed: record; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` holds a trial's cell area against release 1.0's recorded figure, as in rel_top_leaf_3, and ``drc`` is the M4.W.3 ``tool:`` row, with 392 markers here (366 and 374 in earlier builds); ``make own-nested-macro-pins`` was not run on this layout. Its figures: setup 0.0 ps at SS (the lockup latches borrow), hold +14.8 ps at FF, clock-pin slew 21.3 ps at TT, insertion 634 ps and skew 292 ps at SS, 18,021 placed cells, 2,070.4 um2 of cells, full-load power 389.2 mW (clock power of the top's own cells 1.77 mW), drop 1.54%.

Flat timing (``make own-flat-timing``) on rel_top_leaf_4's sign-off runs, before the swap, read::

    edge func SS: inputs setup 19.7 ps (sl7_tagr_scope[111] to u_slice7/u_walker.g_entry[3].mask[54]_reg/D)
    FAIL func SS: setup WNS -2.8 ps, hold WNS 49.4 ps
    edge func FF: inputs hold 13.0 ps (sl3_tagr_dirty[60] to u_slice3/u_walker.g_entry[1].mask[60]_reg/D)
    PASS func FF: setup WNS 193.4 ps, hold WNS 12.9 ps

It failed on the same scan stitch at SS in func, capture and bist, and passed at FF in every mode with hold +12.9 ps, +13.0 ps at the slice-edge inputs. Every sink of both levels lies between 283.3 and 709.7 ps at SS (440.2 to 1,079.2 ps in 1.0). The other own checks were not run on these trials.
