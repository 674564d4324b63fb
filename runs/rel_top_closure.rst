rel_top: closure on the final partition
=======================================

The third route of the top (rel_top_route_3) failed sign-off on the drop, on two small slack misses and on its boundary with the final partition. This record covers the runs that followed, all on the partition of run rel_slice_eco_2.

Grid
----

The wide M7 grid that our drop estimate had chosen (1.088 um every 2.7 um) made global routing take 948 s against 86 s. The straps brought a via stack down to the M2 rails every 1.35 um along each row, and in the north strip those stacks blocked M3 to M6 for the top's own logic. Global routing kept disabling the clock's non-default rules one net at a time to clear the overflow.

Only the partitions need the dense M7, because their current enters at their M6 straps. The partitions' macro grid now carries M7 at 1.088 um every 2.7 um, and the core grid keeps 0.544 um every 5.4 um over the strip. Global routing then took 23 s (run rel_top_route_4, stopped in detailed routing). Our estimate read 1.48% (VDD) and 1.33% (VSS), and sign-off read 1.51% and 1.33% against the 1.8% limit:

.. list-table::
   :header-rows: 1

   * - Run
     - M7 over the partitions / over the strip (um)
     - Drop VDD / VSS (%)
     - Global route (s)
   * - rel_top_route_3
     - 0.544 every 5.4 / the same
     - 2.94 / 2.81
     - 86
   * - trial of commit ``fcf0f43``
     - 1.088 every 2.7 / the same
     - 1.43 / 1.43 (own estimate)
     - 948
   * - rel_top_route_6
     - 1.088 every 2.7 / 0.544 every 5.4
     - 1.51 / 1.33
     - 23 (111 with repair)

Partition views and the top's balance
-------------------------------------

The partition's timing views were written from OpenROAD's own extraction, which has no cut resistance. Sign-off extracts with the platform's cut resistances, and with its parasitics the partition's register clock came 40 ps later at FF (184.5 ps against 221.2 ps at ``u_rpt_in.slot_set[1][6]_reg``). The top therefore read hold at the slice edge about 50 ps better than flat timing. The views are now written from the parasitics of the partition's sign-off run, one corner a session, and ``make signoff`` signs off the partition before it writes them.

With those views the top was balanced to the view's longest clock path, 476 ps at SS. The partition's own port budgets count from the mean arrival of its registers, 411 ps, so the top's registers and its port budgets stood 65 ps late, and the slice inputs missed setup by 18 ps after the tree (rel_top_route_5, stopped there)::

   Startpoint: sl7_tagr_scope[51] (input port clocked by clk_core)
   Endpoint: u_slice7 (rising edge-triggered flip-flop clocked by clk_core)
     1048.5 ^ u_west_command_stage.reset_out_n_reg/CLK
     1509.9   data arrival time
     -207.0   library setup time
      -18.3   slack (VIOLATED)

The top now balances to the midpoint of the view's shortest and longest clock path, which is within 5 ps of the partition's own mean at SS, TT and FF. The slice outputs had 500 ps of setup to spare and the status paths 600 ps, so nothing else moved close to its limit.

Sign-off of rel_top_route_6
---------------------------

Run rel_top_route_6 (commit ``ac9881e``) went through the whole configuration in about an hour on six threads. Setup at the slice inputs came out at +8.3 ps (``sl0_tagr_scope[51]``), hold at +2.7 ps at FF, and the clock-pin slew passed. It failed on three items::

   slack       output_setup/capture/SS: -0.002961 ns, rst_n to rel_ready
   electrical  slew/func/SS: 1 pins over; worst _11861_/B 0.3273 ns (at most 0.32)
   routing     rules/Metal_Spacing/M3: 1, VSS and net11718 at 867.105 124.716 um

The drop passed, so its pending row had to go. The flow repairs timing with its own constraints, which leave capture mode's reset bypass out, and the router left one spacing marker against a supply via stack in the strip.

ECO
---

A scripted ECO stage (``make top-eco``, ``flow/top/eco.tcl``) now follows detailed routing. It reads parasitics that a separate session extracted with the cut resistances, repairs slew with a 10% margin and setup with capture mode's constraints at SS, places only new and resized cells, and routes again the nets of changed cells and of the router's markers. The first version extracted in the same session. That dropped the router's patches from the database in memory, so the reroute started with 375,000 markers and broke a net's connectivity. With the parasitics read from a file, 117 nets were routed again in 20 minutes and no marker was left (run rel_top_eco_1, commit ``36cfd70``). The same stage then stopped twice, in rel_top_route_7 and in a run from a clean checkout, at a scan flop's SE pin without an access point (DRT-1231) on a net it had not touched. The stage now removes every signal wire and routes again from the guides, as the partition's ECO does.

Sign-off of rel_top_eco_1
-------------------------

