Release 1.2.1, second release run
=================================

The first release run of 1.2.1 (``runs/release_1_2_1_run.rst``) ended with the top over the specification's die-area goal, because the partition's outline followed its synthesized area. Commit ``c9645c2`` fixes the partition's core at release 1.2's 206.064 x 103.680 um and lists release 1.2's power sources for the top again.

A fresh clone of ``c9645c2``, beside the specification's lock, with ``build/`` linked to an empty folder, ran ``make signoff RECORD=1`` from 2026-12-29 02:54 UTC on the same machine as the first run (up since 2026-12-28 20:33 UTC)::

    machine: AMD EPYC, 15 CPUs, 47.2 GiB memory
    tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); OpenROAD 26Q2 ; signoff 1.6d
    checkout: c9645c2

The partition's steps passed. The top's power-grid stage then stopped after 26 s (``signoff/rel_top.toml lists other power sources than this grid's``): with the narrower partition the top's floorplan asked for one more row in its north strip (943.0 um2 of top logic, 39 rows where release 1.2 had 38), and the die came out 1,717.632 x 129.060 um, 221,677 um2. Commit ``cd05ce3`` fixes the north strip at release 1.2's 12.420 um; it changes only the top's settings and floorplan script. It was pulled into the same clone, and the remaining steps of ``scripts/signoff_all.sh`` ran from the top's GDS onwards (``/var/cache`` script of the same steps, the top's sign-off beside the layout own checks, the hand-off beside the sign-off own checks). The partition's databases, sign-off and views are those of the first invocation, since no partition input changed. The runs are named rel_slice_release_1_2_1_run_2 and rel_top_release_1_2_1_run_2 in ``runs/runs.csv``.

The partition
-------------

The make log's lines::

    1_synth: 36 s
    2_floorplan: 8 s, digest f1ccbdcc33da
    5_1_global_place: 74 s, digest f92061eee527
    6_1_cts: 95 s, digest d7c4aaa4a2ec
    cts: 0 upper tree nets split
    6_2_global_route: 101 s, digest 70aca1ac812d
    slack repaired ss: setup 9.5 ps (tns 0.0), hold 32.1 ps (tns 0.0)
    slack repaired ff: setup 202.4 ps (tns 0.0), hold 14.5 ps (tns 0.0)
    6_3_detail_route: 2958 s, digest 3899bb609220
    route: 0 nets unrouted, 0 router markers
    6_4_eco: 2951 s, digest 20e38f09709a
    clock leaves: 558 leaf buffers swapped to RVT, 0 kept in SLVT for slew, 0 not SLVT
    eco: 197 of 197 hold endpoints under 15 ps mended ahead of repair
    eco: 0 nets unrouted, 0 router markers
    slack eco ss: setup 32.5 ps (tns 0.0), hold 40.5 ps (tns 0.0)
    slack eco ff: setup 303.3 ps (tns 0.0), hold 13.0 ps (tns 0.0)
    6_final_gds: 3 s, digest 1b6f2346f20b

The floorplan stage printed ``core: fixed outline, synthesized area at 53.0% of it``. Detailed routing held 3 markers in its 5th and 6th iterations and the 7th (stubborn tiles) cleared them. Sign-off::

    SIGNOFF PASS rel_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``slice_gds`` step passed in 6,313 s, ``slice_signoff`` in 764 s and ``slice_views`` in 88 s. Setup +31.7 ps at SS, hold +13.0 ps at FF (+24.7 TT, +40.5 SS); clock insertion 278.6 ps and skew 58.5 ps at SS, port skew 35.3 ps, clock slew 41.4 ps at TT; 31,111 placed cells, 24,699 logic cells, 4,705.7 um2 of cells, 54.4% utilization; drop 0.447% on VDD and 0.308% on VSS, worst at the clock buffers of writeback macros 3 and 2; 47.94 mW at full load, 3.09 mW of it clock and 1.75 mW leakage; mutants 28 of 30 and 20 of 20; lines and branches 100%.

The top
-------

The second invocation's log::

    --- top_gds passed in 3918 s
    --- top_signoff FAILED in 1897 s
    SIGNOFF FAIL rel_top (not signed off): 27 passed; failed: goals; open: drc
    fail pending/die_area_um2: nothing fails under the pending row rel_top:goals:die_area_um2: remove the row
    --- own_checks_layout passed in 1180 s
    --- own_checks_signoff passed in 1849 s
    --- handoff passed in 1639 s
    --- own_checks_handoff FAILED in 59 s
    digests: 0 of 64 outputs the same; first to part: rel_slice/1_synth.v

