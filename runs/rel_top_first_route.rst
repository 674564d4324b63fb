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
