Sabahel-REL interface specification
===================================

Sabahel-REL lets a release walk only the L2 sets that a scope may have dirtied. Each of the eight ``rel_slice`` partitions serves one L2 slice. It keeps a counting Bloom filter of the (scope, set) pairs that hold dirty sectors, and on a release it reads the tags of every flagged set, requests that scope's dirty sectors and writes them back to the slice's eviction path. ``rel_top`` broadcasts releases to the partitions, acknowledges each one when every partition in its mask has finished, and holds the AXI4-Lite registers, power control and the memory BIST controller.

This document gives what is seen at the ports of both levels, fully enough to write a testbench from it. The structure behind it is in the Sabahel-REL plan.

Conventions
-----------

All ports are synchronous to the rising edge of ``clk`` unless the table says otherwise. A transfer on a valid/ready channel happens in a cycle in which both are high. A valid, once high, stays high with its payload unchanged until the transfer, except when a reset of the sender's domain starts. Responses without a ready (``tagr_``, ``secd_``) are taken in the cycle in which valid is high. A cycle count of "n cycles after" counts rising edges of ``clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk_core``
     - port ``clk``
     - 1.25 ns (10 ns in scan shift)
     - all of both levels except the register slave
   * - ``clk_reg``
     - divide by two of ``clk_core`` at the top
     - 2.5 ns
     - AXI4-Lite slave and its register file

``clk_reg`` rises on every second rising edge of ``clk``. The output ``reg_phase`` is high during exactly those ``clk`` cycles that end with a rising edge of ``clk_reg``, so a master on ``clk`` changes ``s_axil_`` inputs only after a ``clk`` edge at which it sampled ``reg_phase`` high, and samples ``s_axil_`` outputs at the same edges.

In ``test_mode`` the tester changes ``scan_en`` only while ``clk`` is low, in the second half of a shift cycle. The register clock's multiplexer switches with ``scan_en``, and it switches between two low inputs only then: a fall of ``scan_en`` while ``clk`` is high cuts the last shift pulse of ``clk_reg`` short.

Each domain has its own active-low reset, ``rst_n`` for the core and ``rst_reg_n`` for the register domain. Each is taken as data into a two-flop synchronizer on its own clock, so both assertion and release act two cycles of that clock after the port changes. In ``test_mode`` the synchronizers are bypassed and the reset ports act directly.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Resets the release front end, power control, BIST controller, event counters and every partition. Releases held by the top are dropped without an acknowledge. Each partition then runs its initialization sweep (256 cycles). ``rel_ready`` and the AXI4-Lite ready outputs stay low from the first cycle the synchronized reset is active until every partition has left reset. ``rel_ready`` rises again 6 ``clk`` cycles after ``rst_n`` rises, and the AXI4-Lite ready outputs at the ``clk_reg`` edge 5 or 6 cycles after it.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles (8 ``clk`` cycles)
     - Resets the AXI4-Lite slave and the register file to the reset values in the register map. A write accepted but not yet answered when the reset reaches the slave may or may not take effect, and an ``EXACT_REQUEST`` reaches all partitions of its mask or none. The core domain keeps running, and sees the reset values of ``SLICE_ENABLE`` and ``IDLE_HOLD``.

The eight-cycle length of ``rst_n`` covers the synchronizer (2 cycles), the three register stages that carry the reset to the partitions, and the two cycles a partition needs with its clock gates forced open. A reset reaches the logic behind each port a fixed number of cycles after its port falls, and from then until that logic has left reset the port accepts no transfer (every ready output is low) and every valid output is low:

* ``rel_ready`` and ``relack_valid``: from 2 ``clk`` cycles after ``rst_n`` falls.
* ``s_axil_`` ready and valid outputs: from 2 ``clk_reg`` cycles after ``rst_reg_n`` falls, and, for ``rst_n``, from the first ``clk_reg`` edge at which the synchronized core reset is active (at most 4 ``clk`` cycles after ``rst_n`` falls).
* Slice edge outputs of every partition: from 5 ``clk`` cycles after ``rst_n`` falls, when the reset reaches the partitions.

Here "n cycles after a port falls" means the values that follow the n-th rising edge after the fall. At ``rel_slice``, every slice-edge valid and ready output and ``eng_active`` are low from 1 ``clk`` cycle after ``rst_n`` falls. A transfer on ``rel_``, ``relack_`` or a slice edge that completes before these cycles is handled normally. An AXI4-Lite response still owed when either reset reaches the register slave is dropped and never sent. We do not gate ports with the raw reset pins, because an asynchronous pin inside handshake logic would itself be a hazard.

