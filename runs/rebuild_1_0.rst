Rebuilds of release 1.0: where two runs of one commit part
=========================================================

A clean ``make signoff`` of commit ``ed31e1a`` (the flow of release 1.0, commit ``1c5a831``), from a fresh clone with ``build/`` empty on another machine, took 6 h 2 min and ended ``4 passed, 3 failed``. The partition passed sign-off with another layout than release 1.0's, the top's sign-off failed on one router marker, and the own power check could not read the top's idle waveform. This record follows each of the three to its cause on this machine, and says what changed in the flow.

What the rebuild gave
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Rebuild on another machine
   * - ``rel_slice`` sign-off
     - PASS, setup +26.7 ps, hold +6.5 ps
     - PASS, setup +12.9 ps, hold +6.5 ps
   * - Placed cells, cell area, signal wire
     - 31,256, 4,691.8 um2, 214,029 um
     - 31,244, 4,690.5 um2, 214,005 um
   * - Synthesis
     - 25,927 cells
     - 25,927 cells
   * - ``rel_top`` sign-off
     - OPEN (M4.W.3 ``tool:`` row)
     - FAIL: ``routing``, one M3 spacing marker, VSS against ``net11858`` at (958.977, 117.156) um
   * - Flat hold at FF
     - 5.1 ps
     - 3.0 ps (``sl2_rpt_valid`` into ``u_slice2/sts_idle_reg``)
   * - ``own-power`` at the top
     - pass
     - ``Error: power.tcl, 51 stoll`` in ``read_vcd``

The top's first detailed route had ended with no marker. The ECO stage's re-route ended with one after its 40 iterations, printed ``1 router markers`` and wrote its database, which sign-off then read.

Where two runs part
-------------------

We built the partition twice from the same commit on this machine, side by side from two clones, and compared each stage's database by its md5 (the databases are written byte for byte alike when their contents agree)::

    stage               first clone    second clone
    1_synth.v           9701679eecde   9701679eecde
    2_floorplan.odb     cddc7ee46fde   cddc7ee46fde
    3_pdn.odb           cfa23b6fc9ce   cfa23b6fc9ce
    4_scan.odb          b50118ad931e   b50118ad931e
    5_1_global_place    1d294f7f940d   1d294f7f940d
    5_2_detail_place    c53a629e2e70   c53a629e2e70
    6_1_cts             b595656c5228   ae3d05b97563

The two clock tree stages differ only in one log line, ``[INFO DPL-0020] Mirrored 14082 instances`` against ``14080``. Two more runs of the stage from the first clone's placement, both with address space randomisation off (``setarch -R``), gave ``b595656c5228`` and ``41b85f7f08d1``, both mirroring 14,082 cells with logs identical to the line. Their DEF files differ in two cells alone, two stacked delay buffers of the tree that ``optimize_mirroring`` left in one run and flipped in the other::

    <     - delaybuf_21_clk_core BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 79920 89910 ) FS ;
    >     - delaybuf_21_clk_core BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 79920 89910 ) S ;

In a session of its own, on the tree stage's database with those two cells put back, the same command gave one result in five runs at one thread and in five at eight, and on the placed database in three runs with and three without address space randomisation, so the choice depends on the state that the tree and repair steps leave behind in the session, not on the command alone. We found no way to make it repeat. Global routing from the two identical clock tree databases gave identical databases (``59b464a3710b``); from the two different ones it gave setup of -118.5 and -131.6 ps at SS at that stage, which the later stages repair differently. That is enough to explain the rebuild's other layout, although we cannot see the other machine's databases and so cannot name its first differing stage.

Two further causes were tested and ruled out on global placement, the first stage with floating-point work over threads. The math library picks its routines by processor features, so we ran the stage once with the AVX2 and FMA routines masked (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``), as on an older processor: the database was the same byte for byte. Placement also repeated in every run above.

Fix: the clock tree stages of both levels, and the top's hold session after the tree, no longer call ``optimize_mirroring``. The partition's placement stage keeps it, since it repeated there. With the new flow (commit ``04a0a55``) the clock tree stage gave ``6c8e11b2c359`` in two runs from one placement, and detailed routing gave ``37777fd35f93`` in two runs from one global route, each on eight threads, side by side. The ECO stage was not run twice. Each stage now prints its output's digest in the make log (``5_2_detail_place: 32 s, digest 17581e206dda``), so that two rebuilds can be compared stage by stage from their logs.

The top's router marker
-----------------------

The marker is a spacing error on M3 between VSS and a signal net at (958.977, 117.156) um. The top's floorplan, grid and partition outline are the same in every build of this flow, so we read the grid at that point in this machine's build (``flow/top/pdn.tcl`` of commit ``04a0a55``)::

    VSS M7 strap          958.766 .. 959.310   114.910 .. 126.387
    VSS M2 rail             2.160 .. 1715.472  117.171 .. 117.189
    VSS VIA34_1_7_78_78   958.784 .. 959.292   117.163 .. 117.197
    VSS VIA23_1_7_78_78   958.790 .. 959.286   117.166 .. 117.194

