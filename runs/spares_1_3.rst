Spare cells for release 1.3: development runs
=============================================

Release 1.3 adds spare cell groups to both levels after detailed placement (plan, section Spare cells). These runs were made on 2026-12-28 on our build machine, each level started from release 1.2's own databases up to detailed placement (``build/`` a copy of release 1.2's release build), so every stage before the spares is release 1.2's byte for byte. None of them is a release run.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Run
     - Commit
     - What it is
   * - rel_slice_spares_1
     - ``51e96a0``, the ECO again at ``6573c12``
     - Partition with the first group placement (19 groups, two of them low in the channel of banks 0 and 1), to the ECO stage, which failed
   * - rel_slice_spares_2
     - ``0c69f6b``
     - Partition with the channels' lower halves kept out (22 groups)
   * - rel_top_spares_trial_1
     - working tree between ``51e96a0`` and ``6573c12`` (the chain with repeaters), the ECO of ``6573c12``
     - Top on release 1.2's partition views, first group placement (55 groups), spare flops of the strips on a chain from group to group, to GDS and sign-off
   * - rel_top_spares_trial_2
     - ``2335096``
     - Top on release 1.2's partition views, 56 groups, spare flops of the strips on spines

The top trials read release 1.2's partition views and GDS, because the partition's new views were not ready; their layouts are not release 1.3's top.

Spare stage
-----------

The stage's own lines::

    rel_slice_spares_1: spares: 19 groups (19 full, 0 small), 646 spare cells, 81.4 um2; logic within 35.2 um of a group
    rel_slice_spares_2: spares: 22 groups (22 full, 0 small), 748 spare cells, 94.3 um2; logic within 35.2 um of a group
    rel_top_spares_trial_2: spares: 21 groups on the north spare clock spine of 17 buffers
                            spares: 26 groups on the south spare clock spine of 17 buffers
                            spares: 56 groups (4 full, 52 small), 864 spare cells, 95.2 um2; logic within 35.1 um of a group

