Leaf clock buffers in RVT: two trials beside the release run of 1.1
===================================================================

Release 1.1's clock trees are SLVT in every cell. In the first build of that flow (rel_slice_clock_1) the SLVT clock cells cost 0.89 mW a partition on the full-load waveform, 7.1 mW for the eight, and the top's full-load power rose from 388.9 to 394.7 mW (``runs/clock_1_1.rst``). The partition's own hold at FF stayed at +9.7 ps, under the 10 ps wanted inside a block. These two trials ran on branch ``leaf_rvt`` on this machine, beside the release run, on 7 or 8 of the 15 cores. Neither is a release run, and neither changed release 1.1.

Where the clock power is
------------------------

On the final database of rel_slice_clock_1, with placement parasitics and the own power check's full-load waveform of the partition, we swapped the leaf buffers (the tree buffers that drive register or memory clock pins, 577 of the 763 clock cells) and then every clock cell to RVT::

    as built: 763 clock cells 4.016 mW, 577 leaves 2.920 mW; design 48.646 mW
    leaves in RVT: 763 clock cells 3.042 mW, 577 leaves 2.060 mW; design 47.668 mW
    all in RVT: 763 clock cells 2.748 mW, 577 leaves 2.058 mW; design 47.373 mW

So the leaves carry 0.97 of the 1.27 mW that SLVT costs. On the placement estimate the mean register arrival moved from 307.5 to 305.0 ps at SS and from 213.3 to 206.1 ps at FF, since an RVT buffer loads its driver less. The Vt flavours share one layout, so the swap needs no new placement or routing, and the partition's ECO stage, which extracts the routed partition, repairs it and routes every signal net again from its guides, can make it before its repair.

Trial 1: rel_slice_leaf_1 and rel_top_leaf_1
--------------------------------------------

Commits ``38acbbc`` and ``8d915de`` (partition) and ``89f5b90`` (top) on branch ``leaf_rvt``. The partition's ECO swaps every SLVT leaf to RVT (``flow/clock_leaves.tcl``), and gives each hold endpoint under its 12 ps margin on the extracted parasitics a delay cell of its own before the repair. The second change answers what rel_slice_clock_1 showed: once global routing is open for the repair, the repaired nets are timed on its estimates, and the repair ended its round at +12.4 ps while the path from ``rst_n`` into ``g_bank[0].u_bank_ctrl.reset_reg``, +5.3 ps on the extracted parasitics, came out of the routed ECO at +5.6 ps untouched. The partition's views now carry the registers' mean clock arrival, and the top balances its registers to it rather than to the view's midpoint latency (design review C5). The partition started from rel_slice_clock_1's detailed route, whose database the release run rebuilt byte for byte (digest ``37777fd35f93``); the top was built from synthesis.

The ECO's log::

    slack extracted ff: setup 324.6 ps (tns 0.0), hold 5.3 ps (tns 0.0)
    clock leaves: 577 leaf buffers swapped to RVT, 0 not SLVT
    slack leaves in RVT ff: setup 320.1 ps (tns 0.0), hold -7.1 ps (tns -35.3)
    eco: 142 of 142 hold endpoints under 12 ps mended ahead of repair
    eco: 0 nets unrouted, 0 router markers
    slack eco ff: setup 321.0 ps (tns 0.0), hold 7.8 ps (tns 0.0)

The partition failed sign-off on one clock pin::

    clocks slew/func/TT 61.808 ps (at most 60), u_wb_ram0.bist_error_reg/CLK; 1 of 5540 pins over
    slack hold/func/FF 0.007833 ns (at least 0), u_wb_buffer.answer_data[124]_reg/QN to u_wb_ram1.u_macro/wdata_in[60]
    SIGNOFF FAIL rel_slice (not signed off): 28 passed; failed: clocks

Every other clock pin stayed under 41 ps at TT. The register ``u_wb_ram0.bist_error_reg`` lies far from its leaf (81.2 ps at SS), and the same leaf brought the -7.1 ps of hold at FF: with it kept in SLVT the swap leaves -0.4 ps (trial 2). The hold miss moved to a writeback macro's data input, which read +12 ps or more before the full re-route and +7.8 ps after it, in our extraction and in sign-off's alike.