The point lies 7 nm below the M3 pad of the stacked via that joins that VSS rail to the VSS M7 strap above it. The grid puts such a stack at every rail under every M7 strap of the north strip, with the strap's full width of seven cuts on every via layer. Each pad on M3 is therefore a bar 0.508 um wide and 0.034 um high across the vertical M3 tracks, which are 0.036 um apart: 14 tracks blocked at every rail, and between two bars of one strap only 0.5 um of track. A cell under the strap (here ``_09386_``, a NAND2 at 958.770 .. 959.094, right under the stack) reaches its pins on M3 only through those short gaps, so an M3 wire there ends within a few nm of a bar. The router met those ends in its first detailed route, and in the ECO's full re-route it left one.

Fix (commit ``bbe899c``, after this build): the stacks from the rails to M7 take two cuts (``add_pdn_connect -max_columns 2``), so each M3 to M6 pad is 0.118 um wide and leaves 10 of the 14 tracks free. The current of the rails is the top's own cells' alone, since the partitions take theirs from M7 through the partition grid, which keeps its cuts. A trial build of the top with that grid, on six threads and so on a placement of its own, started detailed routing with 2,313 markers and reached none in its fifth pass (225 after the second); the build with seven cuts started with 3,094 and reached none in its eighth (906 after the second). In the ECO stage's full re-route the trial went from 2,244 to none in five passes, the build with seven cuts from 3,080 to none in seven. Every one of these routes ended with no marker. Sign-off's grid, routing, drop and timing checks on the trial's final database passed::

    PASS  slack        60 of 60 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed        1.56% and 1.50% (1.57% and 1.50% with seven cuts)
    FAIL  electrical   21 of 25 items passed
            fail slew/func/SS: 1 pins over; worst _07428_/A2 0.3256 ns (at most 0.32)

The one slew miss is a 72 um net from an ``AO21x1`` in the strip, which the ECO's slew repair left at its 10% margin on our extraction; the build with seven cuts had none. The ECO now repairs slew with the placement stages' margin of 20% (commit ``947ec09``, not built yet). The trial's DRC was not run. A rebuild can still meet a marker by chance, so every detailed route and both ECO stages now fail on any marker or open net, write the layout as ``*_failed.odb`` for diagnosis and stop ``make signoff`` before sign-off reads it (``flow/route_check.tcl``).

The power script's waveform
---------------------------

The power script's probe dumps the whole bench, not only the design. The top bench's ``period_ns`` is a real, and its value (``r1.25``) is written in the first time step of every window. OpenSTA's ``read_vcd`` has no case for a real-valued change: it skips the value and reads the variable's code as a change of its own. A code that starts with ``#`` is read as a time, which ended the rebuild's run with ``stoll`` (code ``#|$``). A code that starts with ``0``, ``1``, ``x``, ``z``, ``u`` or ``b`` is silently read as a change of another variable. We reproduced each case with the installed ``openroad`` on a small design.

Verilator gives each variable its code by the number of codes before it, which follows the netlist. Between two placements of this session's partition a few buffers apart, ``period_ns`` moved from ``OE*`` to ``4E*``; the same RTL took ``zJ!`` with Verilator 5.046 and ``kN!`` with 5.032. Each rebuild therefore draws a code, and about 1 in 94 of them crashes the read. Release 1.0's waveforms were not kept and its Verilator version was not recorded, so we cannot say which code it drew, nor whether its read was silently wrong.

Fix: ``scripts/own/waveform_scope.py`` copies each window's waveform with the design's scope alone (the bench's reals lie outside it and are counted as dropped), opens the first time step with ``$dumpvars``, which Verilator leaves out and without which ``read_vcd`` drops the first change, and fails on a real inside the design's scope or on any line it cannot parse. Any error of ``read_vcd`` now fails the check with a ``FAIL`` line. ``make own-power-waveform-bad`` shows it failing on a small bench waveform with ``period_ns`` inside the design::

    FAIL waveform build/own/bad/waveform/damaged.vcd: real-valued variable rel_slice_tb.dut.period_ns inside the design's scope rel_slice_tb/dut
    waveform_scope failed the damaged input, as it must

The divider off the chains
--------------------------

The rebuild's chain report lists one top flop on no chain, ``u_clock_reset.reg_clock_divider_reg``. That is meant: the divider is kept off the scan chains and held at 0 while ``scan_en`` is high, so that the register clock's multiplexer switches between two low inputs (plan, section Clocks and modes).

The check (as of commit ``1007d16``) was seen to fail on a damaged input: a copy of the routed partition with the wires of ``wb_ready`` removed ended with::

    route: 1 nets unrouted, 0 router markers
    route: unrouted wb_ready
    route: FAIL, the layout is written to .../bad_failed.odb for diagnosis, not to .../bad.odb

What was not checked
--------------------

The other machine's stage databases were not available, so the first stage at which it parted from release 1.0 is inferred, not seen. The ECO stages and the top's flow were not run twice. The top's M3 marker was not seen in a layout of our own, and the drop of the grid with two cuts a stack has not been through sign-off.
