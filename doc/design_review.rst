Sabahel-REL design review
=========================

The plan was reviewed before design work by working concrete cases through it step by step: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the hazards of the design itself. Each finding came with a case that fails, and the plan was changed for it. A second set of cases was found later in the same way, and the design and the interface specification were changed for those too. The last column names the bench run, model check or script that shows the fix.

The bench runs are those of ``rel_slice_tb`` and ``rel_top_tb`` (``+test=NAME``). ``make model`` runs the release protocol model and the bank pipeline model.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - 
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A release arrives one cycle after a dirty report of the same scope, or while that report waits for a full bank queue. The walker's probe reaches the bank first, the set is not flagged, and the sector is not written back before the acknowledge.
     - high
     - The walk starts from a marker that moves in report order, and its probes enter the same in-order bank queues behind the earlier reports. The marker is now the slice's sync answer (S2).
     - ``rel_slice_tb`` ordering, ``make model`` (bank pipeline model)
   * - R2
     - After a core reset the slice still holds a sector that no counter has seen, and a sector dirtied during the flush shares its counter. The old sector's clean report takes the counter from 1 to 0, ``exact`` is set, and the next release skips a dirty set. A clean report still queued in the slice when ``exact`` is set does the same.
     - high
     - Clean reports are not applied while ``exact`` is clear, so counters can only over-count. ``exact`` is set only through ``rpt_sync_req`` and the slice's sync answer, which comes behind all earlier reports.
     - ``rel_slice_tb`` exact, ``make model`` (release protocol model)
   * - R3
     - A partition is disabled in mid-walk, or ``rst_reg_n`` alone changes the enables. Its clock stops with ``wb_valid``, ``tagq_valid`` or ``secq_valid`` high and answers owed, so the top either acknowledges without the data or never acknowledges.
     - high
     - The release mask is latched at broadcast. A disabled partition finishes its release and owed transfers, and its clock stops only when it reports ``sts_idle`` with nothing outstanding.
     - ``rel_slice_tb`` disable, ``rel_top_tb`` power and reg_reset
   * - R4
     - A core reset comes while tag and sector answers are owed. The answers arrive after the reset and are taken as answers to the first new requests, and sector data handed over before the reset is lost.
     - high
     - ``eng_active`` is low in reset and in the initialization sweep, and the slice drops the answers it owes while it is low. A sector stays dirty until its ``wb_`` transfer is accepted. The 256-cycle sweep covers the slice's answer latency.
     - ``rel_slice_tb`` reset, ``rel_top_tb`` core_reset and both_resets, ``make model`` (release protocol model)
   * - R5
     - A partition whose clock is stopped (disabled or idle) sees no clock edge during a synchronous core reset and keeps a stale walk with ``wb_valid`` high.
     - high
     - A core reset forces the top's partition gates and the partition's branch gates open. The minimum length of ``rst_n`` includes the cycles this takes.
     - ``rel_slice_tb`` reset, ``rel_top_tb`` core_reset and both_resets, four-state reset simulation
   * - R6
     - With the ``clk_reg`` divider on a scan chain, it can hold 1 at the end of shift. When ``scan_en`` falls, the clock multiplexer switches from a low ``clk`` to a high divider output, and the register domain gets an untimed edge while ``scan_en`` is still changing.
     - medium
     - The divider is kept off the scan chains and held at 0 while ``scan_en`` is high, so the multiplexer switches between two low inputs. The clock edge check also showed that a fall of ``scan_en`` while ``clk`` is high cuts the last shift pulse short, so the interface specification requires the tester to change ``scan_en`` only while ``clk`` is low.
     - clock edge check (shift to capture, ``scan_en`` falling in the low half of the cycle), scan shift simulation
   * - R7
     - With ``rst_n`` alone low, an AXI4-Lite write to ``BIST_CONTROL`` or ``EXACT_REQUEST`` gets OKAY while the logic behind it is in reset, and the command is lost. ``rel_ready`` rises before the partitions have left reset.
     - high
     - The AXI4-Lite ready outputs and ``rel_ready`` stay low from the first cycle of the synchronized core reset until the last partition has left reset.
     - ``rel_top_tb`` core_reset and both_resets and registers, four-state reset simulation
   * - R8
     - Four tag entries, each holding a raw answer from request until its last sector request, allow at most 4/(L+3) tag requests a cycle. With one dirty sector per flagged set and a slice latency of 2 that is 800 writebacks per 1,000 cycles, below the 950 required.
     - high
     - Tag answers are reduced on arrival to the set and a 64-bit mask, and there are eight entries, enough for one request a cycle up to a slice latency of five. The interface specification states the slice model's latencies and the dirty sectors per set of the sustained run.
     - ``rel_slice_tb`` and ``rel_top_tb`` workload (``wb_per_kcycle``), ``rel_slice_tb`` blocking (one dirty sector per flagged set)
   * - R9
     - With a single engine clock, about 6,000 flops are clocked in both the report-only and the full-load runs, and report-only power comes out near 50% of full load.
     - high
     - Three clock branches (always-on, filter, walk) with the walk branch open only during a release, load-enable gates on row buffer entries and wide registers, and row buffers to keep the banks idle.
     - power script on the idle, report_only and workload runs
   * - R10
     - Memory BIST of all 13 macros of each partition at once draws about 30 mW of macro power a partition, close to five times the full-load macro figure and outside the design point of the grid. BIST started while sectors are counted leaves ``exact`` set over zeroed banks.
     - medium
     - Each partition tests one bank pair or the writeback group at a time, all partitions in parallel. BIST waits until no release is held and ends with the initialization sweep, which zeroes the counters and clears ``exact``.
     - ``rel_slice_tb`` bist, ``rel_top_tb`` bist (also on the final netlist), power script on the BIST run
   * - R11
     - About 6,000 scan flops and about five hold buffers on each macro input put the cell area near 3,900 um2, not the 2,700 um2 the floorplan was sized for, and the channels between bank pairs cannot hold the row buffers.
     - medium
     - The core is sized from the synthesized area at 53% utilization. The row buffers lie below each pair, and the channels hold only the SRAM interface and the hold buffers.
     - floorplan checker
   * - R12
     - A report that misses with a dirty victim while the filter clock is stopped becomes visible only from cycle 8, past the bound of 7.
     - medium
     - The filter gate opens from ``rpt_valid`` at the port in cycle 0, so the worst case is visible from cycle 6. A dirty victim is written back early when another miss waits behind the first, which keeps that case rare.
     - ``rel_slice_tb`` saturation (assertion of the bound in its worst case, see below), ``make model`` (bank pipeline model, also in the RTL's variant)

Two smaller points were also taken into the plan. The north nets across the 1.7 mm row need buffers about every 120 um and a register stage in each half row, so the partition's north budgets allow about 500 ps of top wire. ``cmd_done`` is a pulse for each release and also comes when a walk finds nothing to write back, so a level left over from one release cannot acknowledge the next.

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - 
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A store or a line replacement falls between a sector's ``secd_`` answer and its ``wb_`` transfer. The answer returns A, a store writes B, ``wb_`` sends A and the sector is marked clean, so B is lost. Or the way is refilled and A goes out under the new line's address.
     - high
     - From a ``secd_`` answer with a non-zero mask until its ``wb_`` transfer is accepted or ``eng_active`` falls, the slice neither stores to that line nor replaces it. This is now a rule of the slice interface.
     - ``rel_slice_tb`` blocking, ``make model`` (release protocol model)
   * - S2
     - Dirty reports that still wait in the slice behind ``rpt_ready`` low are missed by a release, because its marker entered ``rpt_in`` behind the last accepted report only.
     - high
     - Each release raises ``rpt_sync_req``, and the walk starts at the sync answer, which the slice places behind all reports it has made.
     - ``rel_slice_tb`` ordering, ``make model`` (release protocol model)
   * - S3
     - A sync answer left over from before a core reset arrives after the sweep and sets ``exact``, although the slice holds dirty sectors that no counter has seen.
     - high
     - The slice drops the sync answers it owes while ``eng_active`` is low, the partition ignores a sync answer that it did not request, and clearing ``exact`` cancels an outstanding exact request.
     - ``rel_slice_tb`` exact, ``make model`` (release protocol model)
   * - S4
     - ``rst_reg_n`` falls within a ``clk_reg`` setup window during an AXI4-Lite write. Some flops take the reset and others the write, which leaves partial state and can send a false command to the core.
     - high
     - Both resets are taken as data through two-flop synchronizers, so assertion is synchronous too. The minimum lengths include the assertion delay.
     - ``rel_top_tb`` reg_reset, four-state reset simulation
   * - S5
     - A partition disabled during a walk holds ``rpt_ready`` low. The slice's report queue fills, ``wb_ready`` stops, and ``cmd_done`` never comes, so this release and all later ones hang.
     - high
     - A disabled partition is left out of new releases but keeps accepting reports until its release and owed transfers have finished. Only then does ``rpt_ready`` fall and the clock stop.
     - ``rel_slice_tb`` disable, ``rel_top_tb`` power
   * - S6
     - Setting ``exact`` kept the stale saturated counts, so the filter flagged nearly every set from then on and each release walked almost all 512 sets.
     - medium
     - The exact answer zeroes all banks and row buffers before it sets ``exact``, and software makes no store from its flush until ``exact`` is set.
     - ``rel_slice_tb`` exact, power script (walk length)
   * - S7
     - More than four scopes share a bank's row buffer. The specification gave no report rate for this case, so a bank that lost its early write-back of the next victim passed every run (two surviving mutants). The early write-back is never made for five scopes in turn either, because its hint is taken while the row being replaced is still held, and those get one report every three cycles.
     - low
     - No change of the design. The interface specification (section Report acceptance) states the rates that the RTL gives: ``n`` reports within ``3n + 24`` cycles for any scopes, and within ``2n + 24`` cycles when no operation of a bank is for the fifth-last scope that the bank used.
     - ``rel_slice_tb`` saturation (six scopes in turn on each bank, five on one)
   * - S8
     - A clock branch that never stops passed every run (two surviving mutants), because a stopped branch leaves nothing at the ports that the slice rules allow.
     - low
     - No change of the design. The interface specification states when each branch stops. For the walk branch, a ``secd_`` answer sent ``cfg_idle_hold`` cycles after ``cmd_done`` is ignored, which a branch still running would write back. The filter branch has no such trace.
     - ``rel_slice_tb`` disable (walk branch). The filter branch leaves no trace at the ports, so the own check ``make own-clock-stops`` watches both branches' gated clocks on the RTL and on both netlists.

Review of the shorter clock trees
---------------------------------

The clocking change of release 1.1 (SLVT clock cells, the slice-edge budgets of 525 ps and -15 ps, no lead) was reviewed in the same way, from the requirements and the plan, with the figures of its first build (rel_slice_clock_1, rel_top_clock_1). Where a fix is named, the plan carries it for the next build, and none of them was built yet. The last column names what shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - 
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The hold budget took the partitions' clock pins at 220 ps at FF for 420 ps at SS, the RVT ratio. The SLVT trunk measures 238 ps at FF for 329 ps at SS (0.72), so at the 420 ps budget the pins sit near 304 ps at FF and the top's share is 30 ps, against 15 ps of budget and about 10 ps of stub and buffer. At the measured pins it leaves under 1 ps.
     - high
     - The plan gives the pins a budget at FF as well (250 ps), and the hold budget is derived from it. The first build is inside it (238 ps).
     - Own flat timing, slice-edge input hold at FF (+11.4 ps in the first build)
   * - C2
     - The split of the derate loss assumes the partition's own timing pays 0.05 x 2 x M. If the partition's view correction carries the derate of its reference clock, the launch side's M is paid twice at the top, and the top's share is 0.1 x P + 0.05 x M: about 14 ps more at SS and 10 ps more at FF at the measured figures.
     - high
     - Open. The first build's flat timing, which does not depend on the split, has +28.9 ps of setup at SS and +11.4 ps of hold at FF at the slice-edge inputs. The next build checks the split by timing ``tagr_scope[51]`` in the view against the flat path.
     - Own flat timing, slice-edge ports
   * - C3
     - The slice-edge outputs kept 500 ps outside, which leaves 18 ps for the top's share of 33 ps (measured) to 42 ps (at budget).
     - medium
     - The outputs' budget is derived like the inputs' (540 ps). The first build has +320 ps of setup at the outputs in flat timing, because outputs come straight from registers.
     - Own flat timing, slice-edge outputs
   * - C4
     - Without the lead, hold at the slice-edge outputs needs about 14 ps (measured) to 21 ps (at budget) of the partition's own margin, and the outputs have a minimum budget of 0.
     - medium
     - A minimum output budget derived like the inputs'. The first build has +37.0 ps of hold at the outputs at FF.
     - Own flat timing, slice-edge outputs
   * - C5
     - The top's register groups sit at 591 ps at SS, against 329 + 276 = 605 ps for the partitions' mean register: a lead of 14 ps remains, because the view's midpoint latency (257 ps) now falls 19 ps short of the partition's own mean.
     - medium
     - The balance target takes the partition's mean register, not the view's midpoint. Measured since: on rel_slice_clock_1's database, timed as the views are (clock port ideal, one corner), the mean register stands at 260.1 ps at SS, 3 ps above the midpoint. Sign-off's 276.2 ps counts from the driving cell that the port constraints put on ``clk``, which at the top is the trunk's last buffer, already inside the pins' arrival. The lead is therefore about 3 ps, not 14. The views now carry that mean and the top balances to it (``flow/views.tcl``, ``flow/top/clocks.tcl``). With the memories' leaves in SLVT and the register leaves in RVT (rel_slice_leaf_4) the midpoint falls to 256.5 ps against a mean of 271.5 ps at SS, so the midpoint is no longer a usable stand-in.
     - The top's tree stage report against the views' mean register (``runs/leaf_rvt.rst``)
   * - C6
     - The north ports' 600 ps is 500 ps of top wire and a register, with nothing for the derates, which the lead used to cover on the inputs.
     - medium
     - Open, to be derived like the slice edge. The first build passes flat timing in every mode.
     - Own flat timing

Bench assertions
----------------

R12 is checked by an assertion in ``rel_slice_tb`` (saturation run), on ports alone, so it runs on the RTL and on both netlists. The worst case is built explicitly. With ``exact`` set and the filter branch stopped (idle hold 0, 100 quiet cycles), both banks of a key hold four rows of other scopes, each installed by a single dirty report so that no victim is written back early. A clean report to the key then misses in both banks with a dirty victim and finds both counters at zero. The decrement at zero must reach ``sts_exact`` within 8 cycles of the report's acceptance (the 7 of the bound and the output register). The only port at which the visibility time shows is ``sts_exact``, since the walker's probes follow every report through the same bank queues. We measure 7 cycles on the RTL and on both netlists, where the former, less loaded case gave 6. With the bound shortened to 6 in a scratch copy of the bench the assertion fires (``a decrement at zero accepted 6 cycles ago has not reached sts_exact, 6 allowed``), and with 7 it passes.

Surviving mutants
-----------------

Sign-off's mutant run on the default draw, before these tests (commit ``4ae3f6a``), left five survivors, all with port traces identical to the design's. In the run on the bench of commit ``2c14c64`` three of them are caught, and the two that remain show no difference at any port in a reachable state. The draw is 30 mutants over all modules (bar 26) and 20 in control logic (bar 14).

.. list-table::
   :header-rows: 1
   :widths: 6 40 24 30

   * - 
     - Mutation
     - Result
     - Test or reason
   * - 0
     - ``slice_ctrl``: ``reset`` stuck at 1 in ``filter_activity``, so the filter branch never stops
     - survives
     - No port can show it, see below. The own clock branch check shows it on the gated clock.
   * - 1
     - ``bank_ctrl`` of bank 0: the early write-back no longer clears the victim's dirty bit
     - caught
     - saturation: 400 reports of six scopes in turn took 888 cycles, 824 allowed
   * - 20
     - ``bank_ctrl`` of bank 0: ``take`` stuck at 1 in ``clean_hint``, so no early write-back
     - caught
     - saturation: 1,181 cycles, 824 allowed
   * - 24
     - ``bank_ctrl`` of bank 4: ``issue`` stuck at 1 in ``zero_now``
     - survives
     - Equivalent at the ports, proved below.
   * - 97
     - ``slice_ctrl``: ``walk_activity`` inverted as the reload condition of ``walk_hold``, so the walk branch never stops
     - caught
     - disable: the stray sector answer 255 cycles after ``cmd_done`` was written back

The figures are 28 of 30 and 20 of 20 after the change, against 26 of 30 and 19 of 20 before. Two other draws each leave one survivor that these tests do not concern: ``--seed 2`` the BIST read of writeback macro 2 (``test_write_q`` stuck at 0 in ``macro_read``), and ``--seed 3`` the walker's probe capture (``probe_pending[b] && probe_valid[b]`` stuck at 1).

The ``zero_now`` mutant makes a bank whose last operation was a zero write keep writing zero to that row until it takes its next operation. The row is already zero, because the zero write did it and only an operation can write the SRAM again, and no row is buffered, because the zero write cleared the buffer. Two cases need the partition around the bank. An operation taken in the cycle that a reset ends is never executed, so its row may be nonzero, but the initialization sweep after every reset writes zero to every row before the bank takes anything else. During memory BIST the wrapper gives the macro to the BIST port, and the sweep after BIST rewrites every row as well. We proved the bank alone with SymbiYosys (``smtbmc`` on z3, k-induction of depth 3, 17 s). The miter holds the original ``bank_ctrl`` and the mutated one, each with its own SRAM of which one arbitrary word is kept exactly, while reads of other words return the same arbitrary data to both. Both copies take the same inputs, reset in the first cycle and take no operation in it. The miter asserts equal outputs, equal SRAM reads and equal registers. To make that inductive it also asserts that an idle zero operation leaves nothing buffered and its row at zero, and that a zero operation never leaves the issue phase. The row clock gates are modelled as the load enables that they are, on both sides. Without the assumption on the reset cycle the proof fails in its first step, on the case above. The proof was a one-off run and is not part of the repository.

The filter branch mutant makes the branch run in every cycle. Every register on the filter branch then either keeps its value or loads one that is overwritten before it is used. The ``rpt_in`` hash stage, the bank queues and the banks load only with an item, an operation or a sweep, and each of those also keeps the branch running in the design. The SRAM wrappers' BIST registers follow the ``bist_`` inputs, but ``bist_mode`` at the port opens the branch in the first BIST cycle, and their stale values are replaced before a read compares anything. So no port shows it under any inputs, even ones that the slice rules forbid, which is why sign-off cannot catch it. Its cost is power in idle and report-only traffic. The own check ``make own-clock-stops`` catches it on the branch's gated clock, which must pass the edge that ends each active cycle and those of the ``cfg_idle_hold`` cycles after the last, and no other, because the hold is loaded at the edge that ends an active cycle and counts down at every later edge. With ``cfg_idle_hold`` at 6 the mutant has 759 filter edges where the branch must be stopped, both in a copy of the RTL and with the filter gate's enable tied high in copies of the synthesized and final netlists of run rel_slice_eco_2, on which the unchanged design passes.
