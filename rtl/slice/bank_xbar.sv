// Operation queues between the report pipeline and the eight filter banks
// Each bank has a four-deep in-order queue. An item from the report pipeline (the two counters of a
// report, or a probe or sweep write for all eight banks) enters its queues in one cycle, and only when
// every queue it needs has room, so the order of reports, markers and sweeps holds in every bank. An
// operation that finds its queue empty and its bank ready goes straight to the bank.
module bank_xbar
  import rel_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  input  logic            item_valid,
  input  logic [7:0]      item_banks,
  input  logic [7:0]      item_first,
  input  logic [1:0]      item_op,
  input  logic [7:0]      item_scope,
  input  logic [3:0]      item_counter_first,
  input  logic [3:0]      item_counter_second,
  output logic            item_accept,

  output logic [7:0]      next_valid,
  output logic [7:0][1:0] next_op,
  output logic [7:0][7:0] next_scope,
  output logic [7:0][3:0] next_counter,
  input  logic [7:0]      op_ready,

  output logic            empty
);

  logic [13:0] entry [8][4];
  logic [1:0]  read_pointer [8];
  logic [1:0]  write_pointer [8];
  logic [2:0]  count [8];

  logic [7:0]  room;
  logic [7:0]  queued;
  logic [7:0]  write;
  logic [7:0]  take;
  logic [7:0]  pop;
  logic [7:0]  push;
  logic [13:0] incoming [8];
  logic [13:0] head [8];

  // Admission
  for (genvar b = 0; b < 8; b++) begin : g_room
    assign room[b]   = ~count[b][2];
    assign queued[b] = (count[b] != 3'd0);
  end

  assign item_accept = item_valid & (&(room | ~item_banks));

  // Queues
  // Assertions hold from the first reset on: a simulation started from random state runs on
  // random values until the partition's reset arrives through its input stages.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign incoming[b] = {item_op, item_scope, item_first[b] ? item_counter_first : item_counter_second};
    assign write[b]    = item_accept & item_banks[b];
    assign head[b]     = entry[b][read_pointer[b]];

    assign next_valid[b]   = queued[b] | write[b];
    assign next_op[b]      = queued[b] ? head[b][13:12] : incoming[b][13:12];
    assign next_scope[b]   = queued[b] ? head[b][11:4] : incoming[b][11:4];
    assign next_counter[b] = queued[b] ? head[b][3:0] : incoming[b][3:0];

    // An incoming operation bypasses an empty queue when the bank takes it at once.
    assign take[b] = op_ready[b] & next_valid[b];
    assign pop[b]  = take[b] & queued[b];
    assign push[b] = write[b] & (queued[b] | ~op_ready[b]);

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer[b]  <= 2'd0;
        write_pointer[b] <= 2'd0;
        count[b]         <= 3'd0;
      end
      else begin
        if (pop[b]) begin
          read_pointer[b] <= read_pointer[b] + 2'd1;
        end

        if (push[b]) begin
          write_pointer[b] <= write_pointer[b] + 2'd1;
        end

        if (push[b] && !pop[b]) begin
          count[b] <= count[b] + 3'd1;
        end
        else if (pop[b] && !push[b]) begin
          count[b] <= count[b] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push[b]) begin
        entry[b][write_pointer[b]] <= incoming[b];
      end
    end

    // Admission keeps every queue within its four entries, from the first reset on.
    always_ff @(posedge clk) begin
      if (reset_seen && !reset) begin
        assert (!(push[b] && !pop[b] && count[b] == 3'd4));
      end
    end
  end

  assign empty = ~(|queued);

endmodule