Slice edge (``rel_slice`` south edge, ``slN_`` at the top)
----------------------------------------------------------

The L2 slice has 512 sets of 16 ways, 128-byte lines of four 32-byte sectors, one scope per line and one dirty bit per sector. Bit ``4*way + sector`` of a 64-bit dirty vector belongs to that way and sector, and bits ``8*way+7 : 8*way`` of ``tagr_scope`` give that way's scope.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``rpt_valid``, ``rpt_ready``
     - in, out
     - 1, 1
     - Report handshake
   * - ``rpt_dirty``
     - in
     - 1
     - 1: the sector turned dirty, 0: it turned clean
   * - ``rpt_sync``
     - in
     - 1
     - Sync answer; ``rpt_dirty``, ``rpt_scope`` and ``rpt_set`` are ignored
   * - ``rpt_scope``, ``rpt_set``
     - in
     - 8, 9
     - Scope of the line and set of the sector
   * - ``rpt_sync_req``
     - out
     - 1
     - One-cycle pulse, each asks for one sync answer
   * - ``tagq_valid``, ``tagq_ready``, ``tagq_set``
     - out, in, out
     - 1, 1, 9
     - Tag request for one set
   * - ``tagr_valid``, ``tagr_scope``, ``tagr_dirty``
     - in
     - 1, 128, 64
     - Tag response: the scope of each way and the dirty bit of each sector
   * - ``secq_valid``, ``secq_ready``, ``secq_set``, ``secq_way``, ``secq_sector``
     - out, in, out, out, out
     - 1, 1, 9, 4, 2
     - Sector request
   * - ``secd_valid``, ``secd_set``, ``secd_way``, ``secd_sector``, ``secd_data``, ``secd_mask``
     - in
     - 1, 9, 4, 2, 256, 32
     - Sector data with its byte mask of dirty bytes
   * - ``wb_valid``, ``wb_ready``, ``wb_set``, ``wb_way``, ``wb_sector``, ``wb_data``, ``wb_strb``
     - out, in, out, out, out, out, out
     - 1, 1, 9, 4, 2, 256, 32
     - Writeback to the slice's eviction path
   * - ``eng_active``
     - out
     - 1
     - Low in reset and in every initialization sweep. Its value while ``bist_mode`` is high is free

Bits of ``secd_data`` and ``wb_data`` are byte ``k`` at ``8*k+7 : 8*k``, with ``secd_mask[k]`` and ``wb_strb[k]`` for that byte.

Rules for the L2 slice
~~~~~~~~~~~~~~~~~~~~~~

The partition relies on the slice doing the following, and the testbench's slice model does exactly this.

