Sabahel-REL plan
================

Sabahel-REL is the release engine of the GPU's L2. A release of a scope must write back all dirty sectors of that scope before it is acknowledged, and walking all 512 sets of each slice for each release takes too long. The engine therefore keeps, for each of the eight L2 slices, a counting Bloom filter of the (scope, set) pairs that may hold dirty sectors, and a release walks only the sets that the filter flags. The slice reports each sector that turns dirty or clean, so the filter follows the cache as it changes.

The design has two levels. ``rel_slice`` is a hardened partition that serves one slice and is placed eight times. It holds its filter in eight 256x64 SRAM banks, walks the released scope, and returns the dirty sectors to the slice's eviction path through a 64-entry buffer built from five 64x64 two-port register files. ``rel_top`` places the eight partitions in a row and adds the release front end, the AXI4-Lite registers, power control and the memory BIST controller. The target is ASAP7 at 800 MHz, signed off at SS 0.63 V 100 C with 5% OCV, and at FF for hold.

The ports, registers and the rules that a testbench checks are given in the Sabahel-REL interface specification. This plan describes the structure behind them and derives the sizes and budgets.

Partition
---------

Reports enter at ``rpt_in``, pass through ``bank_xbar`` and are counted in the eight ``bank_ctrl`` units, one for each bank. On a release the ``walker`` reads the released scope's counters through the same path, asks the slice for the tags of each flagged set and for the dirty sectors it finds there, and ``wb_buffer`` sends their data back on ``wb_``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Unit
     - Clock branch
     - Function
   * - ``rpt_in``
     - always-on, filter
     - Two-entry skid buffer at the ``rpt_`` port (always-on), followed by the hash stage that turns a report into two bank operations (filter). Sync answers pass through in report order as markers. It also keeps the list of outstanding sync requests.
   * - ``bank_xbar``
     - filter
     - A four-deep operation queue for each bank, fed in arrival order by report operations, walker probes and the sweeps.
   * - ``bank_ctrl`` (x8)
     - filter
     - Row buffer, read-modify-write and bypass for one bank, around the ``rel_sram_256x64`` wrapper.
   * - ``walker``
     - walk
     - Release sequencing, probes, group test, tag requests, the eight tag entries, sector requests and ``cmd_done``.
   * - ``wb_buffer``
     - walk
     - The ``secd_`` input register, a 64-entry FIFO over the five ``rel_rf_64x64`` wrappers, and the ``wb_`` output stage.
   * - ``slice_ctrl``
     - always-on
     - North port registers, idle detection and clock gates, the initialization and exact sweeps, status and the BIST port.

Macros are instantiated only inside wrappers that also hold the BIST multiplexer. ``rel_sram_256x64`` wraps ``fakeram_256x64`` for banks 0 to 7, and ``rel_rf_64x64`` wraps ``fakeregfile_64x64`` for writeback macros 0 to 4. Macros 0 to 3 hold the four 64-bit slices of the sector data, and macro 4 holds the byte mask (32 bits) with the set, way and sector (15 bits). Clock gates (``ICGx1_ASAP7_75t_R``), reset synchronizers and the clock multiplexer have wrappers of their own. That gives 13 macros a partition and 104 in all.

Filter
~~~~~~

The filter of one partition covers 256 scopes by 512 sets. We use counters rather than single bits so that a sector turning clean can be taken out again. A plain Bloom filter would only fill up between resets. Each key is counted in two counters in two different banks. Two counters a key flag fewer clean sets than one, and because the two banks always differ, both counters of a report are updated in the same cycle.

The row address of each bank is the scope, so a scope has one 64-bit row of sixteen 4-bit counters in each bank, 128 counters for its 512 sets. The hashes are blocked by group. The sixteen sets of a group (``set[8:4]``) map one to one onto the sixteen counters of one row in each of their two banks, so the walker tests a group of 16 sets in one cycle from two rows, and a whole scope in 32 cycles. That is far faster than the one tag request a cycle that follows, so the group test limits only a walk whose flagged sets lie in the first groups. The hash formulas and the counter rules are in the interface specification, section Filter.

As an example, working the hash formulas through for a scope with dirty sectors in 16 random sets flags about 40 sets on average, so a release sends about 40 tag requests instead of 512. With 64 dirty sets it flags about 240, and beyond about 128 dirty sets the filter saves little.

Each counter takes the keys of about eight sets (1,024 key positions over 128 counters), and a set can hold up to 64 dirty sectors of one scope, so a count can pass what four bits hold. A counter then stays at 15 and is no longer decremented, because its true count is unknown. It can only over-count, which costs walk time but cannot hide a dirty set. For the same reason clean reports are not applied while ``exact`` is clear. After a reset the slice may hold dirty sectors that no counter has seen, and a decrement would then hide one of them.

Report pipeline
~~~~~~~~~~~~~~~

A report accepted in cycle 0 is hashed in cycle 1 and enters its two bank queues in cycle 2. Each ``bank_ctrl`` takes one operation a cycle from its queue. An operation whose row is in the row buffer is applied there in cycle 3 and is visible from cycle 4, including to the very next operation on the same row (bypass). A miss takes the bank for one or two more cycles.

.. list-table:: Report latency in one bank, no other operation waiting
   :header-rows: 1

   * - Case
     - SRAM cycles
     - Applied in cycle
     - Visible from cycle
   * - Row buffer hit
     - none
     - 3
     - 4
   * - Miss, clean victim
     - read in 3
     - 4
     - 5
   * - Miss, dirty victim
     - victim written in 3, read in 4
     - 5
     - 6

The returning row is merged with the update in the cycle it arrives, so a miss costs no further cycle. The worst case is visible from cycle 6, one cycle inside the bound of seven cycles that the interface specification gives. The filter clock branch opens from ``rpt_valid`` at the port in cycle 0, so a report that arrives while the branch is stopped has the same latency as any other.

A report sends both of its operations to their queues in the same cycle, and it waits in ``rpt_in`` when either queue is full, which is the internal backpressure on ``rpt_ready``. Walker probes and sweep writes enter the same queues, so each bank applies its operations in the order they arrived.

Row buffers
~~~~~~~~~~~

Each ``bank_ctrl`` keeps a four-entry, fully associative row buffer. An entry holds the scope as its tag, the 64-bit row, a dirty bit and its LRU state. The buffers exist for power. Without them each report costs four SRAM accesses (a read and a write in each of two banks), and report-only power would exceed 45% of full-load power (see Power). Reports concentrate on the few scopes that are active in a slice, and because a scope has one row in each bank, four entries hold the rows of four active scopes in each bank.

A miss evicts an empty entry if there is one, else the least recently used entry. To keep the dirty-victim case rare, the next victim is written back early when a second miss waits behind the first, in the cycle the first row returns, guided by a registered hint. We do not write back dirty rows in every idle cycle, because four active scopes fill the four entries, and the bank would then rewrite its active rows to the SRAM over and over for nothing. A probe that misses is handled like any other miss and installs the row. The sweeps clear all entries before they write the banks.

Release walk
~~~~~~~~~~~~

