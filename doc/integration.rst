Sabahel-REL integration notes
=============================

Sabahel-REL reaches the chip as one hard block, ``rel_top``, with the eight ``rel_slice`` partitions placed inside it in a row. The die is 1,717.632 by 128.520 um. Each partition has an outline of 210.384 by 108.000 um, its 206.064 by 103.680 um core plus a 2.16 um margin. The block holds 104 memories, takes one clock pin at 800 MHz and one supply pair (VDD and VSS), and is fed from bumps of its own. Its behaviour at the ports and registers is given in the Sabahel-REL interface specification, and these notes cover what the chip needs to place, time, test and power it.

The block is not signed off. ``rel_slice`` has SIGNOFF PASS, while ``rel_top`` has SIGNOFF OPEN on one DRC rule (see Sign-off status).

Hand-off
--------

``make handoff`` writes the views of both levels to ``build/handoff/``. A manifest there names the script that wrote each file and the run that the file comes from.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``rel_slice``
     - ``rel_top``
   * - Layout
     - GDS
     - GDS, with the partition's layout merged in
   * - Abstract
     - LEF
     - LEF
   * - Timing
     - Liberty at SS, TT and FF, late and early, with the partition's on-chip variation in its setup and hold values
     - Liberty at SS, TT and FF, late and early, with the top's on-chip variation in its setup and hold values
   * - Netlist
     - Final netlist, with and without supply pins
     - Final netlist, with and without supply pins
   * - Parasitics
     - SPEF for each corner
     - SPEF for each corner
   * - Constraints
     - SDC for each of the modes func, shift, capture and bist at SS, TT and FF
     - SDC for each of the modes func, shift, capture and bist at SS, TT and FF
   * - Pins
     - The frozen slice-edge pin order
     - 
   * - Test
     - Scan chain definitions
     - Scan chain definitions
   * - Power
     - Power and IR drop reports
     - Power and IR drop reports
   * - Spares
     - Spare cell list
     - Spare cell list

The memories (``fakeram_256x64`` and ``fakeregfile_64x64``) are empty cells in the GDS of both levels, because the kit's memory models have no layout. The decks read them as black boxes. The partition's abstract blocks all layers that the partition uses (M1 to M6) over its whole outline, and a parent can route across it on M7 and above only.

The partition's timing views are written one corner a session from the parasitics of its sign-off run, with the clock as the only constraint (no driving cell, uncertainty or derate). OpenSTA's ``write_timing_model`` leaves ``set_timing_derate`` out of the setup and hold values. ``flow/view_derates.py`` therefore adds to each input's setup and hold values what the partition's own derates cost behind that pin. These derates are 5% on cells and nets and 10% on the memories, whose models are typical only. Behind ``tagr_scope[51]`` at SS, for example, they add 43.4 ps of setup and 35.5 ps of hold. Clock-to-output arcs are left as written, and the user must derate them as cell arcs, as ``rel_top`` does with its derates of 0.95 and 1.05.

Each level has two Liberty views a corner, ``NAME_CORNER.lib`` for max analysis and ``NAME_CORNER_early.lib`` for min analysis. In OpenSTA they are read as ``read_liberty -corner ss -max rel_top_SS.lib`` and ``read_liberty -corner ss -min rel_top_SS_early.lib``. The two differ only in their clock-to-output tables. ``write_timing_model`` keeps one table for each output edge, made from the latest arrival, so a single view gives the earliest arrival too late and hold at the chip's receivers too much margin. The early view moves each table down by the gap between that output's latest and earliest arrival on the routed net. The partition's late view is the file that the top's own flow and sign-off read.

