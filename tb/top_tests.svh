// Runs of rel_top_tb, one task each, chosen by +test=NAME

  // all registers once
  task automatic read_all_registers();
    logic [31:0] data;
    read_reg(ADDR_ID, data);
    read_reg(ADDR_SLICE_ENABLE, data);
    read_reg(ADDR_IDLE_HOLD, data);
    read_reg(ADDR_EXACT_REQUEST, data);
    read_reg(ADDR_EXACT_STATUS, data);
    read_reg(ADDR_SLICE_STATUS, data);
    read_reg(ADDR_BIST_CONTROL, data);
    read_reg(ADDR_BIST_STATUS, data);
    read_reg(ADDR_RELEASE_STATUS, data);
    for (int n = 0; n < SLICES; n++) begin
      for (int k = 0; k < 4; k++) begin
        read_reg(ADDR_COUNTERS + 12'(16 * n + 4 * k), data);
      end
    end
  endtask

  // counters of a quiet slice
  task automatic expect_counters(input int n);
    logic [31:0] data;
    logic [1:0] resp;
    int unsigned lo;
    int unsigned hi;
    for (int k = 0; k < 3; k++) begin
      axi_read(ADDR_COUNTERS + 12'(16 * n + 4 * k), data, resp);
      lo = (events_low[n][k] >= clear_base_high[n][k]) ? events_low[n][k] - clear_base_high[n][k] : 0;
      hi = events_high[n][k] - clear_base_low[n][k];
      if (resp != OKAY || data < lo || data > hi) begin
        fail($sformatf("counter %0d of slice %0d reads %0d resp %0d, expected %0d to %0d", k, n, data, resp, lo, hi));
      end
    end
  endtask

  task automatic wait_preload(input int limit);
    int waited = 0;
    bit all;
    do begin
      @(negedge clk);
      waited++;
      all = 1'b1;
      for (int n = 0; n < SLICES; n++) all &= model_preload_done[n];
      if (waited > limit) begin
        fail($sformatf("slice models did not finish the preload within %0d cycles", limit));
        return;
      end
    end while (!all);
  endtask

  task automatic wait_broadcast(input int seq, input int limit);
    int waited = 0;
    while (!(seq < rel_total && rel_broadcast[seq])) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("release %0d not broadcast within %0d cycles", seq, limit));
        return;
      end
    end
  endtask

  task automatic wait_writebacks(input int n, input int count, input int limit);
    int unsigned start = wb_total[n];
    int waited = 0;
    while (wb_total[n] - start < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("slice %0d wrote back %0d sectors, expected %0d within %0d cycles",
                       n, wb_total[n] - start, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_walks_complete(input logic [7:0] slices, input int limit);
    int waited = 0;
    bit all;
    do begin
      @(negedge clk);
      waited++;
      all = 1'b1;
      for (int n = 0; n < SLICES; n++) begin
        if (slices[n]) all &= walk_complete(n);
      end
      if (waited > limit) begin
        fail($sformatf("walks of slices %02x not finished within %0d cycles", slices, limit));
        return;
      end
    end while (!all);
  endtask

  task automatic wait_known_idle(input logic [7:0] slices, input int limit);
    int waited = 0;
    bit all;
    do begin
      @(negedge clk);
      waited++;
      all = 1'b1;
      for (int n = 0; n < SLICES; n++) begin
        if (slices[n]) all &= known_idle[n];
      end
      if (waited > limit) begin
        fail($sformatf("slices %02x not idle with rpt_ready low within %0d cycles of being disabled", slices, limit));
        return;
      end
    end while (!all);
  endtask

  // raw dirty reports of sixteen scopes that all count in one bank
  task automatic report_burst(input int n, input logic [2:0] bank, input int count);
    logic [7:0] scope;
    logic [4:0] group;
    logic [2:0] b1;
    logic [2:0] b2;
    logic [3:0] s1;
    logic [3:0] s2;
    for (int j = 0; j < count; j++) begin
      scope = 8'h35 + 8'(29 * (j % 16));
      do begin
        group = 5'($urandom);
        group_places(scope, group, b1, s1, b2, s2);
      end while (b1 != bank && b2 != bank);
      @(negedge clk);
      model_op_valid[n] = 1'b1;
      model_op_kind[n] = SLICE_REPORT;
      model_op_set[n] = {group, 4'($urandom)};
      model_op_scope[n] = scope;
      model_op_dirty[n] = 1'b1;
    end
    @(negedge clk);
    model_op_valid[n] = 1'b0;
  endtask

  task automatic wait_exact_pulses(input logic [7:0] slices, input int limit);
    int waited = 0;
    bit all;
    do begin
      @(negedge clk);
      waited++;
      all = 1'b1;
      for (int n = 0; n < SLICES; n++) begin
        if (slices[n]) all &= exact_expect_until[n] == 0;
      end
      if (waited > limit) begin
        fail($sformatf("no rpt_sync_req for the exact request on slices %02x", slices));
        return;
      end
    end while (!all);
  endtask

  // exact request of slice done
  task automatic wait_exact_done(input int n, input int limit);
    int waited = 0;
    while (exact_outstanding[n] || exact_expect_until[n] != 0 || zeroing_state[n] != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("slice %0d: exact request not done within %0d cycles", n, limit));
        return;
      end
    end
  endtask

  // flush the slice models
  task automatic flush_slices(input int limit);
    int waited = 0;
    bit clean;
    for (int n = 0; n < SLICES; n++) model_flush[n] = 1'b1;
    do begin
      @(negedge clk);
      waited++;
      clean = 1'b1;
      for (int n = 0; n < SLICES; n++) clean &= model_dirty_count[n] == 0;
      if (waited > limit) begin
        fail($sformatf("slice models not clean within %0d cycles of flushing", limit));
        break;
      end
    end while (!clean);
    for (int n = 0; n < SLICES; n++) model_flush[n] = 1'b0;
    wait_slices_quiet(400);
  endtask

  task automatic stop_traffic();
    set_traffic(8'hFF, TRAFFIC_NONE, 8'd0);
    for (int n = 0; n < SLICES; n++) model_flush[n] = 1'b0;
  endtask

  // sustained workload
  task automatic test_workload();
    int unsigned wb_rate;
    int unsigned rpt_rate;
    int unsigned wb_rate_min = 32'hFFFFFFFF;
    int unsigned rpt_rate_min = 32'hFFFFFFFF;
    int unsigned first = 32'hFFFFFFFF;
    int unsigned last = 0;
    watchdog_cycles = 16000;
    start_up();
    request_exact(8'hFF);
    set_traffic(8'hFF, TRAFFIC_WORKLOAD, 8'd0);
    wait_preload(4096 + 600);

    // preloaded scopes back to back
    for (int k = 0; k < 2; k++) offer_release(active_scope(0, k));
    wait_releases_done(8000);
    stop_traffic();
    wait_slices_quiet(400);
    for (int n = 0; n < SLICES; n++) begin
      if (wb_total[n] != 4096) fail($sformatf("slice %0d wrote back %0d sectors, 4096 preloaded", n, wb_total[n]));
    end

    for (int n = 0; n < SLICES; n++) begin
      if (wb_total[n] == 0) begin
        fail($sformatf("slice %0d wrote nothing back", n));
        wb_rate = 0;
        rpt_rate = 0;
      end
      else begin
        wb_rate = (wb_total[n] * 1000) / (wb_last[n] - wb_first[n] + 1);
        rpt_rate = ((rpt_at_last_wb[n] - rpt_at_first_wb[n]) * 1000) / (wb_last[n] - wb_first[n] + 1);
        if (wb_first[n] < first) first = wb_first[n];
        if (wb_last[n] > last) last = wb_last[n];
      end
      $display("slice %0d: %0d writebacks in cycles %0d to %0d, %0d per kcycle, reports %0d per kcycle",
               n, wb_total[n], wb_first[n], wb_last[n], wb_rate, rpt_rate);
      if (wb_rate < wb_rate_min) wb_rate_min = wb_rate;
      if (rpt_rate < rpt_rate_min) rpt_rate_min = rpt_rate;
    end
    $display("FIGURE wb_per_kcycle %0d", wb_rate_min);
    $display("FIGURE rpt_per_kcycle %0d", rpt_rate_min);
    $display("FIGURE sustained_start_ns %0d", longint'(real'(first) * period_ns));
    $display("FIGURE sustained_end_ns %0d", longint'(real'(last) * period_ns));
    if (wb_rate_min < 950 || rpt_rate_min < 950) begin
      fail($sformatf("sustained rates %0d writebacks and %0d reports per kcycle, below 950", wb_rate_min, rpt_rate_min));
    end

    for (int n = 0; n < SLICES; n++) expect_counters(n);
    check_models_memory();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // report offer only
  task automatic test_report_only();
    watchdog_cycles = 8000;
    start_up();
    request_exact(8'hFF);
    set_traffic(8'hFF, TRAFFIC_WORKLOAD, 8'd0);
    wait_cycles(4000);
    stop_traffic();
    wait_slices_quiet(400);
    for (int n = 0; n < SLICES; n++) begin
      if (rpt_total[n] < 3900) begin
        fail($sformatf("slice %0d took %0d reports in 4000 cycles of full report offer", n, rpt_total[n]));
      end
      expect_counters(n);
    end
  endtask

  task automatic test_idle();
    watchdog_cycles = 6000;
    start_up();
    wait_cycles(4000);
    expect_reg(ADDR_SLICE_STATUS, 32'h0000FF00);
    expect_reg(ADDR_RELEASE_STATUS, 32'h0);
    for (int n = 0; n < SLICES; n++) expect_counters(n);
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] unlisted [14] = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h034, 12'h040, 12'h0FC,
                                   12'h180, 12'h184, 12'h18C, 12'h200, 12'h400, 12'h800, 12'hFFC};
    logic [11:0] read_only [6] = '{ADDR_ID, ADDR_EXACT_STATUS, ADDR_SLICE_STATUS, ADDR_BIST_STATUS,
                                   ADDR_RELEASE_STATUS, 12'h134};
    watchdog_cycles = 14000;
    start_up();

    // reset values
    wait_cycles(STATUS_SETTLE * 2);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_SLICE_ENABLE, 32'h000000FF);
    expect_reg(ADDR_IDLE_HOLD, 32'h00000010);
    expect_reg(ADDR_EXACT_REQUEST, 32'h0);
    expect_reg(ADDR_EXACT_STATUS, 32'h0);
    expect_reg(ADDR_SLICE_STATUS, 32'h0000FF00);
    expect_reg(ADDR_BIST_CONTROL, 32'h0);
    expect_reg(ADDR_BIST_STATUS, 32'h0);
    expect_reg(ADDR_RELEASE_STATUS, 32'h0);
    for (int n = 0; n < SLICES; n++) begin
      for (int k = 0; k < 4; k++) begin
        expect_reg(ADDR_COUNTERS + 12'(16 * n + 4 * k), 32'h0);
      end
    end

    // unlisted addresses
    foreach (unlisted[k]) begin
      axi_read(unlisted[k], data, resp);
      if (resp != SLVERR) fail($sformatf("read of unlisted %03x answered %0d", unlisted[k], resp));
      axi_write(unlisted[k], 32'hFFFFFFFF, 4'hF, resp);
      if (resp != SLVERR) fail($sformatf("write of unlisted %03x answered %0d", unlisted[k], resp));
    end
    expect_reg(ADDR_SLICE_ENABLE, 32'h000000FF);
    expect_reg(ADDR_IDLE_HOLD, 32'h00000010);

    // read-only registers
    foreach (read_only[k]) begin
      axi_write(read_only[k], 32'hFFFFFFFF, 4'hF, resp);
      if (resp != OKAY) fail($sformatf("write of read-only %03x answered %0d", read_only[k], resp));
      read_reg(read_only[k], data);
    end
    expect_reg(ADDR_ID, ID_VALUE);

    // write strobes select bytes
    axi_write(ADDR_IDLE_HOLD, 32'hA5A5A5A5, 4'hF, resp);
    expect_reg(ADDR_IDLE_HOLD, 32'h000000A5);
    axi_write(ADDR_IDLE_HOLD, 32'h00005A5A, 4'h2, resp);
    expect_reg(ADDR_IDLE_HOLD, 32'h000000A5);
    axi_write(ADDR_IDLE_HOLD, 32'hFFFFFF3C, 4'h1, resp);
    expect_reg(ADDR_IDLE_HOLD, 32'h0000003C);
    axi_write(ADDR_IDLE_HOLD, 32'h00000000, 4'h0, resp);
    expect_reg(ADDR_IDLE_HOLD, 32'h0000003C);
    axi_write(ADDR_IDLE_HOLD, 32'h12345600, 4'hE, resp);
    expect_reg(ADDR_IDLE_HOLD, 32'h0000003C);
    axi_write(ADDR_SLICE_ENABLE, 32'h0000005A, 4'hE, resp);
    expect_reg(ADDR_SLICE_ENABLE, 32'h000000FF);
    axi_write(ADDR_SLICE_ENABLE, 32'hFFFFFF5A, 4'h1, resp);
    expect_reg(ADDR_SLICE_ENABLE, 32'h0000005A);
    wait_known_idle(8'hA5, 400);
    read_reg(ADDR_SLICE_STATUS, data);
    if (data != 32'h00005AA5) fail($sformatf("SLICE_STATUS reads %08x with slices 5a enabled, expected 00005aa5", data));
    axi_write(ADDR_SLICE_ENABLE, 32'h000000FF, 4'hF, resp);
    wait_cycles(STATUS_SETTLE * 2);
    expect_reg(ADDR_SLICE_STATUS, 32'h0000FF00);

    // address and data apart
    for (int k = 0; k < 8; k++) begin
      int skew = (k % 2) ? -(1 + k / 2) : 1 + k / 2;
      axi_write_skewed(ADDR_IDLE_HOLD, 32'h40 + k, 4'hF, skew, resp);
      expect_reg(ADDR_IDLE_HOLD, 32'h40 + k);
      axi_write_skewed(ADDR_ID, 32'h5A, 4'hF, skew, resp);
      axi_write_skewed(ADDR_EXACT_STATUS, 32'h5A, 4'hF, -skew, resp);
      axi_write_skewed(12'h01C, 32'h5A, 4'hF, skew, resp);
      if (resp != SLVERR) fail($sformatf("write of unlisted 01c answered %0d", resp));
      expect_reg(ADDR_SLICE_ENABLE, 32'hFF);
      expect_reg(ADDR_ID, ID_VALUE);
    end
    axi_write_skewed(ADDR_SLICE_ENABLE, 32'h7E, 4'h1, 2, resp);
    expect_reg(ADDR_SLICE_ENABLE, 32'h7E);
    axi_write_skewed(ADDR_SLICE_ENABLE, 32'hFF, 4'h1, -2, resp);
    expect_reg(ADDR_SLICE_ENABLE, 32'hFF);
    write_reg(ADDR_IDLE_HOLD, 32'h3C);

    // write-only and write-one-to-set registers
    axi_write(ADDR_EXACT_REQUEST, 32'hFFFFFFFF, 4'h0, resp);
    axi_write(ADDR_EXACT_REQUEST, 32'hFFFFFF00, 4'hE, resp);
    axi_write(ADDR_BIST_CONTROL, 32'h00000000, 4'hF, resp);
    axi_write(ADDR_BIST_CONTROL, 32'hFFFFFFFE, 4'hF, resp);
    axi_write(ADDR_BIST_CONTROL, 32'h00000001, 4'hE, resp);
    axi_write(ADDR_COUNTERS + 12'h00C, 32'h0, 4'h1, resp);
    wait_cycles(100);
    expect_reg(ADDR_EXACT_REQUEST, 32'h0);
    expect_reg(ADDR_EXACT_STATUS, 32'h0);
    expect_reg(ADDR_BIST_CONTROL, 32'h0);
    expect_reg(ADDR_BIST_STATUS, 32'h0);
    expect_reg(ADDR_COUNTERS + 12'h03C, 32'h0);

    // read during write
    for (int k = 0; k < 24; k++) begin
      logic [11:0] addr = ((k / 4) % 2) ? ADDR_IDLE_HOLD : ADDR_SLICE_ENABLE;
      logic [31:0] value = ((k / 4) % 2) ? $urandom : ($urandom | 32'h1);
      int offset = k % 4;
      axi_ready_mode = k / 12;
      fork
        axi_write(addr, value, 4'hF, resp);
        begin
          repeat (offset) reg_slot();
          read_reg(addr, data);
        end
      join
    end
    axi_ready_mode = 0;
    write_reg(ADDR_SLICE_ENABLE, 32'hFF);
    write_reg(ADDR_IDLE_HOLD, 32'h10);

    // counters under traffic
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd96);
    for (int k = 0; k < 6; k++) begin
      offer_release(active_scope(0, k % 4));
    end
    for (int k = 0; k < 40; k++) begin
      int n = $urandom % SLICES;
      read_reg(ADDR_COUNTERS + 12'(16 * n + 4 * ($urandom % 3)), data);
      if (k % 7 == 3) write_reg(ADDR_COUNTERS + 12'(16 * n + 12), $urandom);
      read_reg(ADDR_RELEASE_STATUS, data);
    end
    wait_releases_done(6000);
    stop_traffic();
    wait_slices_quiet(400);
    wait_cycles(40);
    for (int n = 0; n < SLICES; n++) expect_counters(n);
    for (int n = 0; n < SLICES; n += 3) begin
      write_reg(ADDR_COUNTERS + 12'(16 * n + 12), 32'h0);
    end
    wait_cycles(40);
    for (int n = 0; n < SLICES; n++) expect_counters(n);

    // release status with acknowledges held back
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd32);
    relack_mode = 2;
    for (int k = 0; k < 5; k++) offer_release(active_scope(0, 1));
    wait_held(4, 3000);
    for (int k = 0; k < 8; k++) begin
      read_reg(ADDR_RELEASE_STATUS, data);
      if (data[2:0] != 3'd4) fail($sformatf("RELEASE_STATUS reads %08x with four releases held", data));
      wait_cycles(100);
    end
    relack_mode = 0;
    wait_releases_done(3000);
    stop_traffic();
    wait_slices_quiet(400);
    read_all_registers();
  endtask

  // release queueing and masks
  task automatic test_releases();
    logic [31:0] data;
    int seq;
    watchdog_cycles = 20000;
    start_up();
    request_exact(8'hFF);
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd48);
    wait_cycles(300);

    // four held
    relack_mode = 2;
    for (int k = 0; k < 6; k++) begin
      next_id = 4'($urandom);
      offer_release(active_scope(0, $urandom % 4));
    end
    wait_held(4, 3000);
    wait_cycles(200);
    if (releases_held() != 4 || !rel_valid) fail("a fifth release was taken or the offer dropped");
    relack_mode = 1;
    wait_releases_done(4000);
    relack_mode = 0;

    // slice channel backpressure
    for (int n = 0; n < SLICES; n++) begin
      model_tag_latency[n] = 3'd0;
      model_data_latency[n] = 3'd0;
      model_tagq_ready[n] = 3'(1 + n % 6);
      model_secq_ready[n] = 3'(1 + (n + 2) % 6);
      model_wb_ready[n] = 3'(1 + (n + 4) % 6);
    end
    relack_mode = 1;
    for (int k = 0; k < 4; k++) offer_release(active_scope(0, k % 4));
    wait_releases_done(8000);
    relack_mode = 0;
    for (int n = 0; n < SLICES; n++) begin
      model_tag_latency[n] = 3'd2;
      model_data_latency[n] = 3'd2;
      model_tagq_ready[n] = 3'd0;
      model_secq_ready[n] = 3'd0;
      model_wb_ready[n] = 3'd0;
    end

    // The mask is latched at broadcast. Slice 5 leaves during one release and returns during the next,
    // while a stalled slice holds each release open.
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd255);
    wait_cycles(300);
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd16);
    model_wb_ready[5] = 3'd7;
    seq = rel_total;
    offer_release(active_scope(0, 0));
    offer_release(active_scope(0, 0));
    offer_release(active_scope(0, 0));
    wait_broadcast(seq, 400);
    wait_walks_complete(8'hDF, 2000);
    model_tagq_ready[0] = 3'd7;
    write_reg(ADDR_SLICE_ENABLE, 32'hDF);
    wait_cycles(ENABLE_SETTLE + 20);
    model_wb_ready[5] = 3'd0;
    wait_broadcast(seq + 1, 2000);
    write_reg(ADDR_SLICE_ENABLE, 32'hFF);
    wait_cycles(ENABLE_SETTLE + 20);
    model_tagq_ready[0] = 3'd0;
    wait_releases_done(4000);
    if (rel_mask_of[seq] != 8'hFF || rel_mask_of[seq + 1] != 8'hDF || rel_mask_of[seq + 2] != 8'hFF) begin
      fail($sformatf("release masks %02x %02x %02x, expected ff df ff", rel_mask_of[seq], rel_mask_of[seq + 1],
                     rel_mask_of[seq + 2]));
    end

    // release to no partition
    write_reg(ADDR_SLICE_ENABLE, 32'h00);
    wait_known_idle(8'hFF, 600);
    for (int k = 0; k < 3; k++) begin
      offer_release(active_scope(0, k));
      wait_releases_done(200);
    end
    read_reg(ADDR_RELEASE_STATUS, data);
    write_reg(ADDR_SLICE_ENABLE, 32'hFF);
    wait_cycles(STATUS_SETTLE);

    // back to back, unused scope
    for (int k = 0; k < 3; k++) offer_release(active_scope(0, 3));
    offer_release(8'h00);
    wait_releases_done(4000);
    stop_traffic();
    wait_slices_quiet(400);
    for (int n = 0; n < SLICES; n++) expect_counters(n);
    check_models_memory();
  endtask

  // power control
  task automatic test_power();
    logic [31:0] data;
    int seq;
    int unsigned reports;
    watchdog_cycles = 20000;
    start_up();
    request_exact(8'hFF);
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd255);
    wait_cycles(1200);
    stop_traffic();
    wait_slices_quiet(400);
    model_wb_ready[2] = 3'd1;
    model_wb_ready[4] = 3'd1;

    // disabled mid-walk
    seq = rel_total;
    offer_release(active_scope(0, 0));
    wait_broadcast(seq, 400);
    wait_writebacks(2, 40, 2000);
    write_reg(ADDR_SLICE_ENABLE, 32'hFB);
    for (int k = 0; k < 6; k++) begin
      read_reg(ADDR_SLICE_STATUS, data);
      if (walk_state[2] == WALK_ACTIVE && !data[10]) fail("clock of slice 2 stopped while it walks");
      wait_cycles(20);
    end
    wait_releases_done(4000);
    wait_known_idle(8'h04, 600);
    poll_reg(ADDR_SLICE_STATUS, 32'h00000404, 32'h00000004, 200);

    // ignored while idle
    write_reg(ADDR_EXACT_REQUEST, 32'h04);
    wait_cycles(100);
    seq = rel_total;
    offer_release(active_scope(0, 1));
    wait_releases_done(2000);
    if (rel_mask_of[seq][2]) fail("release broadcast to disabled slice 2");
    read_reg(ADDR_SLICE_STATUS, data);

    // enabled again
    set_traffic(8'h04, TRAFFIC_RANDOM, 8'd64);
    wait_cycles(200);
    reports = rpt_total[2];
    write_reg(ADDR_SLICE_ENABLE, 32'hFF);
    poll_reg(ADDR_SLICE_STATUS, 32'h00000404, 32'h00000400, 200);
    wait_cycles(200);
    if (rpt_total[2] == reports) fail("slice 2 takes no report after being enabled again");
    stop_traffic();
    wait_slices_quiet(400);

    // off and on within a release
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd255);
    wait_cycles(600);
    stop_traffic();
    wait_slices_quiet(400);
    seq = rel_total;
    offer_release(active_scope(0, 0));
    wait_broadcast(seq, 400);
    wait_writebacks(4, 20, 2000);
    write_reg(ADDR_SLICE_ENABLE, 32'hEF);
    wait_writebacks(4, 20, 2000);
    write_reg(ADDR_SLICE_ENABLE, 32'hFF);
    wait_releases_done(4000);

    // idle hold extremes
    model_wb_ready[2] = 3'd0;
    model_wb_ready[4] = 3'd0;
    for (int k = 0; k < 2; k++) begin
      write_reg(ADDR_IDLE_HOLD, k == 0 ? 32'h00 : 32'hFF);
      set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd16);
      wait_cycles(300);
      stop_traffic();
      offer_release(active_scope(0, 2 + k));
      wait_releases_done(3000);
      wait_slices_quiet(400);
      wait_cycles(300);
    end
    write_reg(ADDR_IDLE_HOLD, 32'h10);

    // disabled with nothing owed
    write_reg(ADDR_SLICE_ENABLE, 32'h7E);
    wait_known_idle(8'h81, 400);
    read_reg(ADDR_SLICE_STATUS, data);
    write_reg(ADDR_SLICE_ENABLE, 32'hFF);
    wait_cycles(STATUS_SETTLE * 2);
    expect_reg(ADDR_SLICE_STATUS, 32'h0000FF00);
    for (int n = 0; n < SLICES; n++) expect_counters(n);
    check_models_memory();
  endtask

  // exact and the filter
  task automatic test_exact();
    logic [1:0] resp;
    logic [7:0] scope;
    logic [8:0] set;
    logic [2:0] bank_one;
    logic [2:0] bank_two;
    logic [3:0] place_one;
    logic [3:0] place_two;
    int seq;
    int answers;
    bit exact_first;
    string order;
    watchdog_cycles = 24000;
    start_up();

    // no strobe, no request
    axi_write(ADDR_EXACT_REQUEST, 32'hFF, 4'h0, resp);
    wait_cycles(100);
    expect_reg(ADDR_EXACT_STATUS, 32'h0);
    request_exact(8'hA5);

    // merged requests
    write_reg(ADDR_EXACT_REQUEST, 32'h5A);
    write_reg(ADDR_EXACT_REQUEST, 32'h5A);
    poll_reg(ADDR_EXACT_STATUS, 32'hFF, 32'hFF, SWEEP_CYCLES + 400);

    // a request while exact is set: a read after the write's response shows the bit clear until the sweep
    write_reg(ADDR_EXACT_REQUEST, 32'hC3);
    expect_reg(ADDR_EXACT_STATUS, 32'h3C);
    poll_reg(ADDR_EXACT_STATUS, 32'hFF, 32'hFF, SWEEP_CYCLES + 400);

    // filtered walks over random stores
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd96);
    wait_cycles(800);
    for (int k = 0; k < 4; k++) offer_release(active_scope(0, k));
    offer_release(8'h77);
    wait_releases_done(6000);
    stop_traffic();
    wait_slices_quiet(400);

    // counter saturation
    scope = active_scope(1, 0);
    for (int way = 0; way < 16; way += 4) begin
      for (int sector = 0; sector < 4; sector++) begin
        slice_op(1, SLICE_STORE, 9'd5, 4'(way), 2'(sector), 8'h0, 1'b1);
      end
    end
    for (int way = 0; way < 16; way += 4) begin
      for (int sector = 0; sector < 4; sector++) begin
        slice_op(1, SLICE_EVICT, 9'd5, 4'(way), 2'(sector), 8'h0, 1'b0);
      end
    end
    wait_slices_quiet(200);
    offer_release(scope);
    wait_releases_done(3000);

    // underflow clears exact
    set = 9'd300;
    scope = 8'hE1;
    if (flagged(6, scope, set)) fail("scope e1 unexpectedly flagged on slice 6");
    slice_op(6, SLICE_REPORT, set, 4'd0, 2'd0, scope, 1'b0);
    wait_slices_quiet(200);
    wait_cycles(20);
    poll_reg(ADDR_EXACT_STATUS, 32'hFF, 32'hBF, 200);
    offer_release(active_scope(0, 1));
    wait_releases_done(3000);

    // cancelled exact request on slice 5
    flush_slices(3000);
    while (flagged(5, scope, set)) set++;
    model_rpt_hold[5] = 1'b1;
    slice_op(5, SLICE_REPORT, set, 4'd0, 2'd0, scope, 1'b0);
    while (model_op_pending[5] != 0 || model_rpt_queued[5] == 0) @(negedge clk);
    write_reg(ADDR_EXACT_REQUEST, 32'h20);
    wait_exact_pulses(8'h20, 100);
    model_rpt_hold[5] = 1'b0;
    wait_slices_quiet(200);
    wait_cycles(SWEEP_CYCLES + 40);
    expect_reg(ADDR_EXACT_STATUS, 32'h9F);
    request_exact(8'h20);
    expect_reg(ADDR_EXACT_STATUS, 32'hBF);

    // own evictions decrement the counters
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd128);
    wait_cycles(500);
    stop_traffic();
    for (int n = 0; n < SLICES; n++) model_flush[n] = 1'b1;
    wait_cycles(200);
    for (int k = 0; k < 4; k++) offer_release(active_scope(0, k));
    wait_releases_done(6000);
    for (int n = 0; n < SLICES; n++) model_flush[n] = 1'b0;
    wait_slices_quiet(400);

    // exact again on slice 6
    flush_slices(3000);
    request_exact(8'h40);

    // Lines move to sixteen scopes, so counter rows leave the row buffers.
    for (int k = 1; k < 4; k++) begin
      @(negedge clk);
      for (int n = 0; n < SLICES; n++) begin
        model_scopes[n] = {8'h11, 8'h22, 8'h44, 8'h88} + {4{8'(17 * k)}};
        model_replace_rate[n] = 8'd64;
      end
      set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd128);
      wait_cycles(400);
      for (int j = 0; j < 4; j++) offer_release(active_scope(0, j));
      wait_releases_done(3000);
    end
    stop_traffic();
    for (int n = 0; n < SLICES; n++) begin
      model_scopes[n] = {8'h93, 8'h5A, 8'hC4, 8'h3C};
      model_replace_rate[n] = 8'd0;
    end
    wait_slices_quiet(400);
    for (int k = 1; k < 4; k++) begin
      for (int j = 0; j < 4; j++) offer_release(8'({8'h11, 8'h22, 8'h44, 8'h88} >> (8 * j)) + 8'(17 * k));
    end
    wait_releases_done(6000);

    // one bank's queue full: reports of many scopes at full rate, then walks of some of them
    fork
      report_burst(0, 3'd2, 300);
      report_burst(3, 3'd5, 300);
      report_burst(6, 3'd0, 300);
    join
    wait_slices_quiet(600);
    for (int j = 0; j < 4; j++) offer_release(8'h35 + 8'(29 * j));
    wait_releases_done(4000);

    // purposes in order: release and exact request both waiting for their sync answers
    flush_slices(3000);
    for (int n = 0; n < SLICES; n++) model_rpt_hold[n] = 1'b1;
    seq = rel_total;
    offer_release(active_scope(0, 2));
    wait_broadcast(seq, 400);
    write_reg(ADDR_EXACT_REQUEST, 32'h3F);
    wait_exact_pulses(8'h3F, 100);
    for (int n = 0; n < SLICES; n++) model_rpt_hold[n] = 1'b0;
    wait_releases_done(3000);
    poll_reg(ADDR_EXACT_STATUS, 32'hFF, 32'hFF, SWEEP_CYCLES + 400);
    for (int n = 0; n < SLICES; n++) model_rpt_hold[n] = 1'b1;
    write_reg(ADDR_EXACT_REQUEST, 32'hF0);
    wait_exact_pulses(8'hF0, 100);
    seq = rel_total;
    offer_release(active_scope(0, 3));
    wait_broadcast(seq, 400);
    for (int n = 0; n < SLICES; n++) model_rpt_hold[n] = 1'b0;
    wait_releases_done(3000);
    poll_reg(ADDR_EXACT_STATUS, 32'hFF, 32'hFF, SWEEP_CYCLES + 400);

    // bank 5 store after idle
    write_reg(ADDR_IDLE_HOLD, 32'h0);
    for (int k = 0; k < 4; k++) begin
      scope = 8'h60 + 8'(37 * k);
      do begin
        set = 9'($urandom);
        group_places(scope, set[8:4], bank_one, place_one, bank_two, place_two);
      end while (bank_one != 3'd5 && bank_two != 3'd5);
      slice_op(6, SLICE_REPLACE, set, 4'(4 + k), 2'd0, scope, 1'b0);
      slice_op(6, SLICE_STORE, set, 4'(4 + k), 2'(k), 8'h0, 1'b1);
      wait_cycles(40 + 20 * k);
      offer_release(scope);
      wait_releases_done(1000);
    end
    write_reg(ADDR_IDLE_HOLD, 32'h10);

    // held burst before sync answer
    scope = 8'h35;
    do begin
      set = 9'($urandom);
      group_places(scope, set[8:4], bank_one, place_one, bank_two, place_two);
    end while (bank_one != 3'd5 && bank_two != 3'd5);
    model_queue_depth[6] = 7'd96;
    model_rpt_hold[6] = 1'b1;
    slice_op(6, SLICE_REPLACE, set, 4'd9, 2'd0, scope, 1'b0);
    report_burst(6, 3'd5, 64);
    slice_op(6, SLICE_STORE, set, 4'd9, 2'd1, 8'h0, 1'b1);
    while (model_op_pending[6] != 0) @(negedge clk);
    seq = rel_total;
    offer_release(scope);
    wait_broadcast(seq, 400);
    wait_cycles(4);
    model_rpt_hold[6] = 1'b0;
    wait_releases_done(2000);
    model_queue_depth[6] = 7'd16;

    // pulse order by release offset
    order = "";
    exact_first = 1'b0;
    for (int k = 0; k < 12; k++) begin
      answers = sync_answer_cycles[5].size();
      fork
        write_reg(ADDR_EXACT_REQUEST, 32'h20);
        begin
          wait_cycles(k);
          offer_release(active_scope(0, k % 4));
        end
      join
      wait_releases_done(2000);
      wait_exact_done(5, SWEEP_CYCLES + 400);
      if (sync_answer_cycles[5].size() != answers + 2) begin
        fail($sformatf("slice 5 took %0d sync answers for one release and one exact request", sync_answer_cycles[5].size() - answers));
        continue;
      end
      if (sync_answer_cycles[5][answers + 1] - sync_answer_cycles[5][answers] > SWEEP_CYCLES) begin
        order = {order, "E"};
        exact_first = 1'b1;
      end
      else begin
        order = {order, "R"};
        if (exact_first) fail($sformatf("slice 5: release pulsed first at offset %0d after the exact request did at a smaller one", k));
      end
    end
    $display("slice 5 pulse order by release offset 0 to 11: %s", order);

    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd64);
    wait_cycles(300);
    stop_traffic();
    for (int k = 0; k < 2; k++) offer_release(active_scope(0, k));
    wait_releases_done(4000);
    wait_slices_quiet(400);
    for (int n = 0; n < SLICES; n++) expect_counters(n);
    check_models_memory();
  endtask

  // register reset alone
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [1:0] resp;
    int seq;
    int unsigned writes;
    watchdog_cycles = 20000;
    start_up();
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd64);
    wait_cycles(400);
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd16);

    for (int k = 0; k < 8; k++) begin
      write_reg(ADDR_SLICE_ENABLE, 32'h0F);
      write_reg(ADDR_IDLE_HOLD, 32'h33);
      seq = rel_total;
      offer_release(active_scope(0, k % 4));
      wait_broadcast(seq, 400);
      wait_cycles(20 + $urandom % 40);

      // write in flight at the reset
      writes = writes_done;
      fork
        axi_write(k % 2 ? ADDR_IDLE_HOLD : ADDR_EXACT_REQUEST, 32'h00, 4'hF, resp);
        begin
          if (k >= 2) begin
            while (writes_done == writes) @(negedge clk);
            wait_cycles(k - 2);
          end
          else begin
            reg_slot();
          end
          if (k % 2) begin
            reg_slot();
            @(negedge clk);
            #(period_ns * 0.45);
            rst_reg_n = 1'b0;
            repeat (8) @(posedge clk);
            @(negedge clk);
            rst_reg_n = 1'b1;
          end
          else begin
            reg_reset_pulse(8, 1'b0);
          end
        end
      join

      // first access after the reset
      expect_reg(ADDR_SLICE_ENABLE, 32'hFF);
      expect_reg(ADDR_IDLE_HOLD, 32'h10);
      wait_releases_done(3000);
      if (k == 3) begin
        wait_cycles(STATUS_SETTLE * 2);
        expect_reg(ADDR_SLICE_STATUS, 32'h0000FF00);
      end
    end

    // exact request across the reset
    stop_traffic();
    for (int n = 0; n < SLICES; n++) model_flush[n] = 1'b1;
    wait_cycles(1500);
    for (int n = 0; n < SLICES; n++) model_flush[n] = 1'b0;
    wait_slices_quiet(400);
    for (int k = 0; k < 4; k++) begin
      writes = writes_done;
      fork
        axi_write(ADDR_EXACT_REQUEST, 32'h01 << k, 4'hF, resp);
        begin
          while (writes_done == writes) @(negedge clk);
          wait_cycles(k);
          reg_reset_pulse(8, 1'b0);
        end
      join
      read_reg(ADDR_ID, data);
      wait_cycles(SWEEP_CYCLES + 100);
    end
    read_all_registers();
    write_reg(ADDR_SLICE_ENABLE, 32'hFF);
    check_models_memory();
  endtask

  // minimum resets across a transfer
  task automatic reset_loop(input bit both);
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] addr;
    logic [31:0] value;
    int seq;
    int unsigned taken;
    bit write_first;
    bit late;
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd48);
    if (!both) begin
      write_reg(ADDR_SLICE_ENABLE, 32'h0F);
      wait_known_idle(8'hF0, 600);
    end

    for (int k = 0; k < 8; k++) begin
      seq = rel_total;
      offer_release(active_scope(0, $urandom % 4));
      wait_broadcast(seq, 600);
      wait_cycles(20 + $urandom % 200);

      // access crossing the clocks
      case (k % 4)
        0: begin addr = ADDR_EXACT_REQUEST; value = both ? 32'h00 : 32'hF0; end
        1: begin addr = ADDR_COUNTERS + 12'(16 * k + 4); value = 32'h0; end
        2: begin addr = ADDR_IDLE_HOLD; value = $urandom; end
        default: begin addr = both ? ADDR_COUNTERS + 12'(16 * k + 12) : ADDR_SLICE_STATUS; value = 32'h0; end
      endcase
      write_first = k % 2 == 0;
      late = $urandom % 2;
      taken = write_first ? writes_done : reads_accepted;
      fork
        if (write_first) axi_write(addr, value, 4'hF, resp);
        else axi_read(addr, data, resp);
        begin
          while ((write_first ? writes_done : reads_accepted) == taken) @(negedge clk);
          wait_cycles(k);

          // offers from the reset's first cycles
          fork
            if (both) both_reset_pulse(8, late);
            else core_reset_pulse(8, late);
            begin
              wait_cycles(k % 5);
              offer_release(active_scope(0, $urandom % 4));
              if (!both) begin
                if (write_first) read_reg(ADDR_COUNTERS + 12'(16 * k), data);
                else write_reg(ADDR_IDLE_HOLD, $urandom);
              end
            end
          join
          if (both) begin
            if (write_first) read_reg(ADDR_ID, data);
            else write_reg(ADDR_IDLE_HOLD, $urandom);
          end
        end
      join
      wait_releases_done(8 + SWEEP_CYCLES + 3000);
      expect_reg(ADDR_SLICE_ENABLE, both ? 32'hFF : 32'h0F);
    end

    // filter after the resets
    stop_traffic();
    write_reg(ADDR_SLICE_ENABLE, 32'hFF);
    flush_slices(3000);

    // bank queue moved before reset
    report_burst(6, 3'd5, 97);
    wait_slices_quiet(600);

    // release and exact through sweep
    fork
      if (both) both_reset_pulse(8, 1'b0);
      else core_reset_pulse(8, 1'b0);
      begin
        wait_cycles(2);
        offer_release(active_scope(0, 0));
      end
    join
    write_reg(ADDR_EXACT_REQUEST, both ? 32'hA5 : 32'h5A);
    for (int n = 0; n < SLICES; n++) begin
      if (eng_active[n]) fail($sformatf("slice %0d: initialization sweep over before the exact request was written", n));
    end
    wait_releases_done(8 + SWEEP_CYCLES + 600);
    poll_reg(ADDR_EXACT_STATUS, 32'hFF, both ? 32'hA5 : 32'h5A, SWEEP_CYCLES + 400);
    request_exact(8'hFF);
    report_burst(6, 3'd5, 61);
    wait_slices_quiet(600);
    for (int j = 0; j < 4; j++) offer_release(8'h35 + 8'(29 * j));
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd128);
    wait_cycles(400);
    for (int k = 0; k < 4; k++) offer_release(active_scope(0, k));
    wait_releases_done(3000);
    stop_traffic();
    wait_slices_quiet(400);
    read_all_registers();
    check_models_memory();
  endtask

  task automatic test_core_reset();
    watchdog_cycles = 20000;
    start_up();
    reset_loop(1'b0);
  endtask

  task automatic test_both_resets();
    watchdog_cycles = 20000;
    start_up();
    reset_loop(1'b1);
  endtask

  // memory BIST
  task automatic test_bist();
    logic [31:0] data;
    int start;
    int acked;
    int finish;
    int seq;
    watchdog_cycles = 20000;
    start_up();
    request_exact(8'h3C);
    set_traffic(8'hFF, TRAFFIC_RANDOM, 8'd128);
    wait_cycles(200);

    // start with a release held
    relack_mode = 2;
    seq = rel_total;
    offer_release(active_scope(0, 0));
    wait_broadcast(seq, 400);
    write_reg(ADDR_BIST_CONTROL, 32'h1);
    start = cycle;
    wait_cycles(40);
    expect_reg(ADDR_BIST_STATUS, 32'h1);
    expect_reg(ADDR_BIST_CONTROL, 32'h1);
    wait_cycles(400);
    if (int'(cycle) - last_report_cycle > 16) fail("reports stopped while a release is still held");
    report_gap_max = 0;
    acked = cycle;
    relack_mode = 0;
    wait_releases_done(2000);

    // release and start during BIST
    wait_cycles(600);
    seq = rel_total;
    offer_release(active_scope(0, 1));
    write_reg(ADDR_BIST_CONTROL, 32'h1);
    do begin
      read_reg(ADDR_BIST_STATUS, data);
      if (data[0]) begin
        if (data != 32'h1) fail($sformatf("BIST_STATUS reads %08x while busy", data));
        read_reg(ADDR_BIST_CONTROL, data);
        if (data != 32'h1) fail($sformatf("BIST_CONTROL reads %08x while busy", data));
        data = 32'h1;
        wait_cycles(200);
      end
      if (int'(cycle) - start > MARCH_CYCLES + 3000) begin
        fail("BIST still busy");
        break;
      end
    end while (data[0]);
    finish = cycle;
    if (data != 32'h6) fail($sformatf("BIST_STATUS reads %08x at the end, expected 00000006", data));
    if (finish - acked < MARCH_CYCLES) begin
      fail($sformatf("BIST done %0d cycles after the release was acknowledged, March C- takes %0d",
                     finish - acked, MARCH_CYCLES));
    end
    bist_state = BIST_DONE;
    for (int n = 0; n < SLICES; n++) begin
      if (eng_fall_cycle[n] < acked) fail($sformatf("slice %0d ran no initialization sweep after BIST", n));
    end
    expect_reg(ADDR_BIST_CONTROL, 32'h0);
    expect_reg(ADDR_EXACT_STATUS, 32'h0);
    wait_releases_done(2000);

    // March and sweep length
    if (report_gap_max < MARCH_CYCLES + SWEEP_CYCLES || report_gap_max > MARCH_CYCLES + SWEEP_CYCLES + 200) begin
      fail($sformatf("reports stopped for %0d cycles, expected March C- (%0d) and the sweep (%0d)",
                     report_gap_max, MARCH_CYCLES, SWEEP_CYCLES));
    end
    if (rel_broadcast_cycle[seq] < report_gap_end - 8) begin
      fail($sformatf("release broadcast in cycle %0d, during BIST", rel_broadcast_cycle[seq]));
    end
    expect_reg(ADDR_BIST_STATUS, 32'h6);

    // core reset during BIST
    write_reg(ADDR_BIST_CONTROL, 32'h1);
    wait_cycles(400);
    expect_reg(ADDR_BIST_STATUS, 32'h1);
    core_reset_pulse(8, 1'b0);
    wait_engines(8 + SWEEP_CYCLES + 64);
    expect_reg(ADDR_BIST_STATUS, 32'h0);
    offer_release(active_scope(0, 2));
    wait_releases_done(3000);
    stop_traffic();
    wait_slices_quiet(400);
    read_all_registers();
    check_models_memory();
  endtask

  // memory BIST with the stuck bits of +mem_fault, which end at +mem_fault_end_ns
  task automatic test_bist_fault();
    logic [31:0] data;
    logic [7:0] faulted = 8'h0;
    string faults;
    real fault_end_ns = 0.0;
    int start;
    watchdog_cycles = 20000;
    if (!$value$plusargs("mem_fault=%s", faults) || !$value$plusargs("mem_fault_end_ns=%f", fault_end_ns)) begin
      fail("test bist_fault needs +mem_fault and +mem_fault_end_ns");
      return;
    end
    for (int k = 0; k + 7 < faults.len(); k++) begin
      if (faults.substr(k, k + 6) == "u_slice") begin
        faulted[faults.getc(k + 7) - 8'h30] = 1'b1;
      end
    end
    start_up();
    write_reg(ADDR_BIST_CONTROL, 32'h1);
    start = cycle;
    bist_state = BIST_RUNNING;
    do begin
      wait_cycles(200);
      read_reg(ADDR_BIST_STATUS, data);
      if (int'(cycle) - start > MARCH_CYCLES + 3000) begin
        fail("BIST still busy");
        break;
      end
    end while (data[0]);
    if ($realtime >= fault_end_ns) fail($sformatf("BIST ran past +mem_fault_end_ns %0.1f", fault_end_ns));
    bist_state = BIST_DONE;
    bist_done_status = {16'h0, faulted, 8'h02};
    if (data != bist_done_status) begin
      fail($sformatf("BIST_STATUS reads %08x with faults in slices %02x, expected %08x", data, faulted, bist_done_status));
    end
    expect_reg(ADDR_BIST_CONTROL, 32'h0);

    // a new start clears done
    while ($realtime < fault_end_ns) wait_cycles(100);
    write_reg(ADDR_BIST_CONTROL, 32'h1);
    bist_state = BIST_RUNNING;
    wait_cycles(40);
    read_reg(ADDR_BIST_STATUS, data);
    if (data[2:0] != 3'b001) fail($sformatf("BIST_STATUS reads %08x after a new start, expected busy", data));
  endtask
