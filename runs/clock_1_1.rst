Shorter clock trees, budgets that carry the derates, and no lead
================================================================

Release 1.0 paid for the slice edge with clock insertion. The partitions' registers sat 411 ps behind their clock pin and the pins 526 ps down the trunk at SS, and every slice-edge path carried 5% of about 930 ps of clock on each side. The top's registers led the partitions by 40 ps to give the inputs their setup, and the top's hold repair paid for the lead with about 8,000 delay buffers. This record covers the first build of both levels with shorter trees (runs rel_slice_clock_1 and rel_top_clock_1), from commit ``04a0a55`` with ``make signoff``, not a release run.

Where the 411 ps went
---------------------

We traced the clock path of the earliest, the median and the latest register of the 1.0 partition's tree stage, on the placement estimate at SS (arrivals of the late edge, so about 25 ps above sign-off's mean). The row buffer flop's path has nine cells::

    clkbuf_0_clk/Y                                  BUFx12f_ASAP7_75t_R      41.6
    delaybuf_12_clk_core/Y .. delaybuf_15_clk_core  BUFx12f_ASAP7_75t_R     129.6   (four delay cells)
    clkbuf_1_1__f_clk/Y                             BUFx12f_ASAP7_75t_R     151.1
    u_slice_ctrl.u_filter_gate.u_icg/GCLK           ICGx5_ASAP7_75t_R       194.4
    clkbuf_0_clk_filter/Y                           BUFx12f_ASAP7_75t_R     242.5
    clkbuf_1_1_0_clk_filter/Y                       BUFx12f_ASAP7_75t_R     287.9
    clkbuf_leaf_3_clk_filter/Y                      BUFx12_ASAP7_75t_R      342.0
    g_bank[6]...g_way[2].u_row_gate.u_icg/GCLK      ICGx5_ASAP7_75t_R       377.6
    clkbuf_0_..._row_gate.gated_clk/Y               BUFx12f_ASAP7_75t_R     416.7
    clkbuf_3_5__f_..._row_gate.gated_clk/Y          BUFx12f_ASAP7_75t_R     457.6