The stage takes 3 to 10 s. Its first version let candidate centres lie just outside the core at its north and east edges (two groups of the partition at x = 208.7 um, beyond the core's 208.2), which the second version no longer allows.

Clocks of the top's spare flops
-------------------------------

A spare flop first took the clock branch of its nearest register at both levels. In the partition that is always a register a few um away, and the tree builder took the 76 spare flops into the always-on (4), filter (44) and walk (28) branches. In the top the nearest register of a south-strip group lies in the north strip, past a partition, and the tree builder hung those flops on leaves of the broadcast stages' taps. On placement estimates after the tree stage (our clock-pin slew script at SS)::

    slew spare_g12_SDFHx1_0/CLK    348.5 ps  clkbuf_3_5_0_clk_tap_stage0, 175.4 um away
    slew clock_running[1]_reg/CLK   83.5 ps  clkbuf_3_5_0_clk_tap_stage0, 72.2 um away

Moving only the south strip's flops to a chain of their own left the north strip's far groups on the stage taps, which then gave the stages' own registers 280 ps. With both strips' far groups (a register more than 40 um off) on chains from group to group, with a repeater every 60 um, the spare flops read at most 58.9 ps and the design's registers no more than before. The chain was deep, though: after routing (rel_top_spares_trial_1) the final report read::

    skew SS: mean latency 616.0 ps, 328.3 to 1772.1 ps over 1479 registers

so the last flops of a chain were clocked about 1.16 ns after the top's mean register, too late to serve a fix on a timed path. The spine of rel_top_spares_trial_2 replaces the chain.

ECO stages
----------

rel_slice_spares_1 routed cleanly (``route: 0 nets unrouted, 0 router markers``), but the ECO's full re-route left one marker::

    eco: marker violation type: Metal Spacing srcs: net:VSS net:net3270 bbox = (24.3720, 63.1970) - (24.3900, 63.2110) on Layer M3

It lies just below the channel of banks 0 and 1, where the first placement had put two groups (at y = 68.3 and 73.7 um) among the pair's SRAM interface and hold buffers, and ``net3270`` is a scan enable net of 33 row buffer flops. Routing that net again on its own in the ECO session, twice, gave the same marker, so that repair was taken out again, and the groups now stay out of the lower half of every pair's channel (rel_slice_spares_2).

rel_slice_spares_2 then stopped one stage earlier, at the detailed route, on a marker of the same kind elsewhere::

    route: marker violation type: Metal Spacing srcs: net:VSS net:net3293 bbox = (140.4720, 45.3290) - (140.4900, 45.3430) on Layer M3

This one lies in the crossbar band, on the M3 pad of the grid's via stack where the VSS rail at y = 45.36 um meets the M5 strap at x = 140.38 um, with no spare group near. Both markers are a signal wire on M3 against such a pad, in places that the spares only touched by moving the placement, and release 1.2's routes had none. So the groups' places are not their whole cause, and the routing stages need a repair of their own for such a marker. On rel_slice_spares_2's failed database, a session that routed again every net with a pin within 3 um of the marker (184 nets) came out clean after eight passes of the router (655, then 271 markers, down to ``fix2: 0 markers``, about 40 minutes on 6 threads beside other runs). The routing stages of both levels now end with that repair (``reroute_markers`` in ``flow/route_check.tcl``, up to two rounds) before their check; on the failed database's report it picks the same 184 nets. No build has yet run through it.

In rel_top_spares_trial_1 the top's ECO stopped in its setup repair::

    slack extracted SS capture: setup -11.7 ps (tns -14.8), hold 61.1 ps (tns 0.0)
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The same session with ``repair_timing -skip_buffer_removal`` repaired to 0.0 ps (the lockup latches borrow) and routed with no marker, and the top's ECO now repairs without buffer removal.

Partition clock tree
--------------------

The tree stage now splits any upper tree net that also clocks registers, the attempt that ``signoff/pending`` named for ``rel_slice_clock_skew``. In rel_slice_spares_1 the new tree hung no register on an upper net (``cts: 0 upper tree nets split``), and the ECO swapped every leaf to RVT::

    clock leaves: 568 leaf buffers swapped to RVT, 0 kept in SLVT for slew, 0 not SLVT

so the SLVT leaf that clocked its register 16 ps early in release 1.2 is gone from this tree.

The spines of rel_top_spares_trial_2 brought the latest spare flop from 1,772 to 1,176 ps at SS (final report, 6_final_SS)::

    skew SS: mean latency 606.1 ps, 331.4 to 1176.4 ps over 1484 registers

That is still 570 ps after the top's mean register, from the feed's place at the east core tap and up to nine spine buffers in series. A spare flop at a spine's far end therefore needs its clock moved, or the fix's timing must allow for it. This is a weakness of the spare plan that is not closed. Feeding each spine from the taps nearer its ends is the next step, and no build of it was made. The trial routed with no marker after detailed route and ECO, with setup 0.0 ps (latches borrow) and hold +54.7 ps at SS, +17.0 ps at FF, by the top's own reports.

Top sign-off with spares
------------------------

``make top-signoff`` on rel_top_spares_trial_1 (chains, release 1.2's partition) passed 26 checks, among them ``constrained`` (``check_setup`` clean with the clocked spare flops), ``clocks`` (clock-pin slew 37.6 ps at TT, within 60), ``equiv``, ``gatesim``, ``lvs``, ``electrical`` and ``slack`` (setup 0.0 ps at the lockup latches, hold +19.1 ps). ``levels`` and ``record`` failed because the trial's build holds no partition sign-off run, and DRC was open on the M4.W.3 ``tool:`` row (366 markers). Its clock skew read 1.44 ns, from the chains' last flops.

Not run yet
-----------

A partition build through the new marker repair, the top on the new partition, both levels' sign-off and own checks (``make own-spares`` and ``make own-latch-margin`` have run only on test databases and release 1.2's sign-off build), the DRC draws of release 1.3's GDS and the release run of 1.3. ``make own-latch-margin`` on release 1.2's sign-off build reads, at SS, setup +19.2 ps without the lockup latches in func, capture and bist (from ``sl7_tagr_scope[111]``) and +5,595.3 ps in shift, and a largest borrow of 2.9 ps of a 600.3 ps limit, which matches sign-off's worst setup in every mode.

A local ``.ci/run`` on a clean clone of ``f0f242b`` passed 6 of 6 steps.