The ECO's database went through the whole configuration again. Slack, electrical, routing, clocks and the drop all passed, 26 checks in all: setup 0.0 ps at SS, where the lockup latches borrow, +8.3 ps at the slice inputs, hold +2.6 ps, clock-pin slew 52.5 ps at TT, and drop 1.51% (VDD) and 1.33% (VSS). The run still ended in SIGNOFF FAIL, on DRC and on two pending rows (drop and slack) that its own results had made stale::

   drc  rule/M4.W.3: 358 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        rule/M7.W.2: 1201 of 'Max. horizontal width of M7 : 640nm'

M7.W.2 is the top's own grid. The deck allows M7 640 nm wide at most, and the dense straps over the partitions were 1.088 um wide. Commit ``1f51aeb`` puts two 0.544 um straps in the place of each one (1.52% and 1.48% in our estimate).

The M4.W.3 markers lie on the partition's M4 to M5 via pads on the supply pins of its macros, 96 nm tall, one every 0.768 um. In the partition's own DRC the macros are read as their LEF pins, and each pad merges into a pin 16.6 um long. The top's DRC reads the same macros, inside the partition's GDS, as empty cells, so each pad stands alone. That is the sign-off command's reading, so the item stands as a ``tool:`` row, and ``make own-nested-macro-pins`` checks that every marker lies on a macro supply pin. All 358 did. Moved 0.4 um north, the check failed on all 358.

Flat timing and own checks
--------------------------

Flat timing now reads the top's constraints as its sign-off run resolved them, so the port budgets count from the same register. On rel_top_eco_1 with rel_slice_eco_2::

   FAIL func SS: setup WNS -20.6 ps, hold WNS 15.6 ps
   PASS shift SS: setup WNS 4209.7 ps, hold WNS 10.1 ps
   FAIL func FF: setup WNS 191.4 ps, hold WNS -7.9 ps
   FAIL shift FF: setup WNS 4566.4 ps, hold WNS -16.4 ps

Capture and bist read as func. Every miss sits at a slice-edge input (``sl0_tagr_scope[51]`` for setup, ``sl4_rpt_dirty`` for hold), about 29 ps (setup) and 18 ps (hold) worse than the top's sign-off read through the view. We wrote a view with derates of 0.8 and 1.2 as a test, and its values did not change, so ``write_timing_model`` ignores ``set_timing_derate``. The top therefore times the partition's clock and data paths behind each pin without their on-chip variation. The views need those values with the derates added, and the top then needs a new run from its clock tree.

The other own checks pass on these runs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Power ratios, partition
     - idle 6.3%, report-only 37.1%, memory BIST 95.5% of full load
   * - Power ratios, top
     - idle 10.3%, report-only 38.0%, memory BIST 94.0% of full load
   * - Drop at 1.25 times full load
     - 2.25% VDD, 2.04% VSS against 3%
   * - M4.W.3 markers on macro pins
     - 358 of 358

The power check now takes every pin's activity from the netlist simulation (60,804 pins at the top, 116,405 in the partition, against 76.9% of the top's before). Its full-load macros now come from a window of the walks, the same part of the run as sign-off's power. Averaged over the whole workload run, they had made memory BIST read 108.7% of full load.

Sign-off of rel_top_route_7
---------------------------

Run rel_top_route_7 (flow of commit ``a159855``: the narrower M7 straps, and the ECO stage routing every net again) went through the whole configuration on ten threads in 25 minutes and ended in SIGNOFF OPEN, its figures recorded in ``runs/signoff.csv``::

   OPEN  drc   rule/M4.W.3: 366 of 'M4 vertical width may not be an even integer multiple of its minimum width' [open: tool: ...]
   SIGNOFF OPEN rel_top (not signed off): 28 passed; open: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - rel_top_route_6
     - rel_top_eco_1
     - rel_top_route_7
   * - Setup at SS, slice inputs (ps)
     - +8.3
     - +8.3
     - +13.6
   * - Capture-mode output setup at SS (ps)
     - -3.0
     - passes
     - +4.5
   * - Hold (ps)
     - +2.7
     - +2.6
     - +1.8
   * - Drop VDD / VSS (%)
     - 1.51 / 1.33
     - 1.51 / 1.33
     - 1.54 / 1.47
   * - DRC rules failing
     - M7.W.2, M4.W.3
     - M7.W.2, M4.W.3
     - M4.W.3 (tool row)

All 366 M4.W.3 markers lie on macro supply pins (own check). Flat timing on this run reads setup -22.6 ps at SS (``sl0_tagr_scope[51]``) and hold -6.9 ps at FF (``sl4_rpt_valid``), -13.2 ps in shift, the same picture as on rel_top_eco_1. The own power check reads idle 10.3%, report-only 38.0% and memory BIST 93.9% of full load at the top, and the total drop is 2.28% (VDD) and 2.22% (VSS) against 3%.

Not checked: DRC ran on 448 of the die's 2,236 windows, as sign-off samples them.