A release begins with a sync request to the slice (see Ordering below). When the answer reaches the bank queues, the walker sends one probe to each of the eight queues, behind the operations already queued. The probes return the released scope's eight rows, and the walker keeps only one non-zero bit for each of the 128 counters. It tests one group a cycle, puts the flags of the group into a 16-bit register and sends one tag request a cycle in ascending set order, while the next group is tested. With ``exact`` clear the probes still go out, but every set is flagged and requested.

The walker decides between a filtered and a full walk with ``exact`` as it stood when the probes were sent, cleared if a probe's bank applied a decrement at zero ahead of it. Each probe answer carries that bit. Without it, a later report in a short queue could clear ``exact`` before an earlier report in a long queue had been applied, and the choice would depend on queue depths.

Each tag answer is reduced as it arrives to a 64-bit mask of the sectors whose way holds the released scope and whose dirty bit is set, and the mask is stored in the tag entry that holds the set. An entry is taken when its tag request is sent, since answers come in request order without a ready. Sector requests leave one a cycle from the oldest entry, and each reserves one writeback buffer entry. Reservations are kept by count, and an answer with an all-zero mask returns its reservation without a write. Sector data is written to the FIFO in arrival order and leaves on ``wb_`` at one a cycle. ``cmd_done`` follows the last accepted writeback, or the last reduced tag answer when the walk found nothing to write, and never comes before the end of the group test.

The number of tag entries follows from their lifetime at one dirty sector per flagged set, which is the hardest case. With a slice latency of L cycles, a tag request sent in cycle t is answered in t+L and reduced into its entry in that cycle. The sector request leaves in t+L+1, and the entry can take a new request in t+L+2. One entry therefore serves one set every L+2 cycles, and one tag request a cycle needs L+2 entries. At the largest latency the slice may have (five cycles) that is seven, so eight entries cover it with one to spare. Eight reduced entries hold 8 x (9 + 64) = 584 bits, fewer than four raw answers (4 x (9 + 192) = 804 bits).

The writeback FIFO is sized in the same way. A sector request sent in cycle t is answered by t+L, the data is registered and written to the macros in t+L+1, read into the output stage in t+L+2 and offered on ``wb_`` in t+L+3. An entry is therefore held for about L+4 cycles, nine at L = 5, and one writeback a cycle needs nine entries. The other 55 of the 64 entries let ``wb_ready`` stay low for about 55 cycles before the walk stops sending sector requests. The macros are two-port, so the arriving data and the departing data use the FIFO in the same cycle.

In the sustained run the released scope holds four dirty sectors in every set, so a walk writes back 2,048 sectors in about 2,048 cycles. Between two walks, the path from ``cmd_done`` through the top and back to the next walk's first writeback takes about 30 cycles, which gives about 2,048 / 2,078, or 985 writebacks per 1,000 cycles against the 950 required. The report channel works beside the walk on separate resources, except for the bank queues, which the walk uses only for its eight probes.

Ordering of releases and exact requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release must see all reports that the slice made before the release, including reports that still wait in the slice because ``rpt_ready`` was low. The partition cannot see those, so it asks the slice. Each release command and each exact request raises a ``rpt_sync_req`` pulse, and the slice places the sync answer behind the reports it has made. ``rpt_in`` keeps a list of four entries that records the purpose of each outstanding pulse (a cancelled exact request keeps its entry until its answer arrives), and each accepted sync answer takes the oldest entry. The answer travels through ``rpt_in`` as a marker in report order, so everything ahead of it has reached the bank queues when the marker does. A release marker starts the walker's probes. An exact marker starts the exact sweep. A sync answer that finds the list empty is dropped.

When ``exact`` is cleared while an exact request is outstanding, the request is cancelled but its entry stays in the list, marked cancelled, and its answer is consumed without effect. Removing the entry would let that answer start the next release's walk before the reports that the release must see.

The exact sweep waits until the operations ahead of the marker have been applied, then holds ``rpt_ready`` low, clears the row buffers and writes zero to row r of all eight banks in cycle r (256 cycles). It then sets ``exact`` and raises ``rpt_ready``. ``eng_active`` stays high, so a walk in progress keeps its answers. The counters are zeroed because the counts from before the request are not exact. Saturated counters do not come down, and clean reports were not applied while ``exact`` was clear. Software has flushed the slice, so zero is the true count at the sync answer. ``sts_exact`` is ``exact`` masked while the request is live, from the second cycle after ``cfg_exact_req`` until the sweep sets ``exact`` or a cancel ends the request. ``exact`` itself, which the filter and the walks use, does not change with the request.

This is also why software must not store from the end of its flush until ``EXACT_STATUS``, read after the ``EXACT_REQUEST`` write's response, shows the bit set. For example, a store just after the flush makes a dirty report that is accepted ahead of the sync answer. The sweep then zeroes its counters, ``exact`` is set, and a later release does not flag that set. The rule for software is in the interface specification, section Sync answers and ordering.

The initialization sweep after a core reset or memory BIST is the same sweep with ``eng_active`` low. It clears ``exact`` and empties the list of sync requests, and the slice drops any sync answer it still owes, so no answer from before the reset can set ``exact``.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - Release front end
     - ``clk_core``
     - Queue of held releases, one broadcast at a time with the mask of enabled partitions latched at broadcast, collection of ``cmd_done`` and acknowledges in order.
   * - Register file
     - ``clk_reg``
     - AXI4-Lite slave and the registers of the register map. Status and counters are read from the core domain directly.
   * - Power control
     - ``clk_core``
     - One clock gate for each partition, and the sequencing of ``cfg_enable`` against it.
   * - Memory BIST controller
     - ``clk_core``
     - March C- over the five memory groups of all partitions in parallel, and collection of ``bist_fail``.
   * - Clock divider and clock mux
     - ``clk_core``
     - Divide-by-two flop for ``clk_reg``, the multiplexer that selects the port clock in shift, and the ``reg_phase`` flop.
   * - Reset synchronizers
     - both
     - One two-flop synchronizer for each reset, on the clock of its domain.
   * - Broadcast pipeline
     - ``clk_core``
     - Registers and buffers on the nets between the north strip and the partitions.
   * - Event counters
     - ``clk_core``
     - Three 32-bit wrapping counters for each partition (reports, writebacks, releases).

The front end keeps the held releases in a four-entry queue. At broadcast it latches the mask of enabled partitions and then collects one done bit for each partition in the mask, so the acknowledge depends only on partitions that took part. Power control orders each partition's clock gate and ``cfg_enable`` as the interface specification describes (section Power control). A disabled partition keeps accepting reports until its release and owed transfers have finished, because holding ``rpt_ready`` low earlier could fill the slice's report queue, stop ``wb_ready`` and leave the release without its ``cmd_done``.

The BIST controller sends one March operation a cycle through the broadcast pipeline, and each partition compares read data locally. March C- takes 10 operations for each address, so a bank group takes 2,560 cycles and the writeback group 640. The four bank groups and the writeback group together take 10,880 cycles, about 13.6 us. Testing one group at a time keeps BIST power near the full-load point (see Power).