1. Each time a sector turns from clean to dirty the slice sends a report with ``rpt_dirty`` 1, and each time a dirty sector turns clean (accepted writeback, or the slice's own eviction) a report with ``rpt_dirty`` 0, both with the line's scope. Reports are sent in the order the changes happened.
2. Each cycle with ``rpt_sync_req`` high asks for one report with ``rpt_sync`` 1, placed behind every report that the slice made up to and including that cycle.
3. A tag request accepted in cycle t is answered with ``tagr_valid`` high in exactly one later cycle. Answers come in request order, at most five cycles after the request. They describe the set as it is when the answer is sent.
4. A sector request is answered in the same way on ``secd_``, in request order and at most five cycles after it, with the sector's current data and its byte dirty mask. A sector that is no longer dirty is answered with an all-zero mask.
5. From a ``secd_`` answer with a non-zero mask until that sector's ``wb_`` transfer is accepted or ``eng_active`` falls, the slice neither stores to that line nor replaces it.
6. The sector stays dirty until its ``wb_`` transfer is accepted. At acceptance the slice writes the strobed bytes to memory, marks the sector clean and reports it clean.
7. While ``eng_active`` is low, the slice drops every tag answer, sector answer and sync answer that it still owes (a sync report queued but not yet accepted counts as owed), and ignores ``rpt_sync_req``.
8. The slice accepts a ``wb_`` transfer only when it can queue the sector's clean report.

``eng_active``, ``rpt_sync_req``, ``tagq_valid`` and ``secq_valid`` are registered outputs of the partition and reach the slice with equal delay, so the slice sees requests and ``eng_active`` in the order the partition made them.

Rules kept by the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. It issues a tag request only with a free entry for the answer, and a sector request only with a free writeback buffer entry, so answers are never refused.
2. Every ``wb_`` transfer carries the set, way, sector, data and mask of one ``secd_`` answer with a non-zero mask, unchanged (``wb_strb`` equals ``secd_mask``). Writebacks leave in the order their data arrived. An answer with an all-zero mask is dropped without a writeback.
3. It requests a sector only if the tag answer for its set showed that way with the released scope and the sector dirty, and it requests each such sector once per release.
4. ``rpt_ready`` is low while the partition is in reset, in an initialization or exact sweep, in memory BIST, or disabled and idle. It may also be low for internal backpressure.

Filter
------

Each partition holds eight banks. Bank ``b`` has one 64-bit row per scope, holding sixteen 4-bit counters, counter ``c`` at bits ``4*c+3 : 4*c``. A key (scope ``s``, set) is split into group ``g = set[8:4]`` and index ``i = set[3:0]``, and is counted in two counters:

.. code-block:: text

   H1 = s[2:0] ^ s[5:3] ^ {s[7:6], g[4]} ^ g[2:0] ^ {g[3], 2'b00}
   t  = s[4:2] ^ s[7:5] ^ g[4:2] ^ {g[1:0], s[0]}
   H2 = (t == 3'b000) ? 3'b111 : t
   S1 = s[3:0] ^ s[7:4] ^ g[3:0] ^ {g[4], 3'b000}
   S2 = {s[0], s[3:1]} ^ {s[6:4], s[7]} ^ {g[1:0], g[4:3]} ^ {2'b00, g[2], 1'b1}

   first counter:  bank b1 = H1,       counter c1 = i ^ S1
   second counter: bank b2 = H1 ^ H2,  counter c2 = i ^ S2

Because ``H2`` is never zero the two banks always differ. Within a group the sixteen sets map one to one onto the counters of two rows, so a group is tested in one cycle.

Counter rules:

* A dirty report increments both counters. A counter at 15 stays at 15.
* A clean report decrements both counters, but only while ``exact`` is set. A counter at 15 is never decremented. A counter at 0 stays at 0 and clears ``exact``.
* A set is flagged when both of its counters are non-zero.

``exact`` is cleared by a core reset and by a decrement at zero. Memory BIST clears ``exact`` when ``bist_mode`` rises. It is set only through an exact request (below). While ``exact`` is clear, clean reports are not applied, so counters can only over-count, and every release walks all 512 sets.

Sync answers and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~

A partition sends a ``rpt_sync_req`` pulse for each release command and for each exact request, and keeps their purposes in order. Each ``rpt_sync`` report that it accepts answers the oldest outstanding pulse. A sync report with no pulse outstanding is ignored. At most one release and one exact request are outstanding. An exact request made while one is outstanding, or while its exact sweep runs, is merged with it and sends no pulse. A request that reaches the partition in the last 4 cycles of an exact sweep may be merged with it or send a pulse of its own. When a release command arrives in the same cycle as an exact request or one cycle after it, or while the exact request's pulse is held back (during an initialization sweep, or behind another pulse), the release's pulse goes first. Otherwise the pulses follow the order of arrival. A cancelled exact request is no longer outstanding, but its pulse still takes the next sync answer, so a new exact request sends a pulse of its own. An exact request cancelled before its pulse may still send it, and its answer is then consumed without effect. An exact request made during an initialization sweep is held, and its pulse is sent when the sweep ends. The pulse for an exact request follows the request within 4 cycles when nothing else is pending.

* **Release.** The walk of a release sees the effect of every report accepted before the sync answer to its pulse. The decision between a filtered walk and a full walk uses ``exact`` as it stands after those reports.
* **Exact request.** When the answer arrives, the partition finishes applying every earlier report, sets every counter of every bank to zero (256 cycles), then sets ``exact`` and raises ``rpt_ready`` again. It holds ``rpt_ready`` low from the cycle after it accepts the answer until ``exact`` is set, 256 to 304 cycles after the answer. ``eng_active`` stays high. Software must make sure that the slice holds no dirty sector, and that no store happens, from the end of its flush until ``EXACT_STATUS``, read after the ``EXACT_REQUEST`` write's response, shows the bit set. Clearing ``exact`` by any cause cancels an outstanding exact request.

A report accepted in cycle 0 is visible to the walker, and to the next report to the same counter, by cycle 7 when no other operation waits for the same bank.

Report acceptance
~~~~~~~~~~~~~~~~~

Each bank keeps the rows of the four scopes that it used last. An operation on one of these rows takes one cycle of the bank. An operation that misses takes two, or three when the row that it replaces holds counts not yet written to the memory, because that row is written back first. While a miss is under way and the operation waiting behind it also misses, the bank writes back early the row that the waiting miss will replace, so the waiting miss takes two cycles. The bank decides this one cycle ahead, while the row being replaced is still held, so a miss whose scope is the one being replaced (the fifth-last distinct scope that the bank used) gets no early write-back. A report waits until the queues of both its banks have room.

With a report offered in every cycle and no walk, sweep or memory BIST using the banks, the partition accepts ``n`` reports within these numbers of cycles with a report offered:

* ``3n + 24``, whatever the scopes
* ``2n + 24``, when no operation in any bank is for the fifth-last distinct scope that the bank used
* ``n + 24``, when at most four scopes use each bank

The 24 cycles cover the start of such a stream, where the first misses can still find rows left dirty by earlier reports. For example, six or more scopes in turn whose first counters share a bank, with no other bank serving five of them, get one report every two cycles, and five scopes in turn get one every three. With at most four scopes in each bank every operation hits once the rows are in.

Release walk
------------

When ``cmd_valid`` is high with ``cmd_scope = S``, the partition pulses ``rpt_sync_req`` within 2 cycles, or within 2 cycles of its initialization sweep ending if one is running. When the answer is accepted the walk starts:

1. With ``exact`` set, the walker reads the eight rows of scope ``S`` and sends one tag request for every flagged set. With ``exact`` clear it sends one for every set. Tag requests go out in ascending set order, at most one a cycle.
2. Each tag answer is reduced to the sectors whose way holds scope ``S`` and whose dirty bit is set. Each becomes a sector request, in ascending order of ``4*way + sector`` within a set and in tag-answer order across sets.
3. Each ``secd_`` answer with a non-zero mask is written back on ``wb_``.
4. ``cmd_done`` is pulsed for one cycle by the latest of these times: 8 cycles after the last ``wb_`` transfer of the release is accepted (or, if the walk found nothing to write back, after the last tag answer has been reduced), 31 cycles after the last tag request is accepted, and 60 cycles after the sync answer was accepted. The last two come from the group test, which covers all 32 groups of the scope before the walk ends and holds while two flagged groups wait for their tag requests.

At ``cmd_done`` every sector that was dirty under scope ``S`` in the cycle of the release's ``rpt_sync_req`` pulse has been written back by this release, or was cleaned by the slice itself in the meantime. A sector that turned dirty after the sync answer may or may not be written back by this release. In the sustained workload (below) a partition sustains one writeback a cycle while it accepts one report a cycle.

The top sends at most one release to a partition at a time, and sends the next one only after ``cmd_done`` of the previous.

Partition north ports
---------------------

Every input is registered in the partition and every output comes from a register, so the top may add pipeline stages. The latency of each path through the top is fixed (see Top).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock and synchronized, active-low core reset (synchronous)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test controls. ``test_mode`` makes every clock gate transparent, so registers that load through a gate load in every cycle and the partition does not work as a release engine while it is high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains. ``scan_out`` is 0 in the RTL and is stitched in the layout
   * - ``cmd_valid``, ``cmd_scope``
     - in
     - 1, 8
     - Release command, a one-cycle pulse
   * - ``cmd_done``
     - out
     - 1
     - One-cycle pulse per release
   * - ``cfg_enable``
     - in
     - 1
     - Slice enable (level)
   * - ``cfg_exact_req``
     - in
     - 1
     - Exact request, a one-cycle pulse
   * - ``cfg_idle_hold``
     - in
     - 8
     - Idle cycles before the filter and walk clock branches stop
   * - ``sts_exact``
     - out
     - 1
     - Current ``exact``, low while an exact request is outstanding or its sweep runs, from the second cycle after ``cfg_exact_req``
   * - ``sts_idle``
     - out
     - 1
     - High when the partition is disabled, holds ``rpt_ready`` low and owes nothing (see Power control)
   * - ``sts_rpt_event``, ``sts_wb_event``
     - out
     - 1, 1
     - One-cycle pulse per accepted non-sync report, and per accepted writeback, in the cycle after the transfer
   * - ``bist_mode``
     - in
     - 1
     - Memory BIST mode (level)
   * - ``bist_valid``, ``bist_group``, ``bist_write``, ``bist_addr``, ``bist_data``
     - in
     - 1, 3, 1, 8, 1
     - One March operation: group 0 to 3 is bank pair (2g, 2g+1), group 4 is the five writeback macros, ``bist_data`` is the background bit for every data bit
   * - ``bist_fail``
     - out
     - 1
     - Sticky mismatch flag, cleared by a core reset and when ``bist_mode`` rises

The filter and walk clock branches stop when their idle hold runs out. The filter branch runs while a report is offered on ``rpt_`` or still held in the partition, while a bank operation is under way, and for ``cfg_idle_hold`` cycles after the last of these. The walk branch runs from a release command until ``cfg_idle_hold`` cycles after its ``cmd_done``. A sweep, memory BIST and a core reset keep both branches running. A stopped branch loads nothing. At the ports this shows only in that a ``tagr_`` or ``secd_`` answer arriving ``cfg_idle_hold`` or more cycles after ``cmd_done`` (counting the cycle of ``cmd_done`` as 0) is ignored. The slice rules never send such an answer, and the testbench sends one only to see that the branch has stopped. The filter branch leaves no trace at the ports, because every input that reaches it also wakes it.

A partition with ``cfg_enable`` low finishes its outstanding release and every owed transfer, and keeps accepting reports until then. A sync answer still owed counts as an owed transfer, and for an exact request so does the sweep that its answer starts. It then holds ``rpt_ready`` low and raises ``sts_idle``, within 40 plus ``cfg_idle_hold`` cycles of the last of these. A release command is served whatever ``cfg_enable`` is. It ignores a ``cfg_exact_req`` pulse when ``sts_idle`` is high in the cycle after it. When ``cfg_enable`` rises, ``sts_idle`` falls and ``rpt_ready`` may rise again.

In memory BIST (``bist_mode`` high) the partition holds ``rpt_ready`` low, and each ``bist_valid`` applies one read or write to address ``bist_addr`` of every memory of the group (writeback macros use ``bist_addr[5:0]``). A read whose data differs from the background in any bit sets ``bist_fail`` within 4 cycles of the operation reaching the partition: counting the cycle in which ``bist_valid`` is high at the port as cycle 0, ``bist_fail`` is high in cycle 4 at the latest, whatever ``cfg_idle_hold`` is. When ``bist_mode`` falls the partition runs its initialization sweep, which zeroes every counter and clears ``exact``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``, ``rst_reg_n``
     - in
     - 1
     - Core clock, core reset, register reset (asynchronous inputs, active low)
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - Test controls and the eight top scan chains
   * - ``rel_valid``, ``rel_ready``, ``rel_scope``, ``rel_id``
     - in, out, in, in
     - 1, 1, 8, 4
     - Release request
   * - ``relack_valid``, ``relack_ready``, ``relack_id``
     - out, in, out
     - 1, 1, 4
     - Release acknowledge
   * - ``reg_phase``
     - out
     - 1
     - Phase of ``clk_reg``, on ``clk``
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave on ``clk_reg``: 12-bit address, 32-bit data, ``awprot`` and ``arprot`` ignored
   * - ``slN_*``
     - 
     - 
     - The slice edge of partition N, as above

Releases
~~~~~~~~

The top holds up to four releases from acceptance until their acknowledge has been accepted. ``rel_ready`` is low while it holds four, and in reset. Releases are broadcast one at a time in arrival order to the partitions that are enabled at the moment of broadcast (the mask is latched then). A release is acknowledged on ``relack_`` with its ``rel_id``, in arrival order, once every partition in its mask has pulsed ``cmd_done``. A release broadcast to no partition is acknowledged without waiting. The next release is broadcast in the cycle after the previous one's last ``cmd_done`` reaches the top at the earliest. Releases are not broadcast while memory BIST runs.

A release is acknowledged only after every partition in its mask has met the rule of the section Release walk. For two releases of the same scope, the second one's walk starts after the first one's acknowledge condition is met. A release and an exact request reach a partition in either order, unless one has completed (acknowledged, or ``EXACT_STATUS`` showing the bit) before the other is issued.

Power control
~~~~~~~~~~~~~

Bit N of ``SLICE_ENABLE`` enables partition N. Clearing it leaves the partition out of later broadcasts at once. Its clock is stopped (by a clock gate at the top) only when the partition reports ``sts_idle``, no release in its mask waits for its ``cmd_done``, and BIST is not running. Setting the bit opens the clock first and then raises ``cfg_enable``. A core reset opens every partition clock for the length of the reset.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``BIST_CONTROL.start`` while BIST is idle starts a run. The controller waits until no release is held, opens every partition clock, raises ``bist_mode`` on all eight partitions, and runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) on group 0, 1, 2, 3 and then 4 of every partition in parallel, at one operation a cycle, over 256 addresses for the bank groups and 64 for the writeback group. It then lowers ``bist_mode``, collects each partition's ``bist_fail``, and sets ``BIST_STATUS.done``. A start written while a run is busy is ignored. Memory BIST clears ``exact``, so an ``EXACT_REQUEST`` written while ``BIST_STATUS.busy`` is 1 has no lasting effect. Software must write it after ``BIST_STATUS.done`` is set.

Register map
~~~~~~~~~~~~

Byte addresses, 32-bit registers. Unlisted addresses read 0 and answer SLVERR on reads and writes. Writes to read-only registers have no effect and answer OKAY. Write strobes select the bytes written. A read of a register returns the value from before a write to it if the read's address handshake comes before the cycle in which the write's response is first valid, and the written value otherwise. Write and read channels are served independently, one transfer each at a time.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52454C01
     - Block identifier
   * - 0x004
     - ``SLICE_ENABLE``
     - RW
     - 0x000000FF
     - [7:0] enable of partition N
   * - 0x008
     - ``IDLE_HOLD``
     - RW
     - 0x00000010
     - [7:0] idle cycles before a partition's filter and walk clock branches stop
   * - 0x00C
     - ``EXACT_REQUEST``
     - WO, reads 0
     - 
     - [7:0] writing 1 requests ``exact`` for partition N
   * - 0x010
     - ``EXACT_STATUS``
     - RO
     - 0
     - [7:0] ``exact`` of partition N. A read whose address handshake comes after an ``EXACT_REQUEST`` write's response shows 0 for every partition that takes the request, until its sweep sets ``exact``
   * - 0x014
     - ``SLICE_STATUS``
     - RO
     - 
     - [7:0] ``sts_idle`` of partition N, [15:8] clock of partition N running
   * - 0x020
     - ``BIST_CONTROL``
     - W1S, reads busy
     - 0
     - [0] start
   * - 0x024
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] busy, [1] done since the last start, [2] pass (done and no fail), [15:8] fail of partition N
   * - 0x030
     - ``RELEASE_STATUS``
     - RO
     - 0
     - [2:0] releases held, [8] a broadcast is outstanding
   * - 0x100 + 0x10 N
     - ``REPORTS_N``
     - RO
     - 0
     - Reports accepted by partition N (sync answers not counted), wrapping
   * - 0x104 + 0x10 N
     - ``WRITEBACKS_N``
     - RO
     - 0
     - Writebacks accepted from partition N, wrapping
   * - 0x108 + 0x10 N
     - ``RELEASES_N``
     - RO
     - 0
     - ``cmd_done`` pulses of partition N, wrapping
   * - 0x10C + 0x10 N
     - ``COUNTER_CLEAR_N``
     - WO, reads 0
     - 
     - Any write clears the three counters of partition N

``ID``, ``EXACT_STATUS``, ``SLICE_STATUS``, ``BIST_STATUS``, ``RELEASE_STATUS`` and the counters read core-domain state, which is reset by ``rst_n`` alone. An event in the same cycle as a counter clear is lost. A counter read counts every event at least 8 ``clk`` cycles before ``s_axil_rvalid`` rises and none after it.

Testbench slice model and workloads
-----------------------------------

The slice model answers tag requests after 2 cycles and sector requests after 2 cycles (the engine supports 1 to 5), keeps ``wb_ready`` high unless a run applies backpressure, and follows the slice rules above. Reports draw their scopes from a working set of four active scopes a slice.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
   * - sustained (full load)
     - ``exact`` set after reset. Stores first dirty four sectors in one line of every set for each of two of the four active scopes, and their dirty reports are accepted. Then the two scopes are released back to back, so every flagged set holds four sectors to write back. Throughout, the slice model offers a report in every cycle: the clean report of each accepted writeback first, otherwise a store that dirties a clean sector of one of the other active scopes.
   * - report-only
     - Same report offer, no release.
   * - idle
     - Clocks running, no traffic.

The sustained run prints ``FIGURE wb_per_kcycle`` and ``FIGURE rpt_per_kcycle``, the writebacks and non-sync reports accepted per 1,000 cycles by the partition with the fewest, counted from its first to its last writeback. Both must reach 950 at both levels. A run with one dirty sector per flagged set must also keep one writeback a cycle within a release. Note that back-to-back releases of one scope cannot all keep one writeback a cycle, because every writeback takes a report slot for its clean report, so new dirty sectors arrive more slowly than they leave.