Every arc of both views is referred to ``clk``, the block's only clock pin. Those of the top's AXI4-Lite ports and ``rst_reg_n`` are timed to the registers on ``clk_reg`` through the divider, from the ``clk`` edge at which ``clk_reg`` rises. ``write_timing_model`` makes arcs only to clocks defined on ports, so ``flow/handoff/view_arcs.py`` writes these from the same session's slack figures, in the same way as the tool's own arcs (for every other input it gives back the tool's values exactly). Because a master on ``clk`` launches and samples the ``s_axil_`` ports only at the edges that ``reg_phase`` marks (interface specification, section Clocks and resets), a chip's STA must time the paths to and from these pins over two core periods, for example::

    set_multicycle_path -setup 2 -through [get_pins u_rel/s_axil_*]
    set_multicycle_path -hold 1 -through [get_pins u_rel/s_axil_*]

The views hold the top in functional mode. ``test_mode`` and ``scan_en`` are static there, and their arcs are measured with the other pin held at 0, so that the register clock's multiplexer keeps its functional input. ``scan_en`` reaches every scan enable of the block through a slow tree, and its setup value (about 1.6 ns at SS) is far beyond one core period. The chip must hold both pins by case analysis in every mode, as our constraints do. Thirty-five pins of the top have no timing path and so no arc (``flow/handoff/rel_top.untimed``). ``s_axil_arprot`` and ``s_axil_awprot`` are not used. Every writable register field lies in bits 7:0, so only byte 0 of ``s_axil_wdata`` and its strobe are read, except for ``COUNTER_CLEAR_N``, which any write clears. Bit 0 of ``s_axil_bresp`` and ``s_axil_rresp`` is 0 for OKAY and SLVERR alike.

The clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` give the insertion of ``clk`` over every sink of the level, rise and fall, the partitions' own insertion included. At SS the top's run from 290.4 to 660.1 ps for a rising edge and from 306.9 to 706.6 ps for a falling one. ``write_timing_model`` leaves a macro view's own insertion out, so its top view ended at the partitions' clock pins (350.8 and 377.6 ps). The sinks on ``clk_reg`` lie between 607 and 651 ps at SS, inside that range.

The clock-to-output tables are indexed by the whole net at the port. Each output pin's ``capacitance`` is the block's own routed net, which the timer adds to the chip's load, so a table read at that total gives back the routed arrival. The resistance of the block's own net is not in the tables. Six outputs of the top have long nets to the north edge (``reg_phase`` 1.87 kOhm, ``rel_ready`` and ``relack_id[3:0]`` 1.2 to 1.3 kOhm, ``relack_valid`` 0.76 kOhm), and at 10 fF of chip load their arrival comes up to 19 ps later than the view gives (Elmore bound on the whole net's resistance). Every other output net of the top is under 0.6 kOhm and every one of the partition under 0.3 kOhm.

``make own-view-check`` times every port of both levels' views against the same level's final netlist and sign-off parasitics at SS, TT and FF (see the plan, section Hand-off views).

The hand-off SDC of each level, mode and corner (``sdc/NAME_MODE_CORNER.sdc``, in ps) is the mode's own constraints with the sourced files written in and each port budget's reference register written in by name, with the clocks propagated. The constraints in ``constraints/`` choose that register with ``at_mean_arrival``, a procedure that the sign-off command installs (``/opt/signoff/sdc.tcl``). It picks the register whose clock arrival lies nearest the level's mean, and so a different one at each corner (``u_release.tail_pointer[1]_reg`` at SS and ``report_count[124]_reg`` at FF for the top's ``clk_core`` in func). ``make handoff`` chooses it on the final layout one corner a session, as sign-off's timing sessions do, and checks that each hand-off SDC reads in a plain ``sta`` with the hand-off's netlists, views and parasitics alone and gives the same slack there as the project's own constraints, at every port and in the worst path, within 0.1 ps. We time one corner a session because OpenSTA with several corners loaded gave the top wrong figures (hold -202.2 ps at FF in func, against +14.8 ps one corner at a time). ``sdc/signoff/`` holds the sign-off runs' resolved copies in ns.

Outline and pins
----------------

The partitions stand at ``R0`` in index order from west to east (``u_slice0`` to ``u_slice7``), 4.32 um apart, with their slice edges to the south. Each ``slN_`` port of the top lies on the south edge of the die, on M5, right below the partition pin that it feeds. The 853 ports of a partition therefore keep the partition's pin order, spread evenly over its 206 um core (about 0.24 um apart, each on an M5 track).

The slice-edge pin order was frozen with the RTL (commit ``3d6b427``). ``flow/pins.py`` writes it from the partition's port list, west to east:

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Group
     - Pins
     - Signals
   * - report
     - 22
     - ``rpt_``
   * - tag request
     - 11
     - ``tagq_``
   * - tag response
     - 193
     - ``tagr_``
   * - sector request
     - 17
     - ``secq_``
   * - writeback 0 to 3
     - 128 each
     - 64-bit slice k of ``secd_data`` and ``wb_data``, interleaved bit by bit, under writeback memory k
   * - writeback 4
     - 97
     - ``secd_valid``, then set, way, sector and ``secd_mask`` interleaved with ``wb_set``, ``wb_way``, ``wb_sector`` and ``wb_strb``, then ``wb_valid`` and ``wb_ready``
   * - status
     - 1
     - ``eng_active``

All other ports of the top are on M5 at the centre of the north edge, 0.192 um apart. ``clk`` is on the centre line. The ``rel_`` and ``relack_`` ports, ``rst_n``, ``test_mode``, ``scan_en`` and ``scan_out`` lie west of it, and ``rst_reg_n``, ``reg_phase`` and the AXI4-Lite ports east of it. The ``scan_in`` ports are the exception. They stand on the north edge right above the scan inputs of ``u_slice0``, where their chains begin.

Clocks and modes
----------------

The block has one clock pin, ``clk``. Inside it runs as ``clk_core`` and, divided by two at the top, as ``clk_reg``, the register clock of the AXI4-Lite slave and its register file. The two clocks are synchronous, and paths between them are timed in one core period.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk_core``
     - ``clk_reg``
   * - func
     - 0
     - 0
     - 1.25 ns
     - 2.5 ns, from the divider
   * - shift
     - 1
     - 1
     - 10 ns
     - the port clock, through the clock multiplexer
   * - capture
     - 1
     - 0
     - 1.25 ns
     - 2.5 ns, from the divider
   * - bist
     - 0
     - 0
     - 1.25 ns
     - 2.5 ns, from the divider

The bist mode times memory BIST, with ``bist_mode`` held high at the partitions. That signal comes from a register of the top, and from outside the block bist looks like func. ``test_mode`` is static in every mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core`` at 1.25 ns and at 10 ns
     - 35 ps
     - 8 ps
   * - ``clk_reg``, and paths from ``clk_reg`` to ``clk_core``
     - 75 ps
     - 8 ps

Both levels are timed with 5% on-chip variation on cells and nets. Setup is signed off at SS (0.63 V, 100 C), and hold at SS, TT and FF.

``clk_reg`` does not leave the block, but its phase does. ``reg_phase`` is a core-clock output from a register, high in exactly those ``clk`` cycles that end with a rising edge of ``clk_reg``. An AXI4-Lite master on ``clk`` changes the ``s_axil_`` inputs only after an edge at which it sampled ``reg_phase`` high, and samples the ``s_axil_`` outputs at the same edges (interface specification, section Clocks and resets). In the constraints ``clk_reg`` is a generated clock, ``clk`` divided by two at the output of the clock multiplexer, and the AXI4-Lite budgets count from it. The master's side is therefore timed over two core periods.

Sign-off reads the clock insertion delay of ``rel_top`` at SS as 634.4 ps, with 291.5 ps of skew, and 287.7 ps with 94.0 ps of skew inside a partition (release run of release 1.1). The partitions' clock pins lie at 326.4 ps at SS and 236.3 ps at FF. Across both levels, the clock reaches its sinks between 283.3 and 709.7 ps at SS (our flat timing script in the same run). The top's registers are balanced to the partitions' mean register, with no lead (release 1.0's top led by 40 ps, with the clock at 871 ps at the top and 411 ps in a partition).

Port budgets
------------

A budget is the part of the cycle that lies outside the block's pins, given as the input or output delay against a register clock pin near the block's mean clock arrival (see Hand-off). The chip's registers on the far side of a port must therefore be clocked in step with the block's registers, not with its ``clk`` pin. The minimum delays are 0, which means that hold is met with nothing outside the pin. The inputs are driven by ``BUFx4_ASAP7_75t_R``. The slice-edge outputs drive 5 fF, and the other outputs 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 10 22 30

   * - Port group
     - Direction
     - Clock
     - Budget
   * - ``slN_*``, the slice edges (853 ports a partition, 6,824 in all)
     - in, out
     - ``clk_core``
     - 440 ps
   * - ``rel_valid``, ``rel_scope``, ``rel_id``, ``relack_ready``
     - in
     - ``clk_core``
     - 560 ps
   * - ``rel_ready``, ``relack_valid``, ``relack_id``, ``reg_phase``
     - out
     - ``clk_core``
     - 560 ps
   * - ``s_axil_*``
     - in, out
     - ``clk_reg``
     - 1,100 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - ``clk_core``
     - 400 ps
   * - ``scan_out``
     - out
     - ``clk_core``
     - 400 ps
   * - ``rst_n``, ``rst_reg_n`` in func and bist
     - in
     - none (asynchronous)
     - at most 1,250 ps to the synchronizer, no hold check
   * - ``rst_n`` in capture
     - in
     - ``clk_core``
     - 400 ps
   * - ``rst_reg_n`` in capture
     - in
     - ``clk_reg``
     - 800 ps
   * - Every port in shift
     - in, out
     - ``clk`` at 10 ns
     - 2,000 ps

The table holds for func, capture and bist unless a row names its mode. In capture, ``test_mode`` bypasses the reset synchronizers and the reset pins act directly. The resets get shorter budgets than the 560 ps and 1,100 ps of ``rel_ready`` and the AXI4-Lite ready outputs, because those outputs follow the resets through logic.

Inside the block, the partition's own constraints give its slice-edge inputs 525 ps outside its pins for setup, the top's 440 ps, about 40 ps for the top's port buffer and the stub across the south channel, and the top's share of the derates on the trunk; for hold they count from 15 ps before the partition's mean register. Its slice-edge outputs keep 500 ps. Its north edge gets 600 ps, because those ports are registered at both ends across up to 500 ps of top wire.

Note that OpenSTA does not add a port's ``set_load`` to a net that has parasitics. A load under the net's own capacitance changes nothing, and a larger one takes the place of the whole net as a lumped load (on ``relack_id[1]`` at SS the driver sees 15.4 fF at 1.44 and at 11.52 fF of port load, and 23.0 fF with no wire delay at 23.04 fF). Sign-off and our own timing therefore read the output budgets without the chip's load on the long north nets and without the net's own wire on the short ones. Neither changes a verdict here. At SS in func the outputs of the top keep at least 366 ps of setup slack (``rel_ready``) and 108 ps of hold slack, and those of the partition at least 271 ps and 96 ps, while the load left out costs at most about 45 ps (``relack_id[1]``, 10 fF at about 3.2 ps per fF plus its wire).

Reset
-----

Each clock domain has its own active-low reset, ``rst_n`` for the core and ``rst_reg_n`` for the register domain. Both are asynchronous at the pins. Each enters a two-flop synchronizer on its own clock as data, and both assertion and release act two cycles of that clock after the pin changes. The logic behind them uses synchronous resets, which means that ``clk`` must run while a reset is held.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum low time
     - Resets
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The release front end, power control, the BIST controller, the event counters and every partition
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (8 ``clk`` cycles)
     - The AXI4-Lite slave and the register file

The eight cycles of ``rst_n`` cover one cycle for the pin's edge, two in the synchronizer, three register stages to the partitions and two in each partition to open its clock gates and give each clock branch an edge in reset. Around a core reset the block behaves as follows:

#. ``rel_ready`` and the AXI4-Lite ready outputs stay low from the first cycle of the synchronized reset until the last partition has left reset.
#. Each partition then runs its initialization sweep for 256 cycles, with ``eng_active`` and ``rpt_ready`` low. A release accepted during the sweep waits for its end.
#. ``exact`` is clear, and each release walks all 512 sets of its slice until software has flushed the L2 and set ``exact`` again through ``EXACT_REQUEST`` (interface specification, section Sync answers and ordering).

Either reset may also be used alone. The cycle at which each port goes quiet, and what a reset of one domain does to the other, are given in the interface specification, section Clocks and resets. In ``test_mode`` the synchronizers are bypassed and the reset pins act on their domains directly.

The ``clk_reg`` divider has no reset, so that the register clock runs through both resets, and in a four-state simulation it stays unknown after the resets, and with it the register domain and every control output of the block. A four-state simulation of the block, RTL or hand-off netlist, must set the divider before the resets: hold ``scan_en`` high for one ``clk`` edge with ``test_mode`` low (the divider is held at 0 while ``scan_en`` is high), or deposit 0 on the divider flop (``u_clock_reset.reg_clock_divider`` in the RTL). Silicon starts from either phase, and ``reg_phase`` tells which.

Scan
----

Every flop of both levels except the ``clk_reg`` divider is an ``SDFHx1_ASAP7_75t_R`` scan flop, stitched into a chain after placement by its location. The divider stays off the chains and is held at 0 while ``scan_en`` is high, which keeps the clock multiplexer switching between two low inputs only. The memories are not on the chains either, since memory BIST tests them.

Each partition has eight chains, and the top joins them into its eight chains in row order. Top chain k runs as follows:

#. ``scan_in[k]`` into chain k of ``u_slice0``,
#. through chain k of each partition from west to east, with a lockup latch after each,
#. through a share of the top's own flops, ending at the flop nearest the port,
#. out on ``scan_out[k]``.

That makes 64 lockup latches (``DLLx1_ASAP7_75t_R``, transparent while its clock is low). Each sits on the gated clock of the partition that its chain leaves, beside that partition's clock gate. It holds the data for half a cycle, and the skew between two partitions' clock trees then cannot break hold in shift. A partition shares its flops out evenly over its eight chains, and the top does the same with its flops, which leaves the chains a few flops apart in length. Their exact lengths are in the scan chain definitions of the hand-off. Each flop's ``QN`` drives the next scan input, which inverts the data at every stage.

Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` high. The clock multiplexer then passes the port clock to the register domain, and ``test_mode`` makes all clock gates transparent. Capture runs at speed (1.25 ns) with ``scan_en`` low, and the divider runs again, giving both domains their at-speed edges.

The tester must change ``scan_en`` only while ``clk`` is low, in the second half of a shift cycle. A fall of ``scan_en`` while ``clk`` is high cuts the last shift pulse of ``clk_reg`` short. Sign-off holds ``scan_en`` constant in each mode, and the flow builds its tree to reach all flops within eight core periods. At least 10 ns must therefore pass between a change of ``scan_en`` and the next rising edge of ``clk``.

Memory BIST
-----------

Memory BIST tests all 104 memories at speed with March C-. The controller at the top drives each partition's BIST port, and each partition compares its read data locally and returns only a fail flag. The procedure, the partition's BIST port and the registers are given in the interface specification, sections Memory BIST and Register map.

In short, software writes 1 to ``BIST_CONTROL.start``. The controller waits until no release is held, opens the partition clocks and raises ``bist_mode`` on all eight partitions. It then runs March C- on groups 0 to 4 of every partition in parallel, one operation a cycle. Groups 0 to 3 are the four bank pairs, each over 256 addresses, and group 4 is the five writeback memories over 64. At the end it lowers ``bist_mode``, collects the fail flags and sets ``BIST_STATUS.done``. No release is broadcast and no report is accepted while BIST runs.

March C- takes 10 operations an address, and a run takes 4 x 2,560 + 640 = 10,880 operation cycles, or 13.6 us at 800 MHz, plus a few tens of cycles for the controller to open the clocks and collect the flags. Each partition then runs its 256-cycle initialization sweep, which zeroes its counters and clears ``exact``. Software must set ``exact`` again afterwards.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 54

   * - Address
     - Register
     - Bits
     - Meaning
   * - 0x020
     - ``BIST_CONTROL``
     - [0] start
     - Writing 1 starts a run, ignored while a run is busy. Reads as busy.
   * - 0x024
     - ``BIST_STATUS``
     - [0] busy
     - A run is in progress
   * - 
     - 
     - [1] done
     - A run has finished since the last start
   * - 
     - 
     - [2] pass
     - Done, and no partition failed
   * - 
     - 
     - [15:8] fail
     - Bit 8 + N is the fail flag of partition N

The top bench's memory BIST runs, one of them with a fault injected into a memory of each partition, pass on the RTL and in sign-off's gate-level simulation of the release run. Our own check ``make own-bist-netlist`` runs them on the top's final netlist with the partition's final netlist in all eight places, so that every one of the 104 memories is tested fault-free and with a stuck bit.

That check drives the BIST procedure through the top's ports in the top bench's runs ``bist`` and ``bist_fault``, with the kit's cell models and our macro models. Every memory passes March C- in two fault-free runs, one from random and one from all-ones start values. Each memory also has one stuck bit in one of 16 fault runs, and each fault run places stuck bits in banks and writeback memories of five to eight partitions at once. In every run ``BIST_STATUS`` reads exactly the expected fail bits, and each faulty partition's ``bist_fail`` rises 4 cycles after the first read of the stuck bit, at the specification's bound. Verilator is two-state, so unknowns are checked by a four-state Icarus run of the same netlists, which covers only reset and the start of BIST.

Power and IR drop
-----------------

Full load is the bench's sustained workload, in which all eight partitions walk back-to-back releases while their slices offer a report every cycle. Sign-off takes its power in func mode over the walks. It takes the memories' power from their Liberty views, which lie far above the specification's figures, and its drop figures are pessimistic at the memories for that reason. Our power script gives the ratios. It takes the memories at the specification's figures (3.0 mW for a 256x64 bank and 1.2 mW for a 64x64 two-port memory enabled every cycle, 0.05 mW idle), weighted by each memory's enable duty in the run. The memory models are abstract and typical only, so any figure that includes the memories is an estimate.

The specification allows a static drop of 3% on each rail at 1.25 times full-load power. That is 2.4% at full load, which we split into 0.6% inside a partition, from its M6 straps, and 1.8% in the top's grid, from the bumps. The two drops add, and our check ``make own-ir-total`` sums them at 1.25 times full load. On VDD that gives 1.25 x (1.543% + 0.319%) = 2.33% in release 1.1.

The figures below are those of the release run of release 1.1 (runs rel_slice_release_1_1_2 and rel_top_release_1_1_2, commit ``b5ce510``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - Figure
     - Limit
     - ``rel_slice``
     - ``rel_top``
     - Runs
   * - Full-load power (sign-off)
     - 
     - 47.9 mW
     - 389.2 mW
     - release run
   * - Idle cell power over full load
     - 15%
     - 6.9%
     - 11.3%
     - release run
   * - Report-only power over full load, memories included
     - 45%
     - 37.6%
     - 38.7%
     - release run
   * - Memory BIST power over full load
     - 100%
     - 95.4%
     - 93.9%
     - release run
   * - Static drop at full load (sign-off)
     - 0.6% and 1.8%
     - 0.319% VDD, 0.315% VSS
     - 1.54% VDD, 1.48% VSS
     - release run
   * - Drop from the bumps to a partition's cells at 1.25 times full load
     - 3%
     - 
     - 2.33% VDD, 2.24% VSS
     - release run

The top's figures cover the whole block, partitions included. Our power script simulates the partitions as RTL inside the top, and their share of each top ratio comes from the partition bench's own windows. The script defines no clock in its power sessions, so every pin, the clock trees included, takes its activity from the waveform.

Bumps and supply grid
---------------------

The bumps alternate VDD and VSS in a checkerboard on a 50 um pitch, with 16 um pads, centred on the die. That gives 35 columns by 3 rows, or 105 sites, 53 for VDD and 52 for VSS. Measured from the lower left corner of the die, the bump centres lie at x = 8.8 + 50 i um (i = 0 to 34) and y = 14.24, 64.24 and 114.24 um. A site is VDD where i plus its row number (0 at the bottom) is even.

The layout holds no bump pads. Under each bump column it carries two 4 um M9 straps, VDD 4 um west of the bump centre and VSS 4 um east of it, so that each bump lands on a strap of its net. Note that a 16 um pad spans both straps, and the bump's connection must land on the strap of its net only. Sign-off feeds the grid at three points on that strap under each pad.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Level
     - Layer
     - Straps
     - Use
   * - ``rel_slice``
     - M1, M2
     - 0.018 um rails
     - Cell rows
   * - ``rel_slice``
     - M5
     - 0.312 um, a VDD and VSS pair every 2.7 um
     - Straps over the cells and memories
   * - ``rel_slice``
     - M6
     - 0.288 um, a pair every 5.4 um
     - The partition's supply pins
   * - ``rel_top``
     - M1, M2
     - 0.018 um rails
     - Cell rows of the top
   * - ``rel_top``
     - M7
     - 0.544 um, a pair every 1.35 um over the partitions and every 5.4 um elsewhere
     - Onto the partitions' M6 straps
   * - ``rel_top``
     - M8
     - 2.0 um, a pair every 5.4 um
     - Mesh
   * - ``rel_top``
     - M9
     - 4.0 um, a VDD and a VSS strap 8 um apart under each bump column
     - Bump straps

The deck allows M7 to be at most 640 nm wide, which is why the top's M7 comes as many narrow straps rather than a few wide ones. The partitions route signals on M1 to M6, and the top on M1 to M7. M8 and M9 carry only the supply.

Spare cells
-----------

Both levels carry groups of spare cells for a logic fix in metal alone (Sabahel-REL plan, section Spare cells). ``make handoff`` lists them in ``LEVEL/LEVEL.spares``, one line a cell with its cell, origin, orientation and group. ``flow/handoff/spare_list.tcl`` writes the list from the level's final database. Every logic cell of the partition and of the top lies within 40 um of a group.

Each group's spares are named ``spare_gNN_CELL_K``. Their inputs are on the group's tie net ``spare_gNN_low``, which ``spare_tie_gNN`` holds low, and their outputs are open. A fix moves the inputs that it needs from the tie net to the logic and connects the output, with no change below the metal. The spare flops (``SDFHx1``) are clocked, with D, SI and SE on the tie net and QN open, and lie on no scan chain. In the partition and over the top's front end each one is on the clock branch of its nearest registers, and a fix that needs another branch moves its clock pin to a leaf net nearby. In the top's south strip and along the north strip away from the front end they hang on a spine of spare clock buffers in each strip (``spare_clock_*``), fed from the east core tap. Spares, tie cells and spare clock buffers are ``dont_touch`` in the databases, so an ECO script must lift that on the cells that it wires in. A chip's STA sees the spare flops as registers with a constant input and no load, and ``check_setup`` passes on them.

Sign-off status
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Level
     - Run
     - Result
   * - ``rel_slice``
     - rel_slice_release_1_2 (release 1.2, commit ``6c79137``), the same layout and figures as rel_slice_release_1_1_2 (release 1.1)
     - SIGNOFF PASS, every check in every mode and corner
   * - ``rel_top``
     - rel_top_release_1_2 (release 1.2, commit ``6c79137``, ECO stage included, on the partition of the same run with its derated views), the same layout and figures as rel_top_release_1_1_2 (release 1.1)
     - SIGNOFF OPEN, 28 checks passing and DRC rule M4.W.3 open

Only SIGNOFF PASS counts as signed off, and the block as a whole is not. These items are open:

* **DRC rule M4.W.3 at the top.** All 392 markers (366 in release 1.0; 392 again in release 1.2's release run with sign-off 1.6d) lie on the M4 pads of the partition's M4 to M5 vias on the memories' supply pins. The top's DRC reads the memories inside the partition's GDS as empty cells, and each pad then stands alone. The partition's own DRC reads the same memories as their LEF pins, into which the pads merge, and passes. This is the sign-off command's reading. It stands as a ``tool:`` row in ``signoff/pending``, and our check ``make own-nested-macro-pins`` stands in for the rule. It finds every marker on a memory supply pin inside a partition. A chip-level run of the same deck on this GDS will report the same markers.

Flat timing of both levels' netlists and parasitics passes at SS and FF in every mode in the release run. Hold at FF is +12.9 ps flat in every mode, inside a partition, and +13.0 ps at the slice-edge inputs (5.1 ps in release 1.0). The partition's own sign-off reads the same +12.9 ps at FF (+6.5 ps in release 1.0). Note that flat timing can read hold inside a block a few ps worse than the block alone. A chip that adds skew or delay between its own registers and the block's ports should time them flat. The top's own flow and sign-off read the partitions' late views alone, so they time hold from a partition's outputs on its latest clock to output, up to 27.8 ps later than the earliest at SS and 14.9 ps at FF. Flat timing reads those paths on the partitions' netlists.

Two more limits apply to all figures here. Both levels' DRC runs the deck on a sample of windows (49 of 242 in the partition, 448 of 2,236 at the top), and a rule broken in a few places can pass unseen. Eight more draws of each level on release 1.1's GDS found no marker of any rule but M4.W.3, and the nine draws together covered 151 of the partition's 242 windows and 1,648 of the top's 2,236 (``runs/drc_draws/``). The memory models are abstract and typical only. Their timing is typical with a doubled derate, and their power and the drop that it causes are estimates.