Register writes that act on the core (``EXACT_REQUEST``, ``COUNTER_CLEAR_N``, ``BIST_CONTROL``) last one ``clk_reg`` cycle, which is two core cycles. The core takes them only in the core cycle that ends with a ``clk_reg`` edge, so each write gives one pulse. The core side of the register file shows each bit of an ``EXACT_REQUEST`` clear in ``EXACT_STATUS`` for six core cycles, the round trip from the request to the partition's own ``sts_exact`` going low, so a read after the write's response never shows a bit from before the request.

Each north net is registered in the north strip and again at the middle of its half row, where one stage serves the four partitions of that half, and the partition registers it once more. The path from the top's logic to a partition's logic is therefore three cycles long for each partition, and the same holds on the way back. Buffers are placed about every 120 um along these nets.

Clocks and modes
----------------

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
     - the port clock, through the multiplexer
   * - capture
     - 1
     - 0
     - 1.25 ns
     - 2.5 ns, from the divider
   * - bist
     - 0
     - 0
     - 1.25 ns
     - 2.5 ns, with the SRAM wrappers' multiplexers on the BIST port

``clk_reg`` comes from a divide-by-two flop on ``clk_core`` at the top, so the two clocks are synchronous and a ``clk_reg`` edge always coincides with a ``clk_core`` edge. The next edge of the other clock is therefore at most one core period away, and each path between the two domains is timed in one core period, without synchronizers or multicycle paths. The ``clk_reg`` tree starts at the multiplexer output and is balanced against the core tree, so a crossing sees only the skew between two balanced trees.

In shift the multiplexer passes the port clock to the register domain. The divider flop is kept off the scan chains and is held at 0 while ``scan_en`` is high. When ``scan_en`` falls, the multiplexer switches between two low inputs, and the first capture edge of ``clk_core`` gives the first ``clk_reg`` edge. If the divider could shift in a 1, the switch would hand the register domain an untimed edge while ``scan_en`` is still settling. The clock edge check (shift to capture) counts those edges in simulation.

The divider has no reset, so ``clk_reg`` keeps running through both resets and the register reset synchronizer sees its edges. Its phase after power-up is arbitrary, and ``reg_phase`` tells it. A reset that set the divider would shift ``clk_reg`` by a core cycle whenever it landed on the other phase, which the testbench rejects (``reg_phase`` must change at every core edge).

``reg_phase`` comes from an ordinary core flop that holds the inverse of the divider, so the port is driven by a register on ``clk`` rather than by the clock net.

Clock branches and gating
~~~~~~~~~~~~~~~~~~~~~~~~~

A partition has three clock branches, each behind a root clock gate.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Branch
     - Contents
     - Running
   * - always-on
     - ``rpt_in`` skid buffer, wake logic, sync request list, north port registers, ``slice_ctrl``
     - whenever the top's gate for the partition is open
   * - filter
     - ``rpt_in`` hash stage, ``bank_xbar``, ``bank_ctrl``, sweeps
     - from ``rpt_valid`` at the port, a probe or a sweep, until ``cfg_idle_hold`` cycles without any
   * - walk
     - ``walker``, tag entries, ``wb_buffer`` with the ``secd_`` and ``wb_`` registers
     - from a release command to its ``cmd_done``, then ``cfg_idle_hold`` cycles

Inside the branches, wide registers are also clock-gated on load. A row buffer entry, a tag entry, the ``secd_`` register and the ``wb_`` output stage clock only in the cycles in which they load. At the top the event counters and the broadcast stages are gated in the same way.

The branch enables come from registered idle counters, except for the wake term from ``rpt_valid``, which reaches the filter gate in the same cycle. That path is the latest gate enable in the partition. It has the core period less the 525 ps slice-edge input budget (see Timing), the setup uncertainty and the 220 ps by which the gate's clock comes before the mean register, about 470 ps, so the filter gate is placed between the clock pin and the ``rpt_`` pins.

A core reset forces the gates open, at the top and in the partition, so that a stopped partition or branch sees the clock edges of a synchronous reset. ``test_mode`` makes all gates transparent.

Resets
------

Each domain has one active-low reset, ``rst_n`` for the core and ``rst_reg_n`` for the register domain. ASAP7's scan flop has no asynchronous reset, so the logic uses synchronous resets, and both resets are taken as data through a two-flop synchronizer on the clock of their domain. Assertion is therefore synchronous too. An asynchronous assertion would reach some flops one edge before others, so a reset falling in the middle of an AXI4-Lite write could leave part of the write done and send a false command to the core. In ``test_mode`` the synchronizers are bypassed and the reset ports act directly.

The synchronized core reset reaches the partitions through the three register stages of the broadcast pipeline, so the minimum length of ``rst_n`` is made up as follows:

* one cycle for the port edge, which may fall just after a clock edge,
* two cycles of the synchronizer,
* three register stages to the partitions,
* two cycles in the partition, one for the forced-open gate enables to pass the gate latches and one clock edge on each branch with reset active.

That is eight cycles. Holding the port this long also keeps the front end in reset until any ``cmd_done`` or event that a partition sent before its reset has reached the top. The minimum of ``rst_reg_n`` is four ``clk_reg`` cycles, made up of one for the port edge, two for the synchronizer and one edge with reset active. The slice's answers owed at a core reset are covered by ``eng_active``. It stays low for the 256-cycle initialization sweep, far longer than the slice's answer latency of at most five cycles.

A reset of one domain alone leaves the other running. A core reset alone keeps the register values, and the AXI4-Lite ready outputs and ``rel_ready`` stay low until the last partition has left reset. A register reset alone returns the registers to their reset values, which the core sees at once, so all partitions are enabled again. The rules are in the interface specification, section Clocks and resets. The four-state reset simulation starts from unknown flops, raises ``scan_en`` for one ``clk`` edge, which sets the divider to 0, then holds both resets low together for 8 ``clk`` cycles, and checks that no control output is unknown after the resets. Without that edge the divider stays unknown, and with it ``clk_reg``, the register domain and, through the partition enables and requests, every control output. The check is therefore weaker than the specification's, which asks for no unknown control output after the resets alone, and this is listed as a miss (``rel_top_reset_unknowns`` in ``signoff/pending``).

Scan
----

The flops are ``SDFHx1_ASAP7_75t_R`` scan flops. Each partition has eight chains of about 750 flops (``scan_in[7:0]`` to ``scan_out[7:0]``). The macros are not on the chains, since memory BIST tests them, and the clock divider is kept off as described above. The top joins the partition chains in row order into its eight top chains, each with a segment of top flops, for about 6,250 flops a chain and about 63 us for each load at the 100 MHz shift clock.

Each partition's scan output passes through a lockup latch at the top (``DLLx1_ASAP7_75t_R``, transparent while its clock is low). The next partition's first flop has a clock of a different insertion delay, and the latch holds the data for half a cycle so that a skew between the two trees cannot cause a hold failure in shift. The scan shift simulation shifts a pattern through each chain.

Floorplan and clocking
----------------------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a 2:1 rectangle sized for 53% utilization of cells and macros over the core. From the estimates below (3,900 um2 of cells and 6,788 um2 of macros) the core is 10,688 / 0.53 = 20,166 um2, or about 201 by 100 um (372 rows of 0.27 um). The first outline followed the synthesized area. The outline is now fixed at the size that this gave (see Measured size), so that a change of the logic leaves the top's outline and power grid in place; the floorplan stage stops if the synthesized area falls outside 45% to 62% of the core.

