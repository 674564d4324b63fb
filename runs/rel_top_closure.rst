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

A scripted ECO stage (``make top-eco``, ``flow/top/eco.tcl``) now follows detailed routing. It reads parasitics that a separate session extracted with the cut resistances, repairs slew with a 10% margin and setup with capture mode's constraints at SS, places only new and resized cells, and routes again the nets of changed cells and of the router's markers. The first version extracted in the same session. That dropped the router's patches from the database in memory, so the reroute started with 375,000 markers and broke a net's connectivity. With the parasitics read from a file, 117 nets were routed again in 20 minutes and no marker was left (run rel_top_eco_1, commit ``36cfd70``).

Not checked
-----------

Flat timing of rel_top_route_6 and the sign-off run of rel_top_eco_1 are in the run table and the README once they have run. The views' setup and hold values carry no on-chip variation for the paths inside the partition (OpenSTA's model writer leaves the derates out), so the top's sign-off reads the slice edge more optimistically than flat timing.
