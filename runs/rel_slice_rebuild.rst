rel_slice: rebuilt from the frozen RTL, drop and ECO
====================================================

The partition was rebuilt from synthesis to GDS on the frozen RTL (commit ``3d6b427``), with the sign-off power window set to the walks of the workload run. Each rebuild ran the whole flow from the committed scripts (``make gds views``), and each sign-off run the whole configuration.

Drop over the walks
-------------------

With the window on the walks, sign-off's power for the partition rose from 35.9 mW (whole run) to 47.8 mW, and the drop with it::

   drop/VDD   0.701 % (at most 0.6)      M5 straps 0.12 um every 5.4 um (bench copy of the earlier layout)
   drop/VSS   0.60343 % (at most 0.6), 4.22 mV at clkbuf_macro_u_wb_ram2.u_macro4113 (131.706, 38.88)
   drop/VDD   0.58071 %                  M5 straps 0.312 um every 5.4 um (run rel_slice_rebuild_2)
   drop/VSS   0.30029 %, drop/VDD 0.28571 %     M5 straps 0.312 um every 2.7 um (run rel_slice_rebuild_4)

The first widening (0.24 um is not a legal M5 width, so 0.312 um) added cuts where the straps meet the macros' M4 pins and the M6 straps, which brought VDD under the limit. The worst VSS point then sat at the row ends beside the writeback macros, which reached a VSS strap only through up to 5 um of M1 and M2 rail. With straps twice as often, and the macro pin edges still midway between two of them, the drop halved.

Setup of the walk gate
----------------------

The denser grid moved placement, and sign-off then found one endpoint short at SS in func and capture::

   setup/func/SS   -0.010188 ns, rst_n to u_slice_ctrl.u_walk_gate.u_icg/ENA; 1 of 12100 endpoints miss

The reset port opens both root gates combinationally, and the gates sit near the clock pin, about 300 ps ahead of their registers, so that path has the least room in the partition. A timing ECO on the routed database (``flow/eco.tcl``, stage ``6_4_eco``) repairs setup with the functional constraints, in which ``bist_mode`` is held, to a 30 ps margin, since our extraction read the path 15 ps better than sign-off's, and hold to 5 ps. It resized five cells and added two delay cells. Routing only the seven changed nets, the router broke the connectivity of untouched nets around its repairs (``checkConnectivity break`` on a dozen nets), so the ECO removes every signal wire and routes again from the kept guides (about 40 minutes on eight threads). The first such run (rel_slice_eco_1) wrote its database after extraction, which drops the router's patches::

   fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 3.123 um ...
   fail rule/V1.M2.EN.2: 8609 of 'enclosure of V1 by M2 on one side : 5nm'

Written before extraction (rel_slice_eco_2), the partition passes every check::

   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed        0.30029 % VSS, 0.28557 % VDD (at most 0.6)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS rel_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rel_slice_first_route_4
     - rel_slice_rebuild_2
     - rel_slice_rebuild_4
     - rel_slice_eco_2
   * - Setup slack, worst mode at SS (ps)
     - +25.7
     - +17.3
     - -10.2 (one endpoint)
     - +26.7
   * - Hold slack, worst corner (ps)
     - +0.7
     - +3.2
     - +5.2
     - +6.5
   * - Drop VDD / VSS (%, limit 0.6)
     - 0.515 / 0.449 (whole run)
     - 0.581 / 0.603
     - 0.286 / 0.300
     - 0.286 / 0.300
   * - Placed cells / cell area (um2)
     - 31,919 / 4,799
     - 31,428 / 4,754
     - 31,254 / 4,692
     - 31,256 / 4,692
   * - Clock-pin slew at TT (ps, limit 60)
     - 37.2
     - 34.7
     - 37.3
     - 37.2
   * - Power over the window (mW)
     - 35.9 (whole run)
     - 47.8
     - 47.8
     - 47.8
