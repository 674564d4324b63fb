// Partition control: input registers, clock branches, sweeps, exact, status and memory BIST port
// Everything here runs on the always-on clock. The filter branch opens from a report at the port and
// the walk branch from a release command, and each stays open for cfg_idle_hold cycles after its last
// activity. Reset and BIST hold both open. The sweep writes zero rows to every bank, after reset and
// after BIST (eng_active low) and for an exact request once the reports ahead of its answer are applied.
// The BIST operation goes straight to the memory wrappers, which register it beside each macro.
module slice_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       clk_filter,
  output logic       clk_walk,
  output logic       reset,
  output logic       reset_now,

  input  logic       cmd_valid,
  input  logic [7:0] cmd_scope,
  output logic       cmd_done,
  input  logic       cfg_enable,
  input  logic       cfg_exact_req,
  input  logic [7:0] cfg_idle_hold,
  output logic       sts_exact,
  output logic       exact,
  output logic       sts_idle,
  output logic       sts_wb_event,
  output logic       eng_active,

  input  logic       bist_mode,
  input  logic       bist_valid,
  input  logic [2:0] bist_group,
  input  logic       bist_write,
  input  logic [7:0] bist_addr,
  input  logic       bist_data,
  output logic       bist_fail,
  output logic       bist_active,
  output logic [7:0] bank_bist_enable,
  output logic       wb_bist_enable,
  output logic       bist_write_op,
  output logic [7:0] bist_address,
  output logic       bist_background,
  input  logic [7:0] bank_bist_error,
  input  logic [4:0] wb_bist_error,

  input  logic       rpt_valid,
  input  logic       rpt_ready,
  input  logic       wb_valid,
  input  logic       wb_ready,

  output logic       release_start,
  output logic [7:0] release_scope,
  output logic       exact_request,
  output logic       exact_cancel,
  input  logic       exact_live_next,
  output logic       report_block,
  input  logic       report_buffered,
  input  logic       report_owed,
  input  logic       exact_marker,
  output logic       exact_start,
  output logic       exact_sweep_done,

  output logic       sweep_valid,
  output logic [7:0] sweep_address,
  input  logic       sweep_accept,
  input  logic       filter_busy,
  input  logic [7:0] underflow,
  input  logic       walk_done
);

  logic       cmd_valid_q;
  logic [7:0] cmd_scope_q;
  logic       cfg_enable_q;
  logic       cfg_exact_req_q;
  logic [7:0] cfg_idle_hold_q;
  logic       bist_mode_q;
  logic       bist_mode_last;

  logic       bist_start;
  logic       bist_end;
  logic       sweep_active;
  logic       sweep_exact;
  logic       sweep_issued;
  logic       sweep_finish;
  logic       init_next;
  logic       walk_active;
  logic       disable_stop;
  logic       idle_next;
  logic       filter_activity;
  logic       walk_activity;
  logic [7:0] filter_hold;
  logic [7:0] walk_hold;
  logic       filter_enable;
  logic       walk_enable;

  // Input registers
  always_ff @(posedge clk) begin
    reset           <= ~rst_n;
    cmd_valid_q     <= cmd_valid;
    cmd_scope_q     <= cmd_scope;
    cfg_enable_q    <= cfg_enable;
    cfg_exact_req_q <= cfg_exact_req;
    cfg_idle_hold_q <= cfg_idle_hold;
    bist_mode_q     <= bist_mode;
    bist_mode_last  <= bist_mode_q;
  end

  // The port reset clears the output valids and readies at once and opens the clock gates, and the
  // registered reset clears everything one cycle later.
  assign reset_now = ~rst_n;

  assign bist_start = bist_mode_q & ~bist_mode_last;
  assign bist_end   = ~bist_mode_q & bist_mode_last;

  // Sweeps
  assign sweep_valid  = sweep_active & ~sweep_issued;
  assign sweep_finish = sweep_active & sweep_issued & ~filter_busy & ~report_buffered;
  assign exact_start  = exact_marker & ~sweep_active & ~filter_busy & ~exact_cancel & ~bist_mode_q;

  always_ff @(posedge clk) begin
    if (reset || bist_end) begin
      sweep_active  <= 1'b1;
      sweep_exact   <= 1'b0;
      sweep_issued  <= 1'b0;
      sweep_address <= 8'd0;
    end
    else if (exact_start) begin
      sweep_active  <= 1'b1;
      sweep_exact   <= 1'b1;
      sweep_issued  <= 1'b0;
      sweep_address <= 8'd0;
    end
    else begin
      if (sweep_accept) begin
        sweep_address <= sweep_address + 8'd1;
      end

      if (sweep_accept && sweep_address == 8'd255) begin
        sweep_issued <= 1'b1;
      end

      if (sweep_finish) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign exact_sweep_done = sweep_finish & sweep_exact;
  assign init_next        = reset | bist_end | (sweep_active & ~sweep_exact & ~sweep_finish);

  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      eng_active <= 1'b0;
    end
    else begin
      eng_active <= ~init_next;
    end
  end

  // Exact. BIST and the sweep after it clear exact, so both cancel an exact request. The slice drops
  // the sync answer that such a request still waits for.
  assign exact_cancel = (exact & (|underflow)) | bist_start | bist_end;

  always_ff @(posedge clk) begin
    if (reset || exact_cancel) begin
      exact <= 1'b0;
    end
    else if (exact_sweep_done) begin
      exact <= 1'b1;
    end
  end

  // The status reads 0 while a taken exact request is live, from the second cycle after its
  // cfg_exact_req until the sweep that answers it sets exact or a cancel ends it, so software never
  // reads exact as set before that sweep. exact itself, which the filter and the walks use, is
  // unchanged by the request.
  always_ff @(posedge clk) begin
    if (reset || exact_cancel) begin
      sts_exact <= 1'b0;
    end
    else begin
      sts_exact <= (exact | exact_sweep_done) & ~exact_live_next;
    end
  end

  // Release commands
  assign release_start = cmd_valid_q;
  assign release_scope = cmd_scope_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
    end
    else begin
      walk_active <= (walk_active & ~walk_done) | cmd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      cmd_done <= 1'b0;
    end
    else begin
      cmd_done <= walk_active & walk_done;
    end
  end

  // Disable and idle. Once a disabled partition owes nothing it stops taking reports, and it is idle
  // when the reports already taken are applied.
  assign disable_stop = ~cfg_enable_q & ~report_owed & ~walk_active & ~cmd_valid_q & ~sweep_active;
  assign idle_next    = disable_stop & ~report_buffered & ~filter_busy & ~(rpt_valid & rpt_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_idle <= 1'b0;
    end
    else begin
      sts_idle <= idle_next;
    end
  end

  assign exact_request = cfg_exact_req_q & ~sts_idle;
  assign report_block  = init_next | bist_mode_q | disable_stop;

  // Writeback event
  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      sts_wb_event <= 1'b0;
    end
    else begin
      sts_wb_event <= wb_valid & wb_ready;
    end
  end

  // Clock branches. The filter gate opens from rpt_valid at the port, so the report's first filter
  // stage already has its clock edge, and both gates open from bist_mode at the port for the memory
  // wrappers' BIST registers, and stay open in the cycle between the end of BIST and the start of
  // the sweep, where a last failing read is still being compared. The sweep also keeps the walk
  // branch open, which lets the writeback memories' BIST comparators settle after BIST.
  assign filter_activity = reset | bist_mode | bist_mode_q | bist_mode_last | sweep_active | rpt_valid
                         | report_buffered | filter_busy;
  assign walk_activity   = reset | bist_mode | bist_mode_q | bist_mode_last | sweep_active | walk_active
                         | cmd_valid_q;
  assign filter_enable   = reset_now | filter_activity | (filter_hold != 8'd0);
  assign walk_enable     = reset_now | walk_activity | (walk_hold != 8'd0);

  always_ff @(posedge clk) begin
    if (filter_activity) begin
      filter_hold <= cfg_idle_hold_q;
    end
    else if (filter_hold != 8'd0) begin
      filter_hold <= filter_hold - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_activity) begin
      walk_hold <= cfg_idle_hold_q;
    end
    else if (walk_hold != 8'd0) begin
      walk_hold <= walk_hold - 8'd1;
    end
  end

  rel_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (filter_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_filter)
  );

  rel_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_walk)
  );

  // Memory BIST port
  assign bist_active     = bist_mode;
  assign wb_bist_enable  = bist_valid & (bist_group == 3'd4);
  assign bist_write_op   = bist_write;
  assign bist_address    = bist_addr;
  assign bist_background = bist_data;

  for (genvar b = 0; b < 8; b++) begin : g_bist
    assign bank_bist_enable[b] = bist_valid & (bist_group == 3'(b / 2));
  end

  always_ff @(posedge clk) begin
    if (reset || bist_start) begin
      bist_fail <= 1'b0;
    end
    else if ((|bank_bist_error) || (|wb_bist_error)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