Each loaded stage costs 35 to 55 ps in RVT at SS, and the two gate levels (the filter branch and the row buffer's load gate) each bring a tree below them. The tree builder then pads the other branches to the deepest one: four delay cells ahead of the filter gate here, and 14 on the always-on branch. The wire model was not the cause: the estimate stood about 25 ps above sign-off's routed figure, in the safe direction. The macros hang on a buffer of their own beside the nearest leaf and sit at the late end (542 ps), which is what the hold cells on their inputs are for.

What changed
------------

* Every clock cell of both levels is SLVT: the partition's tree buffers and its root and load gates, the top's trunk, taps, partition gates, trees and the delay cells that balance the top's register groups. In a tree stage run of the same placement, LVT took the partition's estimated mean register from 435.9 to 340.8 ps at SS and SLVT to 285.2 ps; we took SLVT.
* The partition's slice-edge inputs keep 525 ps outside for setup (500 before) and hold from 15 ps before the mean register (0 before), so that they carry the top's derates on the trunk (plan, section Clock insertion and the slice edge).
* The top's registers meet the partitions' mean register with no lead.
* The partition's ECO repairs hold to 12 ps (5 before).
* ``optimize_mirroring`` is no longer run in the tree stages (``runs/rebuild_1_0.rst``).

rel_slice_clock_1
-----------------

The partition's flow ran to GDS with no router marker after either routing stage::

    6_3_detail_route: 2629 s, digest 37777fd35f93
    route: 0 nets unrouted, 0 router markers
    eco: 0 nets unrouted, 0 router markers

Sign-off passed every check::

    SIGNOFF PASS rel_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0
     - rel_slice_clock_1
   * - Clock insertion at SS (mean register)
     - 411 ps
     - 276.2 ps
   * - Clock skew at SS
     - 92 ps
     - 77.5 ps
   * - Setup slack, worst mode at SS
     - +26.7 ps
     - +13.7 ps
   * - Hold slack, worst corner (FF)
     - +6.5 ps
     - +9.7 ps
   * - Clock-pin slew at TT
     - 37.2 ps
     - 52.3 ps
   * - Cell area
     - 4,691.8 um2
     - 4,629.5 um2
   * - Placed cells
     - 31,256
     - 30,680
   * - Hold cells (``HB`` family), final database
     - 3,834
     - 3,276
   * - SLVT cells, final database
     - 12.8% (own Vt script)
     - 4,761, 15.5%
   * - Power at full load (sign-off)
     - 47.8 mW
     - 48.6 mW
   * - Static drop
     - 0.300%
     - 0.323%
   * - Router markers after detailed route, after the ECO
     - 0, not checked
     - 0, 0

The partition's hold stays under the 10 ps that we want inside a block. The worst hold path at FF runs from ``rst_n`` into ``g_bank[0].u_bank_ctrl.reset_reg`` on the always-on branch. The ECO's hold repair put one buffer on that net and read +12.4 ps, but after its full re-route the path read +5.6 ps in our extraction and +9.7 ps in sign-off's. ``rst_n`` is a north input with a minimum budget of 0, although at the top it comes from a register stage through several hundred um of wire, so flat timing does not see this path short. The clock-pin slew rose from 37 to 52 ps at TT (limit 60). The SLVT tree is built to the same 80 ps slew at SS, but its cells drive more load a stage.

rel_top_clock_1
---------------

The top was built on the partition of rel_slice_clock_1, with the same ``make signoff``. Both routing stages ended with no marker::

    6_3_detail_route: 1440 s, digest ba04d57212aa
    route: 0 nets unrouted, 0 router markers
    eco: 54 nets on changed cells or markers (0 from markers)
    eco: 0 nets unrouted, 0 router markers

The tree stage balanced the top's register groups to the partitions' clock pins plus the view's latency, with no lead, and the final database's own report read them so at SS::

    cts: SS partition clock pins 343.2 ps, view latency 257.2 ps, core0 598.2, core1 609.2, stage0 600.0, stage1 598.4, reg 683.8, shift 598.7
    skew: SS partition clock pins 328.8 ps, view latency 257.2 ps, core0 592.8, core1 611.8, stage0 590.2, stage1 596.5, reg 635.1, shift 594.0
    skew FF: mean latency 410.7 ps, 238.6 to 430.8 ps over 1416 registers

Hold repair put 1,288 buffers into the top over the tree and global route stages (1,257 in the tree stage's five sessions, 591 of them at FF in the flow's constraints), against 9,542 in release 1.0 and 6,791 in the trial without the lead. Sign-off::

    PASS  slack        60 of 60 items passed
    PASS  clocks       29 of 29 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 374 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    FAIL  record       19 of 20 items passed
            fail cell_area_um2: 2023.6, recorded as 2631.5 (within 52.6)
    SIGNOFF FAIL rel_top (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, faults

``record`` compares with release 1.0's recorded figures, and the cell area fell by 23%; a release run records instead of comparing. The M4.W.3 markers are the pending ``tool:`` row, 374 of them now against 366.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.0
     - rel_top_clock_1
   * - Partitions' clock pins at SS (flow's report, extracted)
     - 526 ps
     - 328.8 ps
   * - Top insertion and skew at SS
     - 871 ps, 440 ps
     - 635 ps, 287 ps
   * - Setup, worst mode and corner
     - 0.0 ps (lockup latches borrow)
     - +9.6 ps
   * - Hold, worst mode and corner
     - +7.7 ps
     - +13.0 ps
   * - Clock-pin slew at TT
     - 57.8 ps
     - 42.5 ps
   * - Placed cells, cell area
     - 25,848, 2,631.5 um2
     - 17,590, 2,023.6 um2
   * - ``BUFx2`` cells, hold buffers put in by the flow
     - 16,357, 9,542
     - 8,681, 1,288
   * - Cell area of the block, eight partitions and the top
     - 40,166 um2
     - 39,060 um2
   * - Full-load power (``power_mw``), clock power of the top's own cells
     - 388.9 mW, not recorded
     - 394.7 mW, 1.76 mW
   * - Drop at full load
     - 1.54%
     - 1.57%
   * - Router markers after detailed route, after the ECO
     - 0, 1 in the rebuild on another machine
     - 0, 0

Flat timing
-----------

``make own-flat-timing`` on both levels' sign-off netlists and parasitics passed in every mode at both corners::

    PASS func SS: setup WNS 3.4 ps, hold WNS 43.1 ps
    PASS capture SS: setup WNS 4.1 ps, hold WNS 43.1 ps
    PASS func FF: setup WNS 204.1 ps, hold WNS 10.4 ps
    PASS shift FF: setup WNS 4605.8 ps, hold WNS 10.4 ps
    PASS capture FF: setup WNS 139.7 ps, hold WNS 10.4 ps
    PASS bist FF: setup WNS 204.1 ps, hold WNS 10.4 ps
    clock func SS: clk_core insertion 288.7 to 701.0 ps, skew 412.3 ps, rising edges, flat

The worst setup runs from ``u_slice1/u_walker.g_entry[3].mask[10]_reg`` into a lockup latch of the top's scan chain in func mode, which borrows, as in release 1.0. The worst hold at FF lies inside ``u_slice0`` (``g_bank[3].u_bank_ctrl.op_counter[2]_reg`` into a row buffer flop), 10.4 ps against 5.1 in release 1.0. At the slice-edge ports alone, a session of the same script read (these lines are part of the script since commit ``44c43b3``)::

    edge func SS: inputs setup 28.9 ps (sl0_tagr_scope[111] to u_slice0/u_walker.g_entry[3].mask[54]_reg/D)
    edge func SS: outputs setup 320.2 ps (u_slice4/wb_valid_reg/QN to sl4_wb_valid)
    edge func FF: inputs hold 11.4 ps (sl4_tagr_dirty[59] to u_slice4/u_walker.g_entry[2].mask[59]_reg/D)
    edge func FF: outputs hold 37.0 ps (u_slice0/wb_data[207]_reg/QN to sl0_wb_data[207])

The inputs keep +28.9 ps of setup at SS, against +16.5 ps with the lead in release 1.0.

The routed top is drawn in ``rel_top_clock_1_routed.png`` (``flow/top/image.tcl`` on the final database).

Power
-----

The top's full-load power rose by 5.7 mW. Sign-off's power of each partition rose from 47.8 to 48.6 mW, all of it in standard cells (7.28 to 8.08 mW), while the top's own cells fell from 6.3 to 5.6 mW with their hold buffers. We timed the partition's final database on sign-off's TT parasitics and the own power check's full-load waveform, once as built and once with every clock buffer and gate swapped to its RVT master::

    as built: 763 clock cells, their power 3.813 mW; design total 48.411 mW
    clock cells in RVT: 763 clock cells, their power 2.926 mW; design total 47.516 mW

So the SLVT clock cells cost 0.89 mW a partition, 7.1 mW for the eight, more than the whole rise. They also raise the idle and report-only ratios, since the clock runs in both (own power check):

.. list-table::
   :header-rows: 1

   * - Ratio
     - Release 1.0, partition / top
     - This build, partition / top
   * - Idle cells over full-load cells (limit 15%)
     - 6.3% / 10.1%
     - 7.2% / 11.2%
   * - Report-only over full load, macros included (limit 45%)
     - 37.1% / 37.7%
     - 38.6% / 39.6%
   * - Memory BIST over full load
     - 95.5% / 93.1%
     - 94.8% / 93.4%

The ratios stay inside the specification's limits but are worse than release 1.0's, which this release should not be. The next attempt keeps the short insertion with fewer SLVT cells: SLVT on the upper levels of both trees, where the delay adds up, and RVT or LVT on the leaf buffers that drive the flops, where most of the clock power is.

Review and what is next
-----------------------

A review of the change from the requirements and the plan (design review, section Review of the shorter clock trees) found six cases. The hold budget of -15 ps was derived with the RVT trunk's ratio from SS to FF, while the SLVT trunk keeps more of its delay at FF (238 ps at FF for 329 ps at SS), so the pins need a budget at FF as well. The slice-edge outputs and the north ports carry no share of the derates yet. The split of the derate loss between the levels may count part of the partition's mean register twice. The top's registers still lead by 14 ps at SS, because the view's midpoint latency (257 ps) fell 19 ps short of the partition's own mean (276 ps). This build passes flat timing at every port in every mode regardless.

Next: SLVT on the upper levels of both trees and RVT or LVT on the leaf buffers, to win back the clock power and the ratios; budgets of the outputs and north ports derived like the inputs'; the top's balance target from the partition's sign-off mean; the partition's hold at FF brought to 10 ps on ``rst_n``; and the release run of release 1.1.
