Hand-off of release 1.2 on release 1.1's layout
================================================

Release 1.2 changes no layout, so its hand-off work was tried on a copy of release 1.1's release build (commit ``b5ce510``, runs rel_slice_release_1_1_2 and rel_top_release_1_1_2) on 2026-12-27, with the hand-off scripts of the head of main at the time. The trial views are named handoff_1_2_views. This record is not the release run of 1.2, which ``runs/release_1_2_run.rst`` records.

Timing views
------------

Release 1.1's top view had no arcs on 115 of its 6,980 pins: the AXI4-Lite ports and ``rst_reg_n``, on ``clk_reg``, and ``test_mode`` and ``scan_en``, held by case analysis. ``write_timing_model`` turns a path end into an arc only when the capturing clock is defined on a port, and ``clk_reg`` is generated at the clock multiplexer. The tool measures those margins all the same, so ``flow/handoff/view_arcs.py`` now writes the arcs from the slack figures of the same session (the period less the derated setup slack against an ideal ``clk`` edge, and the negative of the derated hold slack). On every pin that the tool did give arcs, these figures give back its values to 0.000 ps, so both come from one method. The two static pins are timed with the other held at 0, which keeps the clock multiplexer on its functional input::

    arcs: inputs checked against write_timing_model to 0.000 ps
    arcs: 41 inputs and 39 outputs given arcs to clk: rst_reg_n, s_axil_araddr[*], s_axil_arready, ...
    untimed: 35 pins with no timing path: s_axil_arprot[*], s_axil_awprot[*], s_axil_bresp[*], s_axil_rresp[*], s_axil_wdata[*], s_axil_wstrb[*]
    clock insertion: max rise 350.8 to 660.1 ps; max fall 377.6 to 706.6 ps

A first version took a slack of exactly 0 as a figure and gave the 33 inputs that nothing reads (``s_axil_wdata[31:8]``, ``s_axil_wstrb[3:1]`` and both ``prot`` buses) a setup value of one period. OpenSTA reports 0, not infinity, for a port with no path. Such a pin now fails the step unless ``flow/handoff/rel_top.untimed`` lists it with its reason.

The clock pin's insertion now counts the partitions' own, which ``write_timing_model`` leaves out of a macro view, so the top's maximum rose from the partitions' clock pins (350.8 ps rising at SS) to their registers (660.1 ps). The falling insertion at SS is 706.6 ps, not twice the rising one. The partition's insertion was already complete and is unchanged.

The single view of each level gave each output one table per edge, from its latest arrival, so its earliest arrival came out late. Timed against the netlist by ``make own-view-check`` without early views, release 1.1's views gave it late by 7.2 to 27.8 ps at the partition and 5.2 to 87.8 ps at the top (``rel_ready`` at SS), which is hold margin that a chip's receivers do not have. Each level now has an early view whose tables are moved down by each output's own gap. A first try built the top's early view with the partition's late view inside and still missed by up to 27.8 ps at the slice-edge outputs, so the top's session now reads the partition's early view with ``read_liberty -min``.

``make own-view-check`` on the trial views, per level and corner (worst difference, view less netlist, with its port)::

    rel_slice SS/TT/FF  setup, hold, latest, earliest, clock: 0.00 ps
    rel_top SS  setup 0.00, hold 0.00, latest +0.37 (s_axil_rdata[0]), earliest +0.33, clock 0.00
    rel_top TT  setup 0.00, hold 0.00, latest +0.23, earliest +0.20, clock 0.00
    rel_top FF  setup 0.00, hold 0.00, latest -0.16 (s_axil_rdata[27]), earliest -0.15, clock 0.00
    PASS view check: 0 of 6 levels and corners failed, early libraries read with -min

The check compares at no added load, because OpenSTA does not add a port's ``set_load`` to a net with parasitics. On ``relack_id[1]`` at SS the driver saw 15.4 fF with 1.44 and with 11.52 fF on the port, and 23.0 fF with no wire delay with 23.04 fF. A first run of the check at 5.76 fF read the top's outputs up to 4.4 ps early for that reason (``reg_phase`` at FF, 17 ps at 23 fF). The bad-input runs fail as they must::

    FAIL rel_slice SS setup: worst -20.00 ps at cfg_enable fall, tolerance 0.1 ps; ...
    FAIL rel_slice SS setup: worst +61.38 ps at scan_en rise, tolerance 0.1 ps; ...  (the view before its derates)

DRC draws
---------

