// Report intake: skid buffer, sync requests and their purposes, hash stage
// Reports enter a two-entry buffer on the always-on clock, so rpt_ready comes from a register and a
// report is taken in every cycle. Each sync answer takes the purpose of the oldest sync request and
// enters the buffer as a release or exact marker, in report order. The hash stage turns a report into
// its two counter operations, a release marker into a probe of all eight banks, and holds an exact
// marker until the bank queues have drained ahead of the exact sweep. Sweep writes of zero rows enter
// through the hash stage too, ahead of the buffer.
module rpt_in
  import rel_pkg::*;
(
  input  logic       clk,
  input  logic       clk_filter,
  input  logic       reset,
  input  logic       reset_now,

  input  logic       rpt_valid,
  input  logic       rpt_dirty,
  input  logic       rpt_sync,
  input  logic [7:0] rpt_scope,
  input  logic [8:0] rpt_set,
  output logic       rpt_ready,
  output logic       rpt_sync_req,
  output logic       sts_rpt_event,

  input  logic       report_block,
  input  logic       eng_active,
  input  logic       exact,
  input  logic       release_request,
  input  logic [7:0] release_scope,
  input  logic       exact_request,
  input  logic       exact_cancel,

  output logic       item_valid,
  output logic [7:0] item_banks,
  output logic [7:0] item_first,
  output logic [1:0] item_op,
  output logic [7:0] item_scope,
  output logic [3:0] item_counter_first,
  output logic [3:0] item_counter_second,
  input  logic       item_accept,
  output logic       probe_issued,

  output logic       exact_marker,
  input  logic       exact_start,
  input  logic       exact_sweep_done,
  input  logic       sweep_valid,
  input  logic [7:0] sweep_address,
  output logic       sweep_accept,

  output logic       buffered,
  output logic       owed,
  output logic       exact_live_next
);

  logic [1:0] slot_kind [2];
  logic [7:0] slot_scope [2];
  logic [8:0] slot_set [2];
  logic       fifo_read;
  logic       fifo_write;
  logic [1:0] fifo_count;
  logic [1:0] fifo_count_next;

  logic [3:0] purpose_exact;
  logic [3:0] purpose_live;
  logic [2:0] purpose_count;
  logic [3:0] purpose_exact_next;
  logic [3:0] purpose_live_next;
  logic [2:0] purpose_count_next;
  logic       release_pending;
  logic       exact_pending;
  logic       exact_live;
  logic       exact_hold;
  logic       exact_hold_next;

  logic       h_valid;
  logic       h_exact;
  logic [1:0] h_op;
  logic [7:0] h_banks;
  logic [7:0] h_first;
  logic [7:0] h_scope;
  logic [3:0] h_counter_first;
  logic [3:0] h_counter_second;

  logic       accept;
  logic       answer;
  logic       answer_release;
  logic       answer_exact;
  logic       push;
  logic [1:0] push_kind;
  logic       release_wanted;
  logic       purpose_room;
  logic       issue_release;
  logic       issue_exact;
  logic       exact_retire;
  logic       h_advance;
  logic       h_load;

  logic [1:0] head_kind;
  logic [7:0] head_scope;
  logic [8:0] head_set;
  logic [4:0] head_group;
  logic [2:0] bank_first;
  logic [2:0] bank_second;

  // Accepted reports and sync answers
  assign accept         = rpt_valid & rpt_ready;
  assign answer         = accept & rpt_sync & (purpose_count != 3'd0);
  assign answer_release = answer & ~purpose_exact[0];
  assign answer_exact   = answer & purpose_exact[0] & purpose_live[0] & ~exact_cancel;

  // Clean reports are dropped while exact is clear, since counters may then only over-count.
  assign push = (accept & ~rpt_sync & (rpt_dirty | exact)) | answer_release | answer_exact;

  always_comb begin
    if (rpt_sync) begin
      push_kind = answer_exact ? ENTRY_EXACT : ENTRY_RELEASE;
    end
    else begin
      push_kind = rpt_dirty ? ENTRY_DIRTY : ENTRY_CLEAN;
    end
  end

  // Report buffer
  assign fifo_count_next = fifo_count + {1'b0, push} - {1'b0, h_load};

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_read  <= 1'b0;
      fifo_write <= 1'b0;
      fifo_count <= 2'd0;
    end
    else begin
      if (h_load) begin
        fifo_read <= ~fifo_read;
      end

      if (push) begin
        fifo_write <= ~fifo_write;
      end

      fifo_count <= fifo_count_next;
    end
  end

  // The slot at the write pointer is free whenever rpt_ready is high, so it takes every transfer and
  // only the pointer waits for the decision to keep it.
  always_ff @(posedge clk) begin
    if (accept) begin
      slot_kind[fifo_write]  <= push_kind;
      slot_scope[fifo_write] <= rpt_scope;
      slot_set[fifo_write]   <= rpt_set;
    end
  end

  // Exact hold. Reports stay out from an exact answer until its sweep is done, or until its marker
  // is dropped by a cancel.
  assign exact_retire    = exact_sweep_done | (h_valid & h_exact & ~exact_live);
  assign exact_hold_next = answer_exact | (exact_hold & ~exact_retire);

  always_ff @(posedge clk) begin
    if (reset) begin
      exact_hold <= 1'b0;
    end
    else begin
      exact_hold <= exact_hold_next;
    end
  end

  // Ready and report event
  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      rpt_ready     <= 1'b0;
      sts_rpt_event <= 1'b0;
    end
    else begin
      rpt_ready     <= ~report_block & ~exact_hold_next & (fifo_count_next < 2'd2);
      sts_rpt_event <= accept & ~rpt_sync;
    end
  end

  // Sync requests
  assign release_wanted = release_pending | release_request;
  assign purpose_room   = ~purpose_count[2];
  assign issue_release  = eng_active & release_wanted & purpose_room;
  assign issue_exact    = eng_active & exact_pending & ~release_wanted & purpose_room;

  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      rpt_sync_req <= 1'b0;
    end
    else begin
      rpt_sync_req <= issue_release | issue_exact;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_pending <= 1'b0;
      exact_pending   <= 1'b0;
      exact_live      <= 1'b0;
    end
    else begin
      release_pending <= release_wanted & ~issue_release;

      exact_live <= exact_live_next;

      // A request while one is live merges with it, and one in the same cycle as a cancel starts anew.
      if (exact_request && (!exact_live || exact_cancel)) begin
        exact_pending <= 1'b1;
      end
      else if (exact_cancel) begin
        exact_pending <= 1'b0;
      end
      else if (issue_exact && !exact_sweep_done) begin
        exact_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    if (exact_request && (!exact_live || exact_cancel)) begin
      exact_live_next = 1'b1;
    end
    else if (exact_cancel || exact_sweep_done) begin
      exact_live_next = 1'b0;
    end
    else begin
      exact_live_next = exact_live;
    end
  end

  // Purpose list, oldest first. A cancelled exact request keeps its place, since its answer still
  // comes, but the answer is then ignored.
  always_comb begin
    purpose_exact_next = purpose_exact;
    purpose_live_next  = purpose_live;
    purpose_count_next = purpose_count;
    if (answer) begin
      purpose_exact_next = {1'b0, purpose_exact[3:1]};
      purpose_live_next  = {1'b0, purpose_live[3:1]};
      purpose_count_next = purpose_count - 3'd1;
    end

    if (issue_release || issue_exact) begin
      purpose_exact_next[purpose_count_next[1:0]] = issue_exact;
      purpose_live_next[purpose_count_next[1:0]]  = issue_exact;
      purpose_count_next                          = purpose_count_next + 3'd1;
    end

    if (exact_cancel) begin
      purpose_live_next = 4'b0000;
    end
  end

  // The slice drops the sync answers it owes while eng_active is low.
  always_ff @(posedge clk) begin
    if (reset || !eng_active) begin
      purpose_count <= 3'd0;
      purpose_exact <= 4'b0000;
      purpose_live  <= 4'b0000;
    end
    else begin
      purpose_count <= purpose_count_next;
      purpose_exact <= purpose_exact_next;
      purpose_live  <= purpose_live_next;
    end
  end

  // Hash stage
  assign head_kind   = slot_kind[fifo_read];
  assign head_scope  = slot_scope[fifo_read];
  assign head_set    = slot_set[fifo_read];
  assign head_group  = head_set[8:4];
  assign bank_first  = hash_bank(head_scope, head_group);
  assign bank_second = bank_first ^ hash_bank_step(head_scope, head_group);

  assign h_advance    = h_valid & (h_exact ? (exact_start | ~exact_live) : item_accept);
  assign sweep_accept = sweep_valid & (~h_valid | h_advance);
  assign h_load       = ~sweep_valid & (fifo_count != 2'd0) & (~h_valid | h_advance);

  always_ff @(posedge clk_filter) begin
    if (reset) begin
      h_valid <= 1'b0;
    end
    else if (h_load || sweep_accept) begin
      h_valid <= 1'b1;
    end
    else if (h_advance) begin
      h_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_filter) begin
    if (sweep_accept) begin
      h_exact <= 1'b0;
      h_op    <= OP_ZERO;
      h_banks <= 8'hff;
      h_scope <= sweep_address;
    end
    else if (h_load) begin
      h_exact          <= (head_kind == ENTRY_EXACT);
      h_counter_first  <= head_set[3:0] ^ hash_offset_first(head_scope, head_group);
      h_counter_second <= head_set[3:0] ^ hash_offset_second(head_scope, head_group);
      if (head_kind == ENTRY_RELEASE) begin
        h_op    <= OP_PROBE;
        h_banks <= 8'hff;
        h_first <= 8'hff;
        h_scope <= release_scope;
      end
      else begin
        h_op    <= (head_kind == ENTRY_DIRTY) ? OP_INCREMENT : OP_DECREMENT;
        h_banks <= (8'd1 << bank_first) | (8'd1 << bank_second);
        h_first <= 8'd1 << bank_first;
        h_scope <= head_scope;
      end
    end
  end

  assign item_valid          = h_valid & ~h_exact;
  assign item_banks          = h_banks;
  assign item_first          = h_first;
  assign item_op             = h_op;
  assign item_scope          = h_scope;
  assign item_counter_first  = h_counter_first;
  assign item_counter_second = h_counter_second;
  assign probe_issued        = item_accept & (h_op == OP_PROBE);
  assign exact_marker        = h_valid & h_exact & exact_live;

  // Status
  assign buffered = (fifo_count != 2'd0) | h_valid;
  assign owed     = (purpose_count != 3'd0) | release_pending | exact_pending | exact_hold;

endmodule