The 853 slice pins lie on the south edge in the order of the slice edge table of the interface specification, with one change. The data buses of ``secd_`` and ``wb_`` are interleaved in 64-bit slices, so that both halves of a slice lie under the writeback macro that holds it. This is the pin order that is frozen at RTL freeze.

.. list-table:: South pin groups, west to east
   :header-rows: 1

   * - Group
     - Pins
     - Above it
   * - ``rpt_``, ``tagq_``, ``tagr_``, ``secq_``
     - 243
     - ``rpt_in``, tag entries
   * - ``secd_data[63:0]``, ``wb_data[63:0]``
     - 128
     - writeback macro 0
   * - ``secd_data[127:64]``, ``wb_data[127:64]``
     - 128
     - writeback macro 1
   * - ``secd_data[191:128]``, ``wb_data[191:128]``
     - 128
     - writeback macro 2
   * - ``secd_data[255:192]``, ``wb_data[255:192]``
     - 128
     - writeback macro 3
   * - ``secd_`` and ``wb_`` handshake, set, way, sector, ``secd_mask``, ``wb_strb``
     - 97
     - writeback macro 4
   * - ``eng_active``
     - 1
     - 

The eight banks stand in four facing pairs along the north edge. The left bank of a pair is placed ``MY`` and the right bank ``R0``, so that their pins, which the LEF puts on the west side, face each other across a channel of about 8 um. The channel holds the pair's SRAM interface and the hold buffers on the macro inputs, and the pair's row buffers lie just below it. A pair is about 2 x 16.72 + 8 = 41 um wide, so the four pairs take 166 um of the 201 um edge, and the remaining 35 um forms the gaps between pairs and at the ends. The clock, reset, scan, ``cmd_``, ``cfg_``, ``sts_`` and ``bist_`` pins (60 in all) are on the north edge between the pairs, with the clock pin at the centre.

The ``bank_xbar`` queues run as a horizontal band under the banks, away from the pin wall, and the walker sits in the middle. The five writeback macros stand at ``R0`` in the south band, each centred over its pin group, so they end up about 30 um apart in the eastern part of the band. The ``secd_`` and ``wb_`` registers lie between the macros and the pins. ``rpt_in`` and the tag entries sit in the west, over their pins. Vertically the banks take 42 um and the writeback macros 28 um, which leaves about 30 um for the row buffers, the crossbar band and the walker.

The partition clock pin feeds the three branch gates, which are placed near the pin, and a tree is built below each gate. The port registers are balanced to their mean clock arrival, since the port budgets count from it. The partition routes on M1 to M6. Its grid has rails on M1 and M2 and straps on M5 and M6, and the M6 straps are the partition's supply pins.

The deepest branch of the partition's tree has nine cells from the clock pin to a row buffer flop: two buffers, the filter branch gate, three levels of the filter tree, the entry's load gate and two levels below it. The tree builder pads every other branch to about the same depth. Built from RVT cells, those nine stages put the mean register at 411 ps at SS (release 1.0), and every register path near the ports paid the derates on it. All clock cells of the partition, buffers and gates, are therefore SLVT, which makes each stage about a third faster. The budget is 300 ps at SS for the mean register, with no more skew than the 92 ps of release 1.0. That is about 760 SLVT cells in 31,000, well inside the SLVT limit. The RTL's clock gate wrappers hold ICGx1 cells, and the flow swaps them for the SLVT ICGx5 when it builds the tree.

The leaf buffers, about 560 of the 760 clock cells, carry most of the clock power but little of the insertion, so the ECO stage swaps the register leaves to RVT on the routed partition (``flow/clock_leaves.tcl``). That saves about 0.7 mW a partition at full load. A leaf stays SLVT where RVT would give its clock pins more than 65 ps at SS, and so does every leaf that drives a memory, since the macros' inputs hold for 50 ps at FF. The one leaf kept in SLVT for slew clocks its registers about 16 ps ahead of the RVT leaves, and the skew at SS grows from 78 to 94 ps (77 ps with every leaf in RVT, when one clock pin missed the slew limit).

Top floorplan
~~~~~~~~~~~~~

The top places the eight partitions in a row at ``R0``, slice edges south, with 12 um channels between them. The row is 8 x 201 + 7 x 12 = 1,692 um long, and with margins the die is about 1,700 by 140 um. The height is made up of the partition (100 um), a south channel of about 10 um for the slice port stubs and their buffers, a north strip of about 25 um and the margins. Each ``slN_`` port lies right below the partition pin that it feeds, so a stub is a short vertical wire.

The north strip holds the release front end and the AXI4-Lite register file at the centre, with their ports on the north edge, and the BIST controller and power control beside them. The event counters sit with the register file. The broadcast stages sit in the strip at the middle of each half row. The strip's height was first sized from the top's synthesized logic (1.4 times its area at 30% over the middle quarter of the row). It is now fixed at the 12.42 um (38 rows) that this gave in release 1.2, so that a small change of the top's logic leaves the die and its bump points in place; the floorplan stage stops if the logic would fill more than 35% of it.

The clock enters at the north centre and reaches the eight partition clock pins through a balanced tree of equal wire length. The row centre is at about x = 851 um and the partition pitch is 213 um. The tree splits at the centre, again 426 um to either side at the middle of each half row, and then 213 um and 106.5 um further out, which brings each branch over the centre of a partition. Each branch thus has 426 + 213 + 106.5 = 745.5 um of trunk in the strip, plus the same drop to the pin. The buffers have the same sizes at the same points in each branch, and the power control gate of each partition is the last cell of its branch. Every cell of the trunk, the taps and the top's own trees is SLVT. The budget for the partitions' clock pins is 420 ps at SS and 250 ps at FF.

The top's registers are balanced to the partitions' registers, with no lead. The partitions' mean register arrival is the reference of their own port budgets. We take it as the mean arrival at the partition clock pins plus the partition's mean register clock arrival, which the partition's timing views carry at their head, timed as the views are from an ideal clock pin. The midpoint of the view's shortest and longest clock path came within 3 ps of that mean while the leaves were SLVT, but with RVT register leaves and SLVT memory leaves the shortest path, to a memory, gave a midpoint of 256.5 ps at SS against a mean near 272 ps (rel_slice_leaf_4), which would have put the top's registers about 15 ps early. Balanced to the longest path instead, the top's port budgets stood 65 ps late at SS and the slice inputs missed setup. The delay cells that bring the top's register groups to that point are SLVT too, so that they scale from SS to FF as the trunk and the partitions' trees do.

The tree stage balances the groups on placement estimates, and they stay within about 10 ps of each other through global routing. Detailed routing moves them: in two builds the trunk's branch to ``core1`` came out about 30 ps faster than its global route, and the group 40 ps ahead of the others. The ECO stage therefore measures the groups again on the detailed route's extraction, moves each one toward the target by whole delay buffers at its tap (about 21 ps each at SS), and repairs hold on the same extraction before it repairs setup and routes every net again. The groups are balanced at SS. At FF the ``stage`` groups, with their 16 delay cells, sit about 20 ps earlier than ``core0`` and the partitions' mean register, and the slice-edge inputs take hold buffers for it (978 in rel_top_rebalance_1, 377 in release 1.1's release run). The ECO's full re-route can still move a group by a few ps after the balance.

