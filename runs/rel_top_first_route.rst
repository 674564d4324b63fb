rel_top: first route to GDS and full sign-off
=============================================

The top went from its placed database through the balanced trunk and the tree below its taps, global and detailed route on M1 to M7, fill, extraction at each corner and the GDS merge with the partition's layout, and then through the whole ``signoff`` configuration on four threads in 60 minutes (run rel_top_first_route_1, flow scripts of the working tree after commit ``36cb76d``).

First run
---------

It ended in SIGNOFF FAIL with 20 checks passing. Equivalence, LVS, routing, crossings, coverage, mutants, power, corners and the constraint checks passed. The failures were these::

   structure  33 unread inputs and 2 constant outputs not listed (AXI4-Lite prot, strobe and data bits the register map leaves unused)
   grid       82 supply pins are on no net of their kind: clk_tap_stage1_buf/VDD ...
   ir         the current of clk_tap_stage1_buf ... cannot be counted
   slack      output_setup/func/SS -7.8 ps to scan_out[0]; hold/func/FF -26.5 ps, rel_scope[1] to u_release.entry_scope;
              output_hold/func/FF -26.2 ps, u_slice0/wb_data[41] to sl0_wb_data[41]; hold/shift/SS -122.5 ps,
              s_axil_awaddr[9] to u_registers.write_address[9]
   electrical slew/func/SS 45 pins over; worst g_scan_partition[4].g_scan_chain[0].u_lockup.u_latch/Q 0.428 ns (at most 0.32)
   clocks     slew/func/TT 77.2 ps (at most 60) at g_scan_partition[3].g_scan_chain[1].u_lockup.u_latch/CLK; 9 of 1539 pins over
   gatesim    12 of 24: walker.sv:535 assertion failed in the partition before its reset had arrived
   drc        V6.S.1-2-3: 43242 markers in the grid's M2 to M7 via stacks
   levels     rel_slice is OPEN (mutants, record)

Causes and fixes
----------------

* The trunk's buffers are placed by the floorplan script and kept dont_touch, which ``global_connect`` skips, so their supply pins stayed unconnected and the drop analysis could not count them. The final stage now clears dont_touch and connects every cell.
* The via stacks from the rails to M7 took the default cut pitch. They now take the deck's spacing, as the M6 to M7 connections of the partition's grid already did.
* The lockup latches on each partition's gated clock were spread by placement, and their clock and scan output nets ran long. They now stand in slots beside their partition's clock gate.
* Hold at the ports and in scan shift was repaired only with the flow's constraints at SS and FF. Ports held to the mean clock arrival miss hold at TT first, and in shift the port clock reaches the register domain through the multiplexer. Hold repair now runs a session for each of FF and TT with the flow's constraints and for each corner in scan shift.
* The gate-level runs of the top start from random state, and the walker's assertion fired before the partition's reset had come through its input stages. The slice's assertions now wait for the first reset.
* The top scan chains end at their flop nearest the centre ports, but the port buffer, and the buffers that timing-driven placement had put before it, stayed where placement had left them near the east partition's lockup latch. The last scan net ran out to them and back, 1 ns at SS. Stitching now moves those buffers under the port.

Second and third routes
-----------------------

With those fixes, the second route (rel_top_route_2, flow report only) met setup at SS by 10.8 ps, and the third (rel_top_route_3, partition of run rel_slice_rebuild_2) went through the whole sign-off configuration: SIGNOFF FAIL with 26 checks passing. DRC, LVS, grid, clocks (clock-pin slew 57.4 ps at TT), electrical, crossings, gate-level simulation and mutants pass. What is left::

   ir     drop/VDD 2.9361 % (at most 1.8), 20.6 mV at u_slice5 (1180.87, 59.913)
          drop/VSS 2.8071 % (at most 1.8), 19.7 mV at u_slice2 (536.76, 59.913)
   slack  hold/func/SS -0.005863 ns, u_slice6/sts_rpt_event to u_east_status_stage.sts_rpt_event_out[2]_reg/D; 2 of 7523 endpoints miss
          output_setup/capture/SS -0.009201 ns, rst_n to relack_valid
   levels rel_slice is OPEN

The drop analysis feeds each partition's current in at the middle of its M6 straps. Our own estimate (``make top-ir``, 2.87%) matched sign-off's figure, so we used it to rank grid variants on the floorplan database (partitions at 48 mW):

.. list-table::
   :header-rows: 1

   * - M7 width / pitch (um)
     - M8 width (um)
     - M9 width (um)
     - VDD / VSS drop (%)
   * - 0.544 / 5.4
     - 1.6
     - 1.6
     - 2.87 / 2.51
   * - 0.544 / 5.4
     - 1.6
     - 4.0
     - 2.57 / 2.23
   * - 1.088 / 5.4
     - 1.6
     - 1.6
     - 2.41 / 2.12
   * - 1.632 / 5.4
     - 1.6
     - 4.0
     - 1.90 / 1.53
   * - 2.176 / 5.4
     - 2.0
     - 4.0
     - 1.53 / 1.19
   * - 1.088 / 2.7
     - 2.0
     - 4.0
     - 1.43 / 1.43

The last is now the top's grid. A trial of it reached global route, which took 948 s against 86 s before, since M7 is then nearly all supply; the trial was stopped there. The repairs also keep 20 ps of setup and hold margin, since the routed and extracted top lost about 18 ps of setup and 11 ps of hold at SS against the global route's estimate.

A sign-off run of the same top with the partition's later views (rel_slice_eco_1), stopped after its timing checks, showed how far the boundary moves when the partition is laid out again: setup -23.8 ps from ``sl7_wb_ready`` into the partition and hold -6.5 ps at ``sl3_secd_valid`` at FF. The top therefore has to be run again from its clock tree on the final partition views.

Flat timing
-----------

Our flat timing script read both levels' final netlists and parasitics (top of rel_top_route_3, partition of rel_slice_eco_2) in sta, one corner a session::

   FAIL func SS: setup WNS -125.1 ps, hold WNS 6.4 ps
   PASS shift SS: setup WNS 4209.9 ps, hold WNS 6.9 ps
   FAIL func FF: setup WNS 190.8 ps, hold WNS -19.6 ps

Both misses start at top ports (``sl7_wb_ready`` for setup, ``sl2_rpt_set[6]`` for hold). Flat, the ports' budgets are placed by the mean clock arrival over every register of both levels, 948 ps at SS, where the partitions' flops dominate, and not over the top's own registers and partition pins (830 ps), so the reference moves by about 120 ps. Only the worst path of each mode and corner was read, so paths between registers were not examined one by one.