The top's floorplan printed ``north strip: fixed at 12.420 um (38 rows) where the logic asks 12.960 um; 30.0% of its middle quarter`` and ``core: 1713.312 x 124.200 um, die 1717.632 x 128.520 um``, release 1.2's outline, and its power-grid stage found release 1.2's bump points in the configuration. The die is 220,750 um2 against the goal of at most 221,000, so the goals check failed only because the pending row of the first run still stood. That row was taken out of the clone's ``signoff/pending`` and the sign-off command was run once more on the same databases, with ``--out build/signoff/rel_top_pending`` and no recording::

    SIGNOFF OPEN rel_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    PASS  goals        3 of 3 items passed
    fail rule/M4.W.3: 374 of 'M4 vertical width may not be an even integer multiple of its minimum width' (the tool: row)

The top's make log::

    2_floorplan: 12 s, digest 9337f0c27373
    3_pdn: 4 s, digest ba6fce78490e
    slack routed SS: setup -114.7 ps (tns -1220.4), hold 10.1 ps (tns 0.0)
    slack repaired SS: setup 0.0 ps (tns 0.0), hold 43.8 ps (tns 0.0)
    6_3_detail_route: 1257 s, digest 032eb8ae2a2c
    route: 0 nets unrouted, 0 router markers
    6_4_eco: 1065 s
    eco: 0 nets unrouted, 0 router markers
    vt: 0 cells to SLVT, setup 0.0 ps at SS
    slack SS: setup 0.0 ps (tns 0.0), hold 55.0 ps (tns 0.0)
    slack TT: setup 97.9 ps (tns 0.0), hold 28.3 ps (tns 0.0)
    slack FF: setup 127.6 ps (tns 0.0), hold 12.6 ps (tns 0.0)

Sign-off's figures: setup 0.0 ps at SS (the lockup latches borrow), hold +1.1 ps at FF in capture mode and +1.6 ps in shift mode, both on ``rst_n`` to the first stage of the core reset synchronizer, +13.4 ps in the functional mode (+13.5 ps overall in the first run); clock slew 21.2 ps at TT; insertion 642.2 ps and skew 275.6 ps at SS; 6,780 logic cells (7,049 synthesized), 19,068 placed, 2,157.2 um2 of cells, 86.5% utilization with the partitions; drop 1.543%; 389.27 mW at full load, 1.79 mW of it the top's clock; lines 99.4% and branches 98.6%; mutants 26 of 30 and 19 of 20; 991 writebacks and 999 reports per 1,000 cycles. DRC: 374 M4.W.3 markers, the ``tool:`` row, tried again with sign-off 1.6d; ``make own-nested-macro-pins`` found all 374 on M4 supply pins of the partitions' macros.

The top's hold in the test modes fell from at least +13.5 ps to +1.1 ps. It is positive, and the path is the reset input into its synchronizer under case analysis; it is written down here as a small margin, and the flat timing of both levels gives the same figures.

Own checks
----------

From the logs of ``own_checks_layout``, ``own_checks_signoff`` and ``own_checks_handoff``:

* Scan shift: 8 chains a level, 692 or 693 flops a partition chain and 5,725 to 5,734 a top chain, all shifted through.
* SLVT share: 15.5% of the partition's cells (11.6% of its cell area) and 5.0% of the top's (5.5%), against at most 28%.
* Power ratios: idle cells over full-load cells 6.9% (partition) and 11.4% (top), against 15%; report-only over full load 37.8% and 38.9%, against 45%; memory BIST over full load 95.9% and 94.3%, against 100%.
* Flat timing of both levels: setup 0.0 ps at SS and +127.6 ps at FF (capture), hold +40.5 ps at SS and +1.1 ps at FF (capture; +13.0 ps functional).
* Total drop at 1.25 times full load: VDD 1.25 x (1.543% top + 0.447% partition) = 2.49%, VSS 2.23%, against 3.0%.
* Memory BIST on the final netlists, clock stops, clock edges: passed as in release 1.2.
* ``make own-view-check`` failed: the top's SS view gives ``s_axil_rdata[0]``, ``[2]``, ``[3]`` and ``[4]`` up to 1.25 ps later than the netlist does (latest, rising, ``s_axil_rdata[2]``; earliest 1.13 ps), against its tolerance of 1 ps. Six latest and four earliest values lie over it; every other port, the partition's views and the top's TT and FF views lie within it (worst +0.75 ps at TT). Release 1.2's worst was +0.37 ps. All four are among the 39 outputs whose arcs to ``clk``, through the register clock divider, ``make handoff`` builds from its own measured tables rather than taking them from ``write_timing_model`` (its log: ``arcs: 41 inputs and 39 outputs given arcs to clk``). The cause inside that step was not looked into in this run; the item is listed as ``rel_top_view_outputs``. The own checks of the hand-off SDCs passed.

Pictures of this run: ``runs/rel_slice_release_1_2_1_run_2_routed.png`` and ``runs/rel_top_release_1_2_1_run_2_routed.png`` (``make image-routed IMAGE_WIDTH=1200`` and ``make top-image-routed`` in the clone, after the run).

The clone's only uncommitted changes after the run were ``runs/signoff.csv``, which the recording sign-off runs wrote, and the pending row taken out for the last sign-off run; both are committed with this record.