Clock insertion and the slice edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion delay of both levels costs the slice-edge paths through the derates. Take a slice-edge input. Its budget at the top counts from a top register, whose clock reaches it in P + M, where P is the insertion at the partitions' clock pins and M the partition's mean register behind its pin. The capturing register inside the partition is clocked at about P + M as well. Sign-off derates the launching clock late and the capturing clock early by 5%, and the launch is an input delay on a reference pin, so no part of the trunk that the two share is credited back. The loss is therefore 0.05 x 2 x (P + M). The partition's own sign-off already pays 0.05 x 2 x M against its port budgets, so the top adds 0.1 x P, which the partition's budgets must carry.

.. list-table:: Derate loss at the slice edge
   :header-rows: 1

   * - Trees
     - P at SS
     - M at SS
     - Whole loss at SS
     - Top's share, setup at SS
     - Top's share, hold at FF
   * - Release 1.0, RVT
     - 526 ps
     - 411 ps
     - 94 ps
     - 53 ps
     - 30 ps (P = 295 ps)
   * - Release 1.1 budgets, SLVT
     - 420 ps
     - 300 ps
     - 72 ps
     - 42 ps
     - 25 ps (P = 250 ps)
   * - First build of 1.1 (rel_top_clock_1)
     - 329 ps
     - 276 ps
     - 61 ps
     - 33 ps
     - 24 ps (P = 238 ps)
   * - First release run of 1.1 (rel_top_release_1_1)
     - 341 ps
     - 276 ps
     - 62 ps
     - 34 ps
     - 25 ps (P = 249 ps)
   * - RVT leaves, balanced on the detailed route (rel_top_leaf_4; release 1.1's release run built the same layout)
     - 326 ps
     - 288 ps
     - 61 ps
     - 33 ps
     - 24 ps (P = 236 ps)

The partition's slice-edge inputs keep 525 ps outside for setup: the top's 440 ps, about 40 ps of port buffer and stub at SS, and the top's share, 35 ps at the expected P of 350 ps, with 10 ps to spare. For hold they count from 15 ps before the mean register: the port buffer and stub give at least 10 ps at FF, against the top's share. The SLVT trunk scales less from SS to FF than the RVT one did (238 ps at FF for 329 ps at SS), so the pins also have a budget of 250 ps at FF, where the share is 25 ps. The first build leaves about 1 ps there by this count, and flat timing reads +11.4 ps at the inputs at FF. Two points of this derivation are open (design review, section Review of the shorter clock trees): the outputs keep 500 ps and a minimum of 0, and whether the partition's views already carry part of the top's share. The partition's own hold repair then places the delay that the top would otherwise add, and it places it where it also sees the setup of the same path. Release 1.0 carried no hold budget and gave the inputs their setup by a 40 ps lead of the top's registers instead, which cost the top about 8,100 delay cells on the inputs at FF.

An earlier trial shortened the trunk with wider wires (segments of 220 um, M6 at 0.160 um), which brought the partitions' pins from 526 to 419 ps at SS on a global route. The placement estimate that balances the top's register groups cannot see the wide wire, so the groups came out up to 94 ps apart at FF, and a spacing rule on the wide wire stopped global routing. The SLVT trunk keeps the trunk's wires as they were, so its balance stays on the wires that the router builds.

The top routes signals on M1 to M7. Over the partitions only M7 is free, so the long horizontal nets run in the north strip. The grid is an M7, M8 and M9 mesh. The M7 straps land on the partitions' M6 straps, and the M8 and M9 straps lie under the bumps. Over the partitions M7 is 0.544 um wide every 1.35 um, because each partition's current enters there and spreads on M7 first. Over the strip it is 0.544 um every 5.4 um, since dense straps there bring via stacks down to the rails that block the top's own logic. VDD and VSS bumps alternate on a 50 um pitch, about 100 bump sites over the die, half for each net. The bump pattern sets the M8 and M9 strap positions so that each bump lands on a strap of its net.

Budgets
-------

Cells
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Estimate
     - Made up of
   * - Partition
     - 22,000
     - about 6,000 flops (row buffers about 2,400, tag entries and the ``secd_`` and ``wb_`` registers about 1,500), about 5,000 hold buffers (about five on each of the roughly 1,000 switching macro inputs), about 11,000 logic cells
   * - Top
     - 7,000
     - about 5,500 logic cells (release front end, registers, power control and memory BIST) and about 1,500 repeaters on the north nets

The requirements give about 14,000 cells for the top, and our first estimate reached that figure only by counting a port buffer on each of the top's 6,974 ports. Sign-off counts logic cells and leaves port, repair and hold buffers out, so the port buffers do not belong in the estimate. Without them the top holds about 7,000 cells, and its synthesis gave 6,953. The front end, the registers, power control and the BIST controller need no more, and we add no logic to reach a size. The block stays near its 190,000 cells because the partitions came out about 12% over their estimate.

The macro models have a 50 ps hold time at all corners (they are typical-only views, and sign-off adds 10% to them), which is why each macro input needs a chain of hold buffers at FF.

The bank count is the one choice that moves the partition size much. The specification accepts 4 to 8 banks at equal capacity, and we keep eight. Four banks would save the crossbar width and four bank controllers, but would halve the report rate that the filter can absorb when the row buffers miss. A report then costs two read-modify-writes of two SRAM cycles each. Eight banks give eight SRAM cycles a cycle, enough for two reports a cycle, while four give four, just the one report a cycle of the sustained run with nothing left for probes, sweeps or victims. Each bank would also be a 256x128 macro of 16.72 by 84 um, too tall for the 100 um partition beside the writeback band. We take four banks only if the first synthesized count is far above the estimate and the bank controllers account for the excess.

Partition area
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Banks, 8 x 16.72 x 42 um (702.2 um2 each)
     - 5,618
   * - Writeback macros, 5 x 8.36 x 28 um (234.1 um2 each)
     - 1,170
   * - Cells
     - about 3,900
   * - Total
     - 10,688
   * - Core at 53%, about 201 x 100 um
     - 20,166

The cell area comes from the count above. The 6,000 scan flops take 6,000 x 0.365 = 2,190 um2, the 5,000 hold buffers (``HB1xp67``) 5,000 x 0.058 = 290 um2, and the 11,000 logic cells about 1,420 um2 at an average of 0.13 um2, which is typical of the multiplexers, comparators and XOR trees of this design. Tap cells add well under 1%.

Pins
~~~~

The slice edge has 22 + 11 + 193 + 17 + 304 + 305 + 1 = 853 pins (``rpt_``, ``tagq_``, ``tagr_``, ``secq_``, ``secd_``, ``wb_`` and ``eng_active``). On a 201 um edge that is an average pitch of 0.235 um, about five M5 tracks of 0.048 um. The pins are placed on M5 at four tracks (0.192 um) within a group, so the 853 pins take 164 um and the other 37 um go into the gaps that line the data groups up under their macros. The router then has one free M5 track between neighbouring pins, and M3 below them. The north edge carries 60 pins.

Timing
~~~~~~

Both levels close at a core period of 1,250 ps with 35 ps setup and 8 ps hold uncertainty, and 5% OCV on cells and nets. ``clk_reg`` has 2,500 ps with 75 ps setup uncertainty. Port budgets count from the mean clock arrival at the port registers, so the tree latency does not enter them.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Path
     - External budget
     - Left inside, before OCV
   * - Slice edge at the top
     - 440 ps in and out
     - 60 ps for the stub and port buffer, the rest to the partition
   * - Slice edge at the partition
     - 525 ps in, 500 ps out (440 ps, the top's stub and port buffer, and the top's share of the derates on the trunk, section Clock insertion and the slice edge)
     - 1,250 - 525 - 35 = 690 ps in, 715 ps out
   * - North ports at the partition
     - 600 ps in and out (about 500 ps of top wire plus the top register)
     - 615 ps, for a path to or from one register by the pin
   * - Release port at the top
     - 560 ps
     - 1,250 - 560 - 35 = 655 ps
   * - AXI4-Lite at the top, on ``clk_reg``
     - 1,100 ps
     - 2,500 - 1,100 - 75 = 1,325 ps
   * - ``clk_core`` to ``clk_reg`` and back
     - 
     - one core period, 1,250 - 75 = 1,175 ps

With the 5% late derate, the 690 ps of a slice-edge input path allow about 655 ps of nominal delay. Slice-edge outputs come straight from registers by the pins. The inputs that need logic before their register are the tag answers, which are reduced to the 64-bit mask on arrival (an 8-bit compare for each way and an AND with the dirty bits), and that fits easily. The tightest internal path is the row buffer update, which compares the tags, selects the counter, increments or decrements it with saturation and writes the row back, all in one cycle.

The north ports are registered at both ends. The 500 ps of top wire cover one segment of the broadcast pipeline, from the north strip to the middle of a half row (426 um) or from there to the farthest pin it serves (about 320 um), with buffers every 120 um. The top is timed with the partition's Liberty model, so a flat timing run across both levels (a script of ours) checks that the two budgets add up. The model is written one corner a session from the parasitics of the partition's sign-off run.

OpenSTA's model writer leaves ``set_timing_derate`` out of the setup and hold values, so we correct the views after writing them. For each input, the partition's worst setup and hold slack, for a rising and for a falling input, is measured once without and once with the partition's own derates (5% on cells and nets, 10% on the macros), and the difference is added to that input's setup or hold values. At SS this adds at most 69 ps of setup (``scan_en``) and 39 ps of hold (``bist_addr``), and 43 ps of setup and 35 ps of hold at ``tagr_scope[51]``. Clock-to-output arcs are left as written, because the top derates them as its own cell arcs, and the partition's derated arrival at every output lies within 0.1 ps of 1.05 and 0.95 times the arc. The own check ``make own-view-check`` times every input of the views against the derated netlist (section Hand-off views), and fails on the view before this correction.

IR drop
~~~~~~~

The specification allows a 3% static drop on each rail at 1.25 times full-load power. Static drop scales with current, so at full load this is 3% / 1.25 = 2.4%. The drops of the two levels add, and we split them 0.6% inside a partition, measured from its M6 straps, and 1.8% in the top's grid, measured from the bumps. The top gets the larger share because its mesh carries the current of all eight partitions between the bumps, while a partition's straps carry only the current of that partition.

Power
~~~~~

Full load is the sustained run, in which all eight partitions walk while the slice model offers a report every cycle. The report-only run offers the same reports without a release, and the idle run keeps the clocks running with no traffic. The targets are an idle standard-cell power of at most 15% of full load, and a report-only power of at most 45% of full load, macros included.

Macro power uses the specification's figures of 3.0 mW for a 256x64 bank and 1.2 mW for a two-port macro enabled every cycle, and 0.05 mW idle, weighted by the enable duty measured in each run. The macro models are abstract and typical-only, so these figures are estimates. At full load each writeback macro is written and read every cycle, so it takes the full 1.2 mW. With row buffers the banks stay close to idle, since the four active scopes fit in the buffers and a walk adds only eight row reads in about 2,000 cycles. Without row buffers each report is four SRAM accesses over eight banks, a duty of 0.5 in each bank, or 0.5 x 3.0 + 0.5 x 0.05 = 1.525 mW a bank.

.. list-table:: Macro power estimate (mW)
   :header-rows: 1

   * - Run
     - Banks
     - Writeback macros
     - Partition
     - Block (x8)
   * - Full load, with row buffers
     - 8 x 0.05 = 0.40
     - 5 x 1.2 = 6.00
     - 6.40
     - 51.2
   * - Report-only, with row buffers
     - 0.40
     - 5 x 0.05 = 0.25
     - 0.65
     - 5.2
   * - Full load, without row buffers
     - 8 x 1.525 = 12.20
     - 6.00
     - 18.20
     - 145.6
   * - Report-only, without row buffers
     - 12.20
     - 0.25
     - 12.45
     - 99.6

Without row buffers, the report-only macros draw 12.45 / 18.20 = 68% of their full-load power. The 45% target would then need the report-only cells to stay below 45% of the full-load cell power minus 4.3 mW a partition (0.45 x 18.2 - 12.45), although the report path runs the same ``rpt_in``, crossbar and banks in both runs. With row buffers the ratio of the macros is 0.65 / 6.40 = 10%, and the cells have room up to 45% of their full-load power plus 2.2 mW a partition (0.45 x 6.4 - 0.65). Note that this rests on the working set fitting the buffers. With many more active scopes than four, the buffers miss and the banks move toward the unbuffered figure.

In the report-only run the walk branch is stopped, and in the idle run the filter branch stops too after ``cfg_idle_hold`` cycles. Idle cell power is then the top's clock trunk and gates, the always-on branches and leakage. Leakage counts in the idle figure, which is one reason to keep SLVT cells few.

Memory BIST tests one bank pair or the writeback group at a time in each partition. A bank pair at one operation a cycle draws 2 x 3.0 + 11 x 0.05 = 6.55 mW of macro power a partition, close to the full-load macro figure, while the rest of the logic is quiet. Testing all 13 macros at once would draw 8 x 3.0 + 5 x 1.2 = 30 mW a partition, close to five times the full-load macro figure.

Vt
~~

RVT is the base library. Timing repair may use SLVT cells up to the specification's limit of 28% of cells, and we expect them on the row buffer update, the tag answer reduction and the crossbar band. SLVT cells leak far more than RVT, so they are used only where a path needs them.

Measured size
-------------

The first synthesis of ``rel_slice`` (flow of commit ``1b8ec49``) gave 26,331 cells, about 2,000 of them buffers from ABC that the floorplan stage removes, with 5,540 flops, 46 clock gates and 3,652 um2 of standard cells. Sign-off counts 24,593 logic cells in that netlist (buffers and ties aside), 12% over the 22,000 estimate and well inside the limit of 44,000. The flops come out near the 6,000 planned, so the excess is logic around the row buffers and the walker rather than a wrong bank count. We keep eight banks. Four would halve the report rate, and we expect them to save few cells, because the row buffer bits and the walker's group test follow the size of a scope's rows rather than the number of banks. A four-bank version was not synthesized.

The first synthesis of ``rel_top``, with the partitions as black boxes, gave 6,953 cells (927 um2) with 1,475 flops, 64 lockup latches and 8 clock gates. Placement adds 6,932 port buffers, one for each top port, for 14,651 cells. Those buffers are not counted against the estimate (see Cells), so the top's own logic is the 6,953 synthesized cells, about half of the 14,000 that the requirements give.

The partition core came out at 206.064 by 103.680 um (sized at 53% before scan and hold cells), and 55.0% after routing. That outline is now fixed in the partition's settings. The top die is 1,717.632 by 128.520 um, with 4.32 um channels between the partitions. Both outlines meet the specification's goals on ``die_area_um2``, with 22,721 um2 against 22,800 for ``rel_slice`` and 220,750 um2 against 221,000 for ``rel_top``.

Spare cells
-----------

Both levels carry groups of spare cells in their base layers, so that a logic fix after tape-out can be made in metal alone. A spare's inputs are tied low and its outputs are left open until a fix wires it in. The groups are added after detailed placement (``flow/spares.tcl``, stage ``5_3_spares``), and every stage before that one builds the same database as it did without spares.

Fixes and the cells they take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We sized a group from the fixes that a late change typically needs in the units of this design.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Fix
     - Cells
     - Where it is likely here
   * - A gate added to a register's next state
     - NAND2, NOR2, AND2 or OR2, or AOI21, OAI21, AOI22 or OAI22 where the term joins an existing one, and an inverter for polarity
     - A walker or queue valid qualified by a new condition, a counter's increment held
   * - A constant or reset value changed
     - A TIEHI or TIELO for a constant, an OR2 (reset to 1) or an AND2 with the inverted reset
     - The idle hold time, a status field's reset value, the init sweep's start
   * - An enable inverted or qualified
     - An inverter, or an AND2 or NAND2 with the qualifier
     - Clock gate and macro enables in ``slice_ctrl``, ``rpt_ready`` and the other readies
   * - A 2:1 selection added
     - AO22 with an inverter on the select (the library has no multiplexer cell)
     - A status or register read field choosing between two sources
   * - A flop added to retime or delay a signal
     - SDFHx1 (the design's scan flop) and a buffer for the longer net
     - A broadcast or status stage in the top's strip, a valid delayed in ``wb_buffer``
   * - A hash or compare term changed
     - XOR2 or XNOR2
     - The XOR folds of ``rpt_in``, the tag compare of the walker

A change usually touches a few bits of one unit, for example a 4-bit field delayed by a cycle or qualified by a new enable, or a 2-bit selection. The full group is sized for one such change of each kind at once.

.. list-table:: Cells of a group (RVT, the base library)
   :header-rows: 1

   * - Cell
     - Full group
     - Small group
   * - ``INVx1``
     - 4
     - 2
   * - ``BUFx2``
     - 2
     - 1
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - 1 each
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - 1 each
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - ``XNOR2x1`` only
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - 1 each
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - none
   * - ``AO22x1``
     - 2
     - 1
   * - ``SDFHx1``
     - 4
     - 1
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
   * - Spares, area
     - 34, 3.0 um2
     - 14, 1.5 um2

Every group also holds a ``TIELOx1`` that ties its spares' inputs (``spare_tie_gNN`` on net ``spare_gNN_low``). The spares are named ``spare_gNN_CELL_K``, so that an ECO script finds each group's cells by name. The x1 and x2 drives are used because the x1p and xp cells are kept out of the design for pin access. A group gets the small mix where fewer than 1,500 logic cells lie within its reach. That is the case in the top's strips away from the front end, which hold the broadcast stages, repeaters and port buffers, where a fix concerns one signal.

Reach
~~~~~

A fix adds wire: typically one net from the logic to the spare and one back. We allow one such net 5% of the 1.25 ns cycle, 62 ps at SS. An ECO net of length L driven by an x1 spare adds about R x c x L + r x c x L^2 / 2, where the x1 NAND2 gives about 6.4 ps/fF at SS over the loads of interest (kit's SS Liberty), and the platform's mean signal wire has r = 32.3 Ohm/um and c = 0.173 fF/um. That is 1.11 L + 0.0028 L^2 ps, or 57 ps at L = 46 um. Allowing 15% of detour over the Manhattan distance, every logic cell must lie within 40 um of a group. A fix then adds at most about 115 ps of wire and one gate to its path, so a fix on a path with less slack takes a spare buffer as well.

The spare stage places a group's centre only off the macros and their halos and where the placed cells of the surrounding 8.1 by 8.1 um take at most 70% of the area. Starting with the westmost logic cell out of reach, it takes the candidate centre that reaches that cell and the most other logic within 35 um, until every logic cell is in reach, and then drops every group that the others already cover. The 5 um margin leaves room for the legalization of the groups and for the tree and hold cells that later stages add. The own check ``make own-spares`` measures the reach on each level's final database, with a group's place at the mean of its cells' centres.

Groups in the partition and the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partition no group centre lies in the crossbar band, between the writeback macros' top edge (41.0 um) and the banks' bottom edge (63.7 um), in the pin wall south of the writeback macros' bottom edge (13.0 um), or in the lower half of a bank pair's channel, where the pair's SRAM interface meets the row buffers and the band. All three are found from the macros' places. The channels were first left open, and with two groups low in the channel of banks 0 and 1 the partition's ECO left an M3 spacing marker below them, which routing the marked net again did not clear (``runs/spares_1_3.rst``). The band's logic is reached from above, by groups in the gaps between pairs and in the upper half of the channels, and from below, by groups in the walker's area and between the writeback macros, and the pin wall's buffers from the groups between the writeback macros. The stage places 22 full groups, 748 spares with 94.3 um2, 2.0% of the partition's 4,645 um2 of standard cells in release 1.2. Utilization rises from 53.5% to 54.0%. Three groups stand one above the other in the gap between the second and third pairs, because the channels' lower halves are reached from the gaps.

The top has no crossbar, and its pin wall is the south strip itself: the strip is 3.8 um high between the die edge and the partitions and holds a port buffer under every slice pin, so its groups must stand in it among the buffers. The stage places 56 groups, 26 small ones in the south strip about 65 um apart, and in the north strip 4 full groups over the front end and the registers and 26 small ones. That is 864 spares with 95.2 um2, 4.6% of the top's 2,070 um2 of standard cells, because the two strips are long and sparse. The top's utilization with the partitions rises by 0.05 points.

Spare flops
~~~~~~~~~~~

A spare flop's D, SI and SE are tied low and its QN is open, so it lies on no scan chain, and the chains and the scan checks are as before. Its clock pin cannot be tied: sign-off's ``constrained`` check runs ``check_setup``, which reports a register with a constant clock pin as unclocked. So a spare flop is clocked. In the partition and in the top's front end it joins the clock branch of its nearest register, above any load-enable gate (the partition's always-on, filter or walk branch, or a top tap), and the tree builder balances it with the branch's registers. It therefore costs no skew, and its clock stops with its branch. A fix that needs another branch moves the clock pin to a leaf net nearby, which is a metal change.

The top's south strip has no register within reach, and away from the front end the nearest registers of the north strip are the broadcast stages, up to 180 um off. Hung on the tap trees, such flops pulled the tree's leaves apart and read up to 348 ps of clock slew at SS on placement estimates, the stages' own registers 280 ps. These groups instead hold a ``BUFx4`` (``spare_clock_gNN``) that hangs on a spine of spare clock buffers along its strip: a ``BUFx12`` every 100 um west and east of a root under a ``BUFx12`` feed at the channel nearest the middle of the row, each group on the spine buffer nearest to it. The tree stage connects the feed to the east core tap. A first chain from group to group, 13 buffers deep, clocked its last flops at 1,772 ps at SS, where the top's mean register stands at 616 ps, and a spare flop that late would be of little use on a timed path. The spines' clock power is the spares' main cost in the top.

Every spare but the flops, the tie cells, their nets and the chains' buffers are ``dont_touch`` from the spare stage on, so that repair neither resizes, removes nor buffers them. The flops are held from the end of the tree stage, because the tree builder stops on a ``dont_touch`` sink. ``make handoff`` lists every spare of each level with its place (integration notes, section Spare cells).

Flow
----

ECO stages
~~~~~~~~~~

Both levels end with an ECO stage on the routed database.

The partition's ECO times its hold repair on global-route estimates once global routing is open for it. In rel_slice_clock_1 it ended its round at +12.4 ps, while a path of +5.3 ps on the extracted parasitics came out of the routed ECO untouched at +5.6 ps. The ECO therefore gives every endpoint under its margin on the extraction a delay cell of its own before the repair (200 in rel_slice_leaf_4).

The top's setup at SS is 0.0 ps at its lockup latches, which borrow, and the ECO's setup repair does not see the paths behind that borrowing. In the trial rel_top_leaf_4 a scan stitch from the east partition's lockup latch to a ``core0`` flop 700 um away missed by 2.9 ps in sign-off. The top's ECO stage now ends by swapping the cells of paths under 5 ps at SS to SLVT, which took ten repeaters in release 1.1's release run.

The partition's ECO routes the whole partition again from its guides, which takes about 40 minutes. We accept that because routing only the changed nets broke untouched nets in the router. The top's ECO does the same, after routing only the changed nets stopped twice at a pin without an access point, and it needs its parasitics from a session of their own.

Repeatability
~~~~~~~~~~~~~

Release 1.0's flow did not repeat exactly, and the first stage that parted was the clock tree stage, whose ``optimize_mirroring`` flipped two stacked delay cells in one run of a database and not in another (Sabahel-REL release notes, section Repeatability and rebuilds). The flow now leaves mirroring out of the tree stages. Its tree stage and the partition's detailed routing each gave the same database twice on our build machine, and each stage's digest stands in the make log.

In release 1.1 every stage of both levels repeated on that machine. The release run built the same databases byte for byte as the trials rel_slice_leaf_4, rel_top_leaf_4 and rel_top_leaf_4_vt, the ECO stages included. Release 1.2's release run, from a fresh clone of a later commit with the same flow, built every database of both levels byte for byte as release 1.1's release run had, on the same machine (``runs/release_1_2_run.rst``). Rebuilds of release 1.1 on another machine have not been made. Note that a rebuild of release 1.0's flow on our machine gave the other machine's partition (31,244 placed cells), not release 1.0's (31,256), so a layout built elsewhere may differ from the released one.

Hand-off views
~~~~~~~~~~~~~~

Each level's Liberty views are written by ``write_timing_model`` from the final layout and sign-off's parasitics, one corner a session, and completed by ``flow/handoff/view_arcs.py``. It gives arcs to the pins that the tool leaves bare (the AXI4-Lite ports and ``rst_reg_n``, timed to ``clk_reg`` through the divider, and ``test_mode`` and ``scan_en``), the clock pin's insertion over every sink with the partitions' own, and an early view whose clock-to-output tables hold the earliest arrivals. The integration notes (section Hand-off) say how a chip reads them.

``make own-view-check`` times each view against the same level's final netlist and sign-off parasitics at SS, TT and FF. Both sessions get an ideal clock on ``clk``, an input delay of 0 on every input and an output delay of 0 on every output, the level's derates and no added load, because OpenSTA does not add a port's load to a net with parasitics (integration notes, section Port budgets). For each port it compares the setup and hold slack of a rising and a falling input, the latest and earliest arrival of a rising and a falling output, and the clock pin's insertion.

The tolerances follow from how the views are made. The setup and hold values and the clock tree paths are the same timer's figures on the same netlist and parasitics, written to 1e-5 ps, so a difference beyond rounding is an error in the view, and we allow 0.1 ps. An output's table is read at the capacitance of the block's own port net, which the pin carries and the timer adds. For the tables that ``write_timing_model`` makes, that gives back the routed arrival up to the linear interpolation between two index points a factor of two apart, which came to under 0.01 ps. The AXI4-Lite outputs' tables are timed with a lumped load, which leaves out the delay of the port net's own resistance, at most its R times C. The largest is 0.39 ps, on ``s_axil_rdata[0]`` (255 Ohm and 1.55 fF), so we allow 1 ps for arrivals. On release 1.1's layout the worst differences were 0.00 ps for setup, hold and insertion and 0.37 ps for arrivals (``s_axil_rdata[0]`` at SS, run handoff_1_2_views).

Verification
------------

One mutant of ``rel_slice`` survives sign-off's bench on the default draw, and one more is equivalent. Sign-off's mutant run on the bench of commit ``2c14c64`` detects 28 of 30 and 20 of 20, where commit ``4ae3f6a`` left five survivors. The survivor keeps the filter clock branch running. No port can show that under any input, but the own check ``make own-clock-stops`` catches it on the RTL and on the netlists. The equivalent mutant (``zero_now``) rewrites the already zero row of the last sweep, which a one-off SymbiYosys proof of the bank confirms (design review, section Surviving mutants). The draws of ``--seed 2`` and ``--seed 3`` leave one other survivor each.

The 7-cycle visibility bound (design review R12) is asserted in the slice bench at its worst case, which the saturation run builds explicitly: the filter branch is stopped, and both banks of the key miss with a dirty row to replace. The drop at zero must reach ``sts_exact`` within 8 cycles, one of them for the output register, and it measures 7 on the RTL and on both netlists. ``sts_exact`` is the only port where that timing shows, so the bound is checked through it.

RTL freeze
----------

The RTL of both levels is frozen at commit ``3d6b427``, together with the slice-edge pin order in ``flow/rel_slice.pins``. The last changes before the freeze came from the first full sign-off runs and the benches: the slice's assertions wait for the partition's first reset (the top's gate-level runs start from random state), and both clock branches stay open in the cycle after memory BIST ends (a failing read in the last BIST cycle reached ``bist_fail`` one cycle late with an idle hold of 0). From here on an RTL change needs a reason from a report, a review finding or a failing test, and the run record names it.
