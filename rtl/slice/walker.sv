// Release walk: probes, group test, tag requests, tag entries and sector requests
// A release waits for its marker to send probes into the bank queues, then keeps the non-zero flags of
// the scope's eight rows. The group test flags the sixteen sets of one group a cycle (all of them when
// exact was lost), and flagged sets become tag requests in ascending order. Each tag answer is reduced
// to the dirty sectors of the released scope in one of eight entries, and the entries are unpacked,
// one way and then one sector at a time, into sector requests that each hold a writeback buffer entry.
module walker
  import rel_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_now,
  input  logic            test_mode,

  input  logic            release_start,
  input  logic [7:0]      release_scope_in,
  output logic [7:0]      release_scope,
  input  logic            probe_issued,
  input  logic [7:0]      probe_valid,
  input  logic [7:0][15:0] probe_nonzero,
  input  logic [7:0]      underflow,
  input  logic            exact,

  output logic            tagq_valid,
  output logic [8:0]      tagq_set,
  input  logic            tagq_ready,
  input  logic            tagr_valid,
  input  logic [127:0]    tagr_scope,
  input  logic [63:0]     tagr_dirty,

  output logic            secq_valid,
  output logic [8:0]      secq_set,
  output logic [3:0]      secq_way,
  output logic [1:0]      secq_sector,
  input  logic            secq_ready,
  input  logic            secd_valid,

  input  logic            credit_available,
  output logic            credit_take,
  input  logic            buffer_empty,
  output logic            walk_done
);

  localparam logic [2:0] PHASE_IDLE   = 3'd0;
  localparam logic [2:0] PHASE_MARKER = 3'd1;
  localparam logic [2:0] PHASE_PROBE  = 3'd2;
  localparam logic [2:0] PHASE_SCAN   = 3'd3;
  localparam logic [2:0] PHASE_DRAIN  = 3'd4;

  logic [2:0]  phase;
  logic [7:0]  probe_pending;
  logic        exact_walk;
  logic [15:0] row_nonzero [8];

  logic [4:0]  scan_group;
  logic        group_valid;
  logic [4:0]  group_index;
  logic [15:0] group_first;
  logic [15:0] group_second;
  logic [3:0]  group_offset_first;
  logic [3:0]  group_offset_second;
  logic [2:0]  scan_bank_first;
  logic [2:0]  scan_bank_second;
  logic        group_load;
  logic        group_take;
  logic [15:0] flags_first;
  logic [15:0] flags_second;
  logic [15:0] flags;
  logic        flags_push;

  logic        flag_valid;
  logic [4:0]  flag_group;
  logic [15:0] flag_sets;
  logic        waiting_valid;
  logic [4:0]  waiting_group;
  logic [15:0] waiting_sets;
  logic [15:0] flag_lowest;
  logic [3:0]  flag_index;
  logic        flag_last;
  logic        flag_pop;

  logic        tag_push;
  logic        tagq_spare_valid;
  logic [8:0]  tagq_spare_set;
  logic [8:0]  entry_set [8];
  logic [63:0] entry_mask [8];
  logic [7:0]  entry_answered;
  logic [7:0]  entry_clk;
  logic [2:0]  alloc_pointer;
  logic [2:0]  answer_pointer;
  logic [2:0]  consume_pointer;
  logic [3:0]  entries_used;
  logic [63:0] reduced_mask;

  logic        unpack_valid;
  logic [8:0]  unpack_set;
  logic [15:0] unpack_ways;
  logic [63:0] unpack_mask;
  logic        unpack_clk;
  logic        unpack_free;
  logic        consume;
  logic [63:0] consume_mask;
  logic [15:0] consume_ways;
  logic [15:0] way_lowest;
  logic [3:0]  way_index;
  logic        way_last;
  logic [3:0]  way_sectors;
  logic        handoff;

  logic        sector_valid;
  logic [8:0]  sector_set;
  logic [3:0]  sector_way;
  logic [3:0]  sector_pending;
  logic        sector_free;
  logic [3:0]  sector_lowest;
  logic [1:0]  sector_index;
  logic        sector_last;
  logic        sector_push;
  logic        secq_spare_valid;
  logic [8:0]  secq_spare_set;
  logic [3:0]  secq_spare_way;
  logic [1:0]  secq_spare_sector;
  logic [3:0]  sectors_outstanding;

  // Walk phase
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end
    else if (phase == PHASE_IDLE && release_start) begin
      phase <= PHASE_MARKER;
    end
    else if (phase == PHASE_MARKER && probe_issued) begin
      phase <= PHASE_PROBE;
    end
    else if (phase == PHASE_PROBE && probe_pending == 8'd0) begin
      phase <= PHASE_SCAN;
    end
    else if (phase == PHASE_SCAN && group_load && scan_group == 5'd31) begin
      phase <= PHASE_DRAIN;
    end
    else if (walk_done) begin
      phase <= PHASE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (release_start && phase == PHASE_IDLE) begin
      release_scope <= release_scope_in;
    end
  end

  // Probe answers. Exact holds for the walk unless a counter ahead of the probe in its bank went
  // below zero before the probe was answered.
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_pending <= 8'd0;
    end
    else if (phase == PHASE_MARKER && probe_issued) begin
      probe_pending <= 8'hff;
    end
    else begin
      probe_pending <= probe_pending & ~probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_MARKER && probe_issued) begin
      exact_walk <= exact & ~(|underflow);
    end
    else if (|(probe_pending & underflow)) begin
      exact_walk <= 1'b0;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_row
    always_ff @(posedge clk) begin
      if (probe_pending[b] && probe_valid[b]) begin
        row_nonzero[b] <= probe_nonzero[b];
      end
    end
  end

  // Group test, first stage: row selection
  assign scan_bank_first  = hash_bank(release_scope, scan_group);
  assign scan_bank_second = scan_bank_first ^ hash_bank_step(release_scope, scan_group);
  assign group_load       = (phase == PHASE_SCAN) & (~group_valid | group_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      scan_group  <= 5'd0;
    end
    else begin
      if (group_load) begin
        group_valid <= 1'b1;
      end
      else if (group_take) begin
        group_valid <= 1'b0;
      end

      if (group_load) begin
        scan_group <= scan_group + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      group_index         <= scan_group;
      group_first         <= row_nonzero[scan_bank_first];
      group_second        <= row_nonzero[scan_bank_second];
      group_offset_first  <= hash_offset_first(release_scope, scan_group);
      group_offset_second <= hash_offset_second(release_scope, scan_group);
    end
  end

  // Group test, second stage: counter permutation
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      flags_first[i]  = group_first[4'(i) ^ group_offset_first];
      flags_second[i] = group_second[4'(i) ^ group_offset_second];
    end
  end

  assign flags      = exact_walk ? (flags_first & flags_second) : 16'hffff;
  assign group_take = group_valid & ~waiting_valid;
  assign flags_push = group_take & (|flags);

  // Flagged sets, in ascending order. A second group waits behind the one being issued.
  always_comb begin
    flag_lowest = 16'd0;
    flag_index  = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (flag_sets[i]) begin
        flag_lowest = 16'd1 << i;
        flag_index  = 4'(i);
      end
    end
  end

  assign flag_last = ((flag_sets & (flag_sets - 16'd1)) == 16'd0);
  assign tag_push  = flag_valid & ~entries_used[3] & ~tagq_spare_valid;
  assign flag_pop  = tag_push & flag_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_valid    <= 1'b0;
      waiting_valid <= 1'b0;
    end
    else begin
      if (!flag_valid || flag_pop) begin
        flag_valid    <= waiting_valid | flags_push;
        waiting_valid <= waiting_valid & flags_push;
      end
      else begin
        waiting_valid <= waiting_valid | flags_push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!flag_valid || flag_pop) begin
      if (waiting_valid) begin
        flag_group <= waiting_group;
        flag_sets  <= waiting_sets;
      end
      else begin
        flag_group <= group_index;
        flag_sets  <= flags;
      end
    end
    else if (tag_push) begin
      flag_sets <= flag_sets & ~flag_lowest;
    end

    if (flags_push) begin
      waiting_group <= group_index;
      waiting_sets  <= flags;
    end
  end

  // Tag requests. The spare register takes a request while tagq_ready is low, so the issue logic
  // never waits on the port.
  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      tagq_valid       <= 1'b0;
      tagq_spare_valid <= 1'b0;
    end
    else if (!tagq_valid || tagq_ready) begin
      tagq_valid       <= tagq_spare_valid | tag_push;
      tagq_spare_valid <= 1'b0;
    end
    else if (tag_push) begin
      tagq_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!tagq_valid || tagq_ready) begin
      tagq_set <= tagq_spare_valid ? tagq_spare_set : {flag_group, flag_index};
    end

    if (tag_push) begin
      tagq_spare_set <= {flag_group, flag_index};
    end
  end

  // Tag entries: reserved by the request, filled by the answer, emptied into the unpack stage
  always_comb begin
    for (int w = 0; w < 16; w++) begin
      reduced_mask[4*w +: 4] = tagr_dirty[4*w +: 4] & {4{tagr_scope[8*w +: 8] == release_scope}};
    end
  end

  assign consume = entry_answered[consume_pointer] & unpack_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer   <= 3'd0;
      answer_pointer  <= 3'd0;
      consume_pointer <= 3'd0;
      entries_used    <= 4'd0;
      entry_answered  <= 8'd0;
    end
    else begin
      if (tag_push) begin
        alloc_pointer <= alloc_pointer + 3'd1;
      end

      if (tagr_valid) begin
        answer_pointer <= answer_pointer + 3'd1;
      end

      if (consume) begin
        consume_pointer <= consume_pointer + 3'd1;
      end

      if (tag_push && !consume) begin
        entries_used <= entries_used + 4'd1;
      end
      else if (consume && !tag_push) begin
        entries_used <= entries_used - 4'd1;
      end

      for (int e = 0; e < 8; e++) begin
        if (tagr_valid && answer_pointer == 3'(e)) begin
          entry_answered[e] <= 1'b1;
        end
        else if (consume && consume_pointer == 3'(e)) begin
          entry_answered[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic [63:0] mask;

    rel_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (tagr_valid & (answer_pointer == 3'(e))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      mask <= reduced_mask;
    end

    assign entry_mask[e] = mask;

    always_ff @(posedge clk) begin
      if (tag_push && alloc_pointer == 3'(e)) begin
        entry_set[e] <= {flag_group, flag_index};
      end
    end
  end

  // Unpack stage: one way of the current set a cycle
  assign consume_mask = entry_mask[consume_pointer];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      consume_ways[w] = |consume_mask[4*w +: 4];
    end
  end

  always_comb begin
    way_lowest = 16'd0;
    way_index  = 4'd0;
    for (int w = 15; w >= 0; w--) begin
      if (unpack_ways[w]) begin
        way_lowest = 16'd1 << w;
        way_index  = 4'(w);
      end
    end
  end

  always_comb begin
    way_sectors = 4'd0;
    for (int w = 0; w < 16; w++) begin
      way_sectors = way_sectors | ({4{way_lowest[w]}} & unpack_mask[4*w +: 4]);
    end
  end

  assign way_last    = ((unpack_ways & (unpack_ways - 16'd1)) == 16'd0);
  assign handoff     = unpack_valid & sector_free;
  assign unpack_free = ~unpack_valid | (handoff & way_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      unpack_valid <= 1'b0;
    end
    else if (consume) begin
      unpack_valid <= |consume_ways;
    end
    else if (handoff && way_last) begin
      unpack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      unpack_set  <= entry_set[consume_pointer];
      unpack_ways <= consume_ways;
    end
    else if (handoff) begin
      unpack_ways <= unpack_ways & ~way_lowest;
    end
  end

  rel_clock_gate u_unpack_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (test_mode),
    .gated_clk   (unpack_clk)
  );

  always_ff @(posedge unpack_clk) begin
    unpack_mask <= consume_mask;
  end

  // Sector stage: one sector of the current way a cycle, each with a writeback buffer credit
  always_comb begin
    sector_lowest = 4'd0;
    sector_index  = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (sector_pending[s]) begin
        sector_lowest = 4'd1 << s;
        sector_index  = 2'(s);
      end
    end
  end

  assign sector_last = ((sector_pending & (sector_pending - 4'd1)) == 4'd0);
  assign sector_push = sector_valid & credit_available & ~secq_spare_valid;
  assign sector_free = ~sector_valid | (sector_push & sector_last);
  assign credit_take = sector_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      sector_valid <= 1'b0;
    end
    else if (handoff) begin
      sector_valid <= 1'b1;
    end
    else if (sector_push && sector_last) begin
      sector_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      sector_set     <= unpack_set;
      sector_way     <= way_index;
      sector_pending <= way_sectors;
    end
    else if (sector_push) begin
      sector_pending <= sector_pending & ~sector_lowest;
    end
  end

  // Sector requests, with a spare register as for tag requests
  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      secq_valid       <= 1'b0;
      secq_spare_valid <= 1'b0;
    end
    else if (!secq_valid || secq_ready) begin
      secq_valid       <= secq_spare_valid | sector_push;
      secq_spare_valid <= 1'b0;
    end
    else if (sector_push) begin
      secq_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!secq_valid || secq_ready) begin
      if (secq_spare_valid) begin
        secq_set    <= secq_spare_set;
        secq_way    <= secq_spare_way;
        secq_sector <= secq_spare_sector;
      end
      else begin
        secq_set    <= sector_set;
        secq_way    <= sector_way;
        secq_sector <= sector_index;
      end
    end

    if (sector_push) begin
      secq_spare_set    <= sector_set;
      secq_spare_way    <= sector_way;
      secq_spare_sector <= sector_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sectors_outstanding <= 4'd0;
    end
    else if (secq_valid && secq_ready && !secd_valid) begin
      sectors_outstanding <= sectors_outstanding + 4'd1;
    end
    else if (secd_valid && !(secq_valid && secq_ready)) begin
      sectors_outstanding <= sectors_outstanding - 4'd1;
    end
  end

  // Assertions hold from the first reset on: a simulation started from random state runs on
  // random values until the partition's reset arrives through its input stages.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // A tag answer always finds its entry reserved and empty.
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && !reset_now) begin
      assert (!(tagr_valid && (entry_answered[answer_pointer] || entries_used == 4'd0)));
    end
  end

  // End of the walk
  assign walk_done = (phase == PHASE_DRAIN) & ~group_valid & ~flag_valid & ~waiting_valid & ~tagq_valid
                   & ~tagq_spare_valid & (entries_used == 4'd0) & ~unpack_valid & ~sector_valid & ~secq_valid
                   & ~secq_spare_valid & (sectors_outstanding == 4'd0) & buffer_empty;

endmodule