Sign-off's DRC checks a block of more than 36 windows on a draw of them, 49 of 242 at the partition and 448 of 2,236 at the top, and ``--seed`` draws others. It ran alone (``signoff run ... --only drc --seed N``, each with its own ``--out``) on release 1.1's GDS of each level with seeds 1 to 8, beside other work, three or four at a time on two to four threads each. ``runs/drc_draws/`` holds every window drawn (``windows.tsv``), every marker of a judged rule (``markers.tsv``) and the markers of the stock rules by rule (``summary.txt``), written by ``scripts/drc_draws.py``, with the release run's own draw as seed 0.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``rel_slice``
     - ``rel_top``, M4.W.3 markers
   * - 0 (release run)
     - pass
     - 392
   * - 1
     - pass
     - 406
   * - 2
     - pass
     - 600
   * - 3
     - pass
     - 510
   * - 4
     - pass
     - 426
   * - 5
     - pass
     - 558
   * - 6
     - pass
     - 570
   * - 7
     - pass
     - 658
   * - 8
     - pass
     - 426
   * - Windows covered by the nine draws
     - 151 of 242
     - 1,648 of 2,236

No draw found a marker of any rule but M4.W.3, which is the ``tool:`` row of the top. ``make own-nested-macro-pins`` run on each draw's markers found every one on an M4 supply pin of a macro inside a partition (2,566 distinct markers over the nine draws). Each top draw took about 40 minutes and each partition draw about 8 to 10.

Constraints
-----------

Every mode SDC of both levels sources the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which refers the port budgets to the register whose clock arrival lies nearest the mean. A first version chose one register for each mode with SS, TT and FF loaded together in one session. Its figures matched the project's own constraints read in the same way, but with several corners loaded OpenSTA gave the top figures that are not sign-off's (in func, setup -44.8 ps at SS and hold -202.2 ps at FF, against 0.0 and +14.8 ps one corner at a time), and a register chosen across corners differs from the one that sign-off chose at each. The hand-off SDC is therefore written for each mode and corner, from an openroad session on the final database at that corner, as sign-off's timing session reads it. It chose exactly the registers that sign-off's own sessions chose, for example ``u_release.tail_pointer[1]_reg`` at SS, ``u_east_status_stage.cmd_done_out[3]_reg`` at TT and ``report_count[124]_reg`` at FF for the top's ``clk_core`` in func. The text is the mode file with the sourced files written in, the register written in by name, the clocks propagated, and the early ``return`` of the top's shift mode turned into an ``else``, since ``read_sdc`` allows no ``return`` outside a proc.

``make handoff-sdc-check`` reads each of the 24 SDCs in a plain ``sta`` with the kit's Liberty of its corner and the hand-off's netlist, parasitics and partition view alone, and compares it with the own constraints read on the final database. All 24 passed: the same worst setup and hold slack, the same slack at every timed port (largest difference 0.000 ps), and the same constraints as resolved, line for line (2,756 lines at the partition, about 20,960 at the top). Worst slack in ps, own and hand-off alike::

    level      mode     corner  setup     hold
    rel_slice  func     SS      17.3      49.4
    rel_slice  func     FF     314.7      12.9
    rel_top    func     SS       0.0      68.4
    rel_top    func     FF     228.4      14.8
    rel_top    shift    SS    4372.9      68.4
    rel_top    capture  FF     118.8      14.8

The timer gives a port without a timing path an odd slack that differs between openroad and sta (``scan_en`` read none in one and -910.0 ps in the other), so such ports are counted and shown rather than compared: three at the partition (``bist_mode`` and the held test pins) and the 35 untimed pins of the top in shift and capture. A copy that still sources a missing ``sdc.tcl`` fails::

    FAIL rel_slice func SS, hand-off SDC: sta did not read .../rel_slice_func_SS.sdc: Error: rel_slice_func_SS.sdc, 50 couldn't read file "/nonexistent/sdc.tcl": no such file or directory

make signoff on the same build
------------------------------

``make signoff`` (without ``RECORD``) then ran from 19:19 to 21:09 UTC on the copy of release 1.1's build at commit ``b31704b``, so every stage was up to date and only the sign-off runs, the own checks and the hand-off ran. Its log now opens with the machine and ends with the digests::

    machine: AMD EPYC, 15 CPUs, 47.2 GiB memory
    tools: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); OpenROAD 26Q2 ; signoff 1.6d
    checkout: b31704b
    --- slice_signoff passed in 678 s
    SIGNOFF PASS rel_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --- slice_views passed in 67 s
    --- top_signoff passed in 1979 s
    SIGNOFF OPEN rel_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    --- own_checks_layout passed in 837 s
    --- own_checks_signoff passed in 1772 s
    --- handoff passed in 1764 s
    --- own_checks_handoff passed in 59 s
    --- digests passed in 17 s
    digests: 64 of 64 outputs the same; none parts
    10 passed, 0 failed

The partition's views were written again, because the new sign-off run rewrote the parasitics that they depend on, and came out byte for byte as before. ``make handoff`` now takes about 29 minutes, against 13 in release 1.1's release run, most of it in the 24 constraint sessions and their check.

Not run here
------------

The release run of 1.2, ``make signoff RECORD=1`` from a fresh clone with ``build/`` empty, which also rebuilds both layouts, was made afterwards and has its own record (``runs/release_1_2_run.rst``). Everything above ran on a copy of release 1.1's build.