The top, built on this partition, balanced its registers to the views' mean (272.0 ps at SS against a midpoint of 257.2 in rel_slice_clock_1's views; this partition's is 260.1 ps by the same measure on the earlier database). It routed with no marker after detailed route and after the ECO, and sign-off failed on the clock-pin slew at TT: five registers of the ``clk_reg`` tree over 60 ps, the worst ``exact_request[0]_reg/CLK`` at 74.4 ps (57.8 ps in release 1.0, 42.5 in rel_top_clock_1), besides ``levels`` (the partition's FAIL), ``record`` and the M4.W.3 ``tool:`` row. Its own checks were stopped after the scan shift of the top, whose Verilator build ran out of its 1,800 s on the loaded machine, so that they would not slow the release run's.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Release 1.1 (release run)
     - Trial 1
   * - Partition full-load power, clock power
     - 47.8 mW, not recorded
     - 48.6 mW, 3.81 mW
     - 47.9 mW, 3.09 mW
   * - Partition insertion and skew at SS
     - 411 ps, 92 ps
     - 276.2 ps, 77.5 ps
     - 288.3 ps, 77.3 ps
   * - Partition setup at SS, hold at FF
     - +26.7 ps, +6.5 ps
     - +13.7 ps, +9.7 ps
     - +19.7 ps, +7.8 ps
   * - Partition placed cells, cell area, hold cells
     - 31,256, 4,691.8 um2, 3,834
     - 30,680, 4,629.5 um2, 3,276
     - 30,813, 4,636.8 um2, 3,409
   * - Partition clock-pin slew at TT
     - 37.2 ps
     - 52.3 ps
     - 61.8 ps (over 60)
   * - Top full-load power (``power_mw``)
     - 388.9 mW
     - see ``runs/release_1_1.rst``
     - 389.2 mW
   * - Top setup, hold (every mode and corner)
     - 0.0 ps (latch borrowing), +7.7 ps
     - see ``runs/release_1_1.rst``
     - 0.0 ps (latch borrowing), +6.6 ps (+7.1 ps at FF at ``sl3_rpt_set[1]``)
   * - Top placed cells, cell area
     - 25,848, 2,631.5 um2
     - see ``runs/release_1_1.rst``
     - 17,415, 2,010.6 um2
   * - Top clock-pin slew at TT
     - 57.8 ps
     - see ``runs/release_1_1.rst``
     - 74.4 ps (over 60)

The leaves in RVT brought the top's full-load power from 394.7 mW (rel_top_clock_1) to 389.2 mW, 0.3 mW above release 1.0's 388.9 mW.

Trial 2: rel_slice_leaf_2
-------------------------

Commit ``389515b`` on branch ``leaf_rvt``. A leaf whose clock pins would see more than 65 ps at SS in RVT stays SLVT (65 ps at SS is about 47 ps at TT), and the ECO's hold margin rises from 12 to 15 ps. On the same detailed route::

    clock leaves: clkbuf_2_3_0_clk_walk_regs kept in SLVT, 77.9 ps at its clock pins in RVT
    clock leaves: 576 leaf buffers swapped to RVT, 1 kept in SLVT for slew, 0 not SLVT
    slack leaves in RVT ff: setup 320.1 ps (tns 0.0), hold -0.4 ps (tns -0.4)
    eco: 200 of 200 hold endpoints under 15 ps mended ahead of repair

Its ECO was stopped twice by the machine's memory limit during detailed routing, once with the release run's top ECO beside it, and once after we had marked the trial's processes as the ones to stop first. The third run ended::

    eco: 200 of 200 hold endpoints under 15 ps mended ahead of repair
    [INFO RSZ-0046] Found 158 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 160 hold buffers.
    eco: 0 nets unrouted, 0 router markers
    slack eco ss: setup 19.7 ps (tns 0.0), hold 48.6 ps (tns 0.0)
    slack eco ff: setup 319.3 ps (tns 0.0), hold 12.4 ps (tns 0.0)

Sign-off's ``slack`` passed, and ``electrical`` failed on one delay cell that the mending put in::

    fail slew/func/SS: 1 pins over; worst hold_mend7682/Y 0.3474 ns (at most 0.32)

The mending places each delay cell at its endpoint's instance origin. For a macro's data input that is the macro's corner, up to tens of um from the pin, so the delay cell drives a long wire; trial 1 already had one such cell at 318.1 ps. The cell belongs at the pin (commit ``b363b4c`` on the branch, not built). The run ended::

    SIGNOFF FAIL rel_slice (not signed off): 28 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 run (= rel_slice_clock_1)
     - Trial 1
     - Trial 2
   * - Hold at FF, setup at SS
     - +9.7 ps, +13.7 ps
     - +7.8 ps, +19.7 ps
     - +12.4 ps (``u_bank1.u_macro/addr_in[5]``), +14.1 ps
   * - Insertion and skew at SS
     - 276.2 ps, 77.5 ps
     - 288.3 ps, 77.3 ps
     - 288.1 ps, 94.0 ps
   * - Clock-pin slew at TT
     - 52.3 ps
     - 61.8 ps (over 60)
     - 50.4 ps
   * - Full-load power, clock power
     - 48.6 mW, 3.81 mW
     - 47.9 mW, 3.09 mW
     - 47.9 mW, 3.09 mW
   * - Placed cells, cell area, hold cells
     - 30,680, 4,629.5 um2, 3,276
     - 30,813, 4,636.8 um2, 3,409
     - 31,029, 4,656.3 um2, 3,625

Trial 2 meets the partition's 10 ps of hold at FF and keeps its clock pins under the slew limit, at 0.70 mW less than the release run's partition. Its skew at SS, 94.0 ps, is 2 ps over release 1.0's 92 ps, which the one SLVT leaf among RVT ones explains at least in part (not traced). No top was built on it.

Trials 3 and 4
--------------

Trial 3 (rel_slice_leaf_3) built commit ``b363b4c`` and passed sign-off with hold +9.4 ps at FF, at a bank macro's address input behind a leaf in RVT. Trial 4 (rel_slice_leaf_4) keeps the memories' leaves in SLVT and passed sign-off with hold +12.9 ps. Both are recorded in ``runs/top_routed_balance.rst``, with the tops built on them.
