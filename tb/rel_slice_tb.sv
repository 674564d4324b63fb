// Self-checking bench of rel_slice against the interface specification
`timescale 1ns/1ps

module rel_slice_tb;
  import rel_tb_pkg::*;

  // timing bounds; those marked "bench" are not given by the specification
  localparam int RESET_GRACE      = 2;    // cycles of rst_n low before outputs must be low (reset lengths)
  localparam int SWEEP_CYCLES     = 256;  // initialization and exact sweeps
  localparam int SWEEP_SLACK      = 16;   // bench: pipeline around a sweep
  localparam int SYNC_BOUND       = 2;    // release command to rpt_sync_req
  localparam int EXACT_SYNC_BOUND = 4;    // exact request to rpt_sync_req, nothing else pending
  localparam int DONE_BOUND       = 8;    // last writeback or reduced tag answer to cmd_done
  localparam int SCAN_GAP         = 48;   // bench: a walk's longest quiet stretch (32 groups and the pipeline)
  localparam int EXACT_LAG        = 24;   // bench: accepted report to sts_exact under contention
  localparam int VISIBLE_BOUND    = 8;    // 7-cycle visibility, plus the output register of sts_exact
  localparam int TURN_CYCLES      = 2;    // report acceptance: cycles a report, no bank's fifth-last scope
  localparam int CONFLICT_CYCLES  = 3;    // report acceptance: cycles a report, any scopes
  localparam int CONFLICT_START   = 24;   // report acceptance: allowance at the start of a stream
  localparam int ENABLE_GRACE     = 3;    // cfg_enable rise to sts_idle fall
  localparam int IDLE_BOUND       = 40;   // nothing owed to sts_idle, plus cfg_idle_hold
  localparam int BIST_GRACE       = 2;    // bist_mode rise to rpt_ready low
  localparam int BIST_FAIL_BOUND  = 4;    // failing read to bist_fail
  localparam int STALL_BOUND      = 64;   // bench: rpt_ready low with no stated cause
  localparam int ERRORS_SHOWN     = 40;

  // clock
  real period_ns = 1.25;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // partition north ports
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  logic [7:0]  scan_out;
  logic        cmd_valid = 1'b0;
  logic [7:0]  cmd_scope = 8'h0;
  logic        cmd_done;
  logic        cfg_enable = 1'b1;
  logic        cfg_exact_req = 1'b0;
  logic [7:0]  cfg_idle_hold = 8'h10;
  logic        sts_exact;
  logic        sts_idle;
  logic        sts_rpt_event;
  logic        sts_wb_event;
  logic        bist_mode = 1'b0;
  logic        bist_valid = 1'b0;
  logic [2:0]  bist_group = 3'h0;
  logic        bist_write = 1'b0;
  logic [7:0]  bist_addr = 8'h0;
  logic        bist_data = 1'b0;
  logic        bist_fail;

  // slice edge
  logic         rpt_valid;
  logic         rpt_ready;
  logic         rpt_dirty;
  logic         rpt_sync;
  logic [7:0]   rpt_scope;
  logic [8:0]   rpt_set;
  logic [15:0]  rpt_sync_id;
  logic         rpt_sync_req;
  logic         tagq_valid;
  logic         tagq_ready;
  logic [8:0]   tagq_set;
  logic         tagr_valid;
  logic [127:0] tagr_scope;
  logic [63:0]  tagr_dirty;
  logic         secq_valid;
  logic         secq_ready;
  logic [8:0]   secq_set;
  logic [3:0]   secq_way;
  logic [1:0]   secq_sector;
  logic         secd_valid;
  logic [8:0]   secd_set;
  logic [3:0]   secd_way;
  logic [1:0]   secd_sector;
  logic [255:0] secd_data;
  logic [31:0]  secd_mask;
  logic         wb_valid;
  logic         wb_ready;
  logic [8:0]   wb_set;
  logic [3:0]   wb_way;
  logic [1:0]   wb_sector;
  logic [255:0] wb_data;
  logic [31:0]  wb_strb;
  logic         eng_active;

  // slice model settings
  logic         slice_clear = 1'b1;
  logic [2:0]   tag_latency = 3'd2;
  logic [2:0]   data_latency = 3'd2;
  logic [2:0]   tagq_ready_mode = 3'd0;
  logic [2:0]   secq_ready_mode = 3'd0;
  logic [2:0]   wb_ready_mode = 3'd0;
  logic [6:0]   rpt_queue_depth = 7'd8;
  logic [1:0]   traffic_mode = 2'd0;
  logic [31:0]  active_scopes = 32'h5C_3A_17_C4;
  logic [7:0]   store_rate = 8'd0;
  logic [7:0]   replace_rate = 8'd0;
  logic         flush = 1'b0;
  logic         rpt_hold = 1'b0;
  logic         op_valid = 1'b0;
  logic [2:0]   op_kind = 3'd0;
  logic [8:0]   op_set = 9'h0;
  logic [3:0]   op_way = 4'h0;
  logic [1:0]   op_sector = 2'h0;
  logic [7:0]   op_scope = 8'h0;
  logic         op_dirty = 1'b0;
  logic [255:0] op_data = 256'h0;
  logic [31:0]  op_mask = 32'h0;
  logic [7:0]   walk_scope = 8'h0;
  logic         check_memory = 1'b0;
  logic         release_done = 1'b0;
  logic [7:0]   done_scope = 8'h0;
  logic [15:0]  done_sync_id = 16'h0;
  logic [15:0]  rpt_queued;
  logic [15:0]  op_pending;
  logic [31:0]  op_blocked_cycles;
  logic [15:0]  dirty_count;
  logic [15:0]  owed_count;
  logic         preload_done;
  logic [31:0]  slice_rpt_count;
  logic [31:0]  slice_wb_count;
  logic [31:0]  wb_per_kcycle;
  logic [31:0]  rpt_per_kcycle;
  logic [31:0]  slice_errors;

  rel_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cmd_valid     (cmd_valid),
    .cmd_scope     (cmd_scope),
    .cmd_done      (cmd_done),
    .cfg_enable    (cfg_enable),
    .cfg_exact_req (cfg_exact_req),
    .cfg_idle_hold (cfg_idle_hold),
    .sts_exact     (sts_exact),
    .sts_idle      (sts_idle),
    .sts_rpt_event (sts_rpt_event),
    .sts_wb_event  (sts_wb_event),
    .bist_mode     (bist_mode),
    .bist_valid    (bist_valid),
    .bist_group    (bist_group),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail),
    .rpt_valid     (rpt_valid),
    .rpt_dirty     (rpt_dirty),
    .rpt_sync      (rpt_sync),
    .rpt_scope     (rpt_scope),
    .rpt_set       (rpt_set),
    .rpt_ready     (rpt_ready),
    .rpt_sync_req  (rpt_sync_req),
    .tagq_valid    (tagq_valid),
    .tagq_set      (tagq_set),
    .tagq_ready    (tagq_ready),
    .tagr_valid    (tagr_valid),
    .tagr_scope    (tagr_scope),
    .tagr_dirty    (tagr_dirty),
    .secq_valid    (secq_valid),
    .secq_set      (secq_set),
    .secq_way      (secq_way),
    .secq_sector   (secq_sector),
    .secq_ready    (secq_ready),
    .secd_valid    (secd_valid),
    .secd_set      (secd_set),
    .secd_way      (secd_way),
    .secd_sector   (secd_sector),
    .secd_data     (secd_data),
    .secd_mask     (secd_mask),
    .wb_valid      (wb_valid),
    .wb_set        (wb_set),
    .wb_way        (wb_way),
    .wb_sector     (wb_sector),
    .wb_data       (wb_data),
    .wb_strb       (wb_strb),
    .wb_ready      (wb_ready),
    .eng_active    (eng_active)
  );

  l2_slice_model u_slice (
    .clk               (clk),
    .clear             (slice_clear),
    .slice_index       (3'd0),
    .tag_latency       (tag_latency),
    .data_latency      (data_latency),
    .tagq_ready_mode   (tagq_ready_mode),
    .secq_ready_mode   (secq_ready_mode),
    .wb_ready_mode     (wb_ready_mode),
    .rpt_queue_depth   (rpt_queue_depth),
    .traffic_mode      (traffic_mode),
    .active_scopes     (active_scopes),
    .store_rate        (store_rate),
    .replace_rate      (replace_rate),
    .flush             (flush),
    .rpt_hold          (rpt_hold),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_set            (op_set),
    .op_way            (op_way),
    .op_sector         (op_sector),
    .op_scope          (op_scope),
    .op_dirty          (op_dirty),
    .op_data           (op_data),
    .op_mask           (op_mask),
    .walk_scope        (walk_scope),
    .engine_reset      (!rst_n),
    .release_done      (release_done),
    .release_scope     (done_scope),
    .release_sync_id   (done_sync_id),
    .check_memory      (check_memory),
    .rpt_valid         (rpt_valid),
    .rpt_ready         (rpt_ready),
    .rpt_dirty         (rpt_dirty),
    .rpt_sync          (rpt_sync),
    .rpt_scope         (rpt_scope),
    .rpt_set           (rpt_set),
    .rpt_sync_id       (rpt_sync_id),
    .rpt_sync_req      (rpt_sync_req),
    .tagq_valid        (tagq_valid),
    .tagq_ready        (tagq_ready),
    .tagq_set          (tagq_set),
    .tagr_valid        (tagr_valid),
    .tagr_scope        (tagr_scope),
    .tagr_dirty        (tagr_dirty),
    .secq_valid        (secq_valid),
    .secq_ready        (secq_ready),
    .secq_set          (secq_set),
    .secq_way          (secq_way),
    .secq_sector       (secq_sector),
    .secd_valid        (secd_valid),
    .secd_set          (secd_set),
    .secd_way          (secd_way),
    .secd_sector       (secd_sector),
    .secd_data         (secd_data),
    .secd_mask         (secd_mask),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_set            (wb_set),
    .wb_way            (wb_way),
    .wb_sector         (wb_sector),
    .wb_data           (wb_data),
    .wb_strb           (wb_strb),
    .eng_active        (eng_active),
    .rpt_queued        (rpt_queued),
    .op_pending        (op_pending),
    .op_blocked_cycles (op_blocked_cycles),
    .dirty_count       (dirty_count),
    .owed_count        (owed_count),
    .preload_done      (preload_done),
    .rpt_count         (slice_rpt_count),
    .wb_count          (slice_wb_count),
    .wb_per_kcycle     (wb_per_kcycle),
    .rpt_per_kcycle    (rpt_per_kcycle),
    .error_count       (slice_errors)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard: the partition's rules at the ports

  typedef struct {
    bit          is_release;
    bit          cancelled;  // exact request whose exact was cleared before its answer
    logic [7:0]  scope;
    int unsigned issued;
    int unsigned deadline;   // 0: set when the sweep ends
  } purpose_t;

  int unsigned cycle = 0;
  int unsigned errors = 0;
  string       test_name = "workload";
  bit          trace = 1'b0;
  logic        traced_exact = 1'b0;
  logic        traced_ready = 1'b0;
  logic        traced_idle = 1'b0;
  logic        traced_active = 1'b0;
  logic        traced_fail = 1'b0;

  // reset and sweeps
  int unsigned reset_age = 0;
  bit          armed = 1'b0;
  bit          sweeping = 1'b0;
  int unsigned sweep_start = 0;
  bit          bist_window = 1'b0;
  int unsigned bist_rise = 0;
  int unsigned bist_fall = 0;
  bit          bist_sweep_due = 1'b0;

  // filter model
  logic [3:0]  counters [32768];
  bit          model_exact = 1'b0;
  int unsigned exact_settle = 0;
  bit          exact_outstanding = 1'b0;
  bit          exact_sweep = 1'b0;
  int unsigned exact_sweep_answer = 0;
  bit          exact_sweep_was_set = 1'b0;
  int unsigned exact_requests_ignored = 0;
  int unsigned exact_requests_merged = 0;

  // sync purposes
  purpose_t    unpulsed [$];
  purpose_t    pulsed [$];
  int unsigned pulses = 0;
  int unsigned stray_syncs = 0;
  int unsigned overtakes = 0;     // release pulses ahead of an earlier exact request
  int unsigned tag_requests = 0;

  // release
  bit          release_outstanding = 1'b0;
  bit          release_answered = 1'b0;
  logic [7:0]  release_scope = 8'h0;
  logic [15:0] release_sync_id = 16'h0;
  int unsigned release_answer = 0;
  int unsigned last_activity = 0;
  int unsigned last_transfer = 0;
  int unsigned done_latency = 0;
  bit          release_full = 1'b0;
  bit          walk_required [512];
  bit          walk_allowed [512];
  bit          walk_unflagged [512];
  bit          walk_requested [512];
  int          last_tag_set = -1;
  int unsigned releases_done = 0;
  int unsigned releases_issued = 0;
  int unsigned dropped_releases = 0;
  int unsigned done_late_reported = 0;
  logic [8:0]  model_walk [$];
  logic [8:0]  dut_walk [$];
  int unsigned release_wbs = 0;
  int unsigned release_first_wb = 0;
  int unsigned release_last_wb = 0;
  realtime     walk_start_ns = 0.0;
  realtime     walk_end_ns = 0.0;
  int unsigned later_sets = 0;

  // status outputs
  logic [7:0]  rpt_history = 8'h0;
  logic [7:0]  wb_history = 8'h0;
  int          rpt_event_latency = 0;
  int          wb_event_latency = 0;
  int unsigned first_rpt = 0;
  int unsigned first_wb = 0;
  bit          rpt_seen = 1'b0;
  bit          wb_seen = 1'b0;
  int unsigned enable_rise = 0;
  int unsigned enable_fall = 0;
  logic        cfg_enable_seen = 1'b1;
  int unsigned busy_last = 0;
  int unsigned ready_low_run = 0;
  int unsigned visible_latency = 0;
  int unsigned visible_probe = 0;
  bit          visible_armed = 1'b0;
  bit          rate_window = 1'b0;
  int unsigned rate_offered = 0;
  int unsigned rate_taken = 0;

  // memory BIST
  logic        bist_known [5][256];
  logic        bist_content [5][256];
  int unsigned bist_fail_due = 0;
  bit          bist_fail_expected = 1'b0;
  logic        bist_fail_held = 1'b0;
  bit          bist_filter_read = 1'b0;
  bit          bist_filter_fails = 1'b0;

  // memory faults of +mem_fault
  localparam int MEMORIES = 13;
  typedef struct {
    int   memory;      // bank 0 to 7, then writeback macro 0 to 4
    int   bit_index;
    logic value;
    int   word;        // -1: every word
  } fault_t;
  string       memory_path [MEMORIES];
  fault_t      faults [$];
  real         fault_end_ns = 0.0;

  // hash table of the reference model
  logic [15:0] hash_file [8192];

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int unsigned later(input int unsigned a, input int unsigned b);
    return (a > b) ? a : b;
  endfunction

  function automatic void expect_low(input logic value, input string name, input string when);
    if (value !== 1'b0) begin
      fail($sformatf("%s is not low %s", name, when));
    end
  endfunction

  function automatic bit flagged(input logic [7:0] scope, input int set);
    return counters[counter_number(scope, 9'(set), 0)] != 4'd0
        && counters[counter_number(scope, 9'(set), 1)] != 4'd0;
  endfunction

  function automatic void zero_counters();
    for (int n = 0; n < 32768; n++) begin
      counters[n] = 4'd0;
    end
  endfunction

  function automatic void clear_exact();
    if (model_exact) begin
      exact_settle = cycle + EXACT_LAG;
    end
    model_exact = 1'b0;

    // a cancelled request is no longer outstanding; its pulse still takes an answer
    exact_outstanding = 1'b0;
    foreach (unpulsed[n]) begin
      if (!unpulsed[n].is_release) begin
        unpulsed[n].cancelled = 1'b1;
      end
    end
    foreach (pulsed[n]) begin
      if (!pulsed[n].is_release) begin
        pulsed[n].cancelled = 1'b1;
      end
    end
  endfunction

  // walk bounds follow later reports of the released scope
  function automatic void follow_walk();
    for (int set = 0; set < 512; set++) begin
      if (flagged(release_scope, set)) begin
        walk_allowed[set] = 1'b1;
      end
      else begin
        walk_unflagged[set] = 1'b1;
      end
    end
  endfunction

  function automatic void apply_report(input logic dirty, input logic [7:0] scope, input logic [8:0] set);
    int place [2];
    bit at_zero = 1'b0;
    place[0] = counter_number(scope, set, 0);
    place[1] = counter_number(scope, set, 1);
    if (dirty) begin
      for (int k = 0; k < 2; k++) begin
        if (counters[place[k]] != 4'd15) begin
          counters[place[k]] = counters[place[k]] + 4'd1;
        end
      end
    end
    else if (model_exact && !exact_sweep) begin
      for (int k = 0; k < 2; k++) begin
        if (counters[place[k]] == 4'd0) begin
          at_zero = 1'b1;
        end
        else if (counters[place[k]] != 4'd15) begin
          counters[place[k]] = counters[place[k]] - 4'd1;
        end
      end
      if (at_zero) begin
        clear_exact();
        if (visible_armed) begin
          visible_probe = cycle;
        end
      end
    end
    if (release_outstanding && release_answered && !release_full && scope == release_scope) begin
      follow_walk();
    end
  endfunction

  function automatic void reset_model();
    zero_counters();
    clear_exact();
    exact_settle = cycle + EXACT_LAG;
    exact_outstanding = 1'b0;
    exact_sweep = 1'b0;
    unpulsed.delete();
    pulsed.delete();
    if (release_outstanding) begin
      dropped_releases++;
    end
    release_outstanding = 1'b0;
    release_answered = 1'b0;
    rpt_history = 8'h0;
    wb_history = 8'h0;
  endfunction

  function automatic void start_walk();
    release_answered = 1'b1;
    release_sync_id = rpt_sync_id;
    release_answer = cycle;
    walk_start_ns = $realtime;
    last_activity = cycle;
    last_transfer = cycle;
    release_full = !model_exact;
    last_tag_set = -1;
    model_walk.delete();
    dut_walk.delete();
    release_wbs = 0;
    for (int set = 0; set < 512; set++) begin
      walk_required[set] = release_full || flagged(release_scope, set);
      walk_allowed[set] = walk_required[set];
      walk_unflagged[set] = 1'b0;
      walk_requested[set] = 1'b0;
      if (walk_required[set]) begin
        model_walk.push_back(9'(set));
      end
    end
  endfunction

  function automatic void answer_purpose(input purpose_t p);
    if (p.is_release) begin
      start_walk();
    end
    else if (!p.cancelled) begin
      exact_outstanding = 1'b0;
      zero_counters();
      exact_sweep = 1'b1;
      exact_sweep_answer = cycle;
      exact_sweep_was_set = model_exact;
      model_exact = 1'b0;
    end
  endfunction

  function automatic void finish_release();
    int missing = 0;
    for (int set = 0; set < 512; set++) begin
      if (walk_required[set] && !walk_requested[set] && !walk_unflagged[set]) begin
        missing++;
        if (missing <= 4) begin
          fail($sformatf("release of scope %02x: set %0d flagged by the model was not requested", release_scope, set));
        end
      end
    end
    if (dut_walk.size() != model_walk.size()) begin
      later_sets++;
      $display("cycle %0d: release of scope %02x requested %0d sets, the model flagged %0d at the sync answer",
               cycle, release_scope, dut_walk.size(), model_walk.size());
    end
    if (cycle <= last_transfer) begin
      fail("cmd_done in the cycle of the release's last transfer");
    end
    else if (last_tag_set >= 496 && cycle - last_transfer > DONE_BOUND) begin
      fail($sformatf("cmd_done %0d cycles after the last transfer of a walk that had ended its scan", cycle - last_transfer));
    end
    else if (cycle - last_activity > SCAN_GAP) begin
      fail($sformatf("cmd_done %0d cycles after the release's last transfer", cycle - last_activity));
    end
    if (last_tag_set >= 496 && cycle - last_transfer > done_latency) begin
      done_latency = cycle - last_transfer;
    end
    // the slice model checks the release at the next edge, when this process has settled
    release_done <= 1'b1;
    done_scope <= release_scope;
    done_sync_id <= release_sync_id;
    release_outstanding = 1'b0;
    release_answered = 1'b0;
    releases_done++;
    walk_end_ns = $realtime;
  endfunction

  function automatic int memory_group(input int memory);
    return (memory < 8) ? memory / 2 : 4;
  endfunction

  function automatic string memory_name(input int memory);
    return (memory < 8) ? $sformatf("bank %0d", memory) : $sformatf("writeback macro %0d", memory - 8);
  endfunction

  // read failed by a fault
  function automatic bit fault_fails(input int group, input int address, input logic background);
    if (fault_end_ns != 0.0 && $realtime >= fault_end_ns) begin
      return 1'b0;
    end
    foreach (faults[n]) begin
      if (memory_group(faults[n].memory) == group && (faults[n].word < 0 || faults[n].word == address)
          && faults[n].value != background) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit path_holds(input string path, input string part);
    if (part.len() == 0 || part.len() > path.len()) begin
      return 1'b0;
    end
    for (int n = 0; n + part.len() <= path.len(); n++) begin
      if (path.substr(n, n + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fault plusargs, as the macro models
  function automatic void read_faults();
    string list;
    string entry;
    string field [4];
    int    fields;
    int    from;
    int    start;
    bit    matched;
    fault_t f;
    for (int m = 0; m < MEMORIES; m++) begin
      memory_path[m] = (m < 8) ? $sformatf("rel_slice_tb.dut.u_bank%0d.u_macro", m)
                               : $sformatf("rel_slice_tb.dut.u_wb_ram%0d.u_macro", m - 8);
    end
    if (!$value$plusargs("mem_fault=%s", list)) begin
      return;
    end
    void'($value$plusargs("mem_fault_end_ns=%f", fault_end_ns));
    start = 0;
    for (int n = 0; n <= list.len(); n++) begin
      if (n == list.len() || list.getc(n) == 8'h2C) begin
        entry = list.substr(start, n - 1);
        start = n + 1;
        fields = 0;
        from = 0;
        for (int k = 0; k <= entry.len(); k++) begin
          if (k == entry.len() || entry.getc(k) == 8'h3A) begin
            if (fields < 4) begin
              field[fields] = entry.substr(from, k - 1);
            end
            fields++;
            from = k + 1;
          end
        end
        if (fields < 3 || fields > 4) begin
          fail($sformatf("bench: +mem_fault entry '%s' is not <path>:<bit>:<value>[:<word>]", entry));
          continue;
        end
        matched = 1'b0;
        for (int m = 0; m < MEMORIES; m++) begin
          if (path_holds(memory_path[m], field[0])) begin
            f.memory = m;
            f.bit_index = field[1].atoi();
            f.value = field[2].atoi() != 0;
            f.word = (fields == 4) ? field[3].atoi() : -1;
            faults.push_back(f);
            matched = 1'b1;
            $display("fault: %s bit %0d stuck at %0d in %s", memory_name(m), f.bit_index, f.value,
                     (f.word < 0) ? "every word" : $sformatf("word %0d", f.word));
          end
        end
        if (!matched) begin
          fail($sformatf("bench: +mem_fault entry '%s' names no macro of the partition", entry));
        end
      end
    end
    if (fault_end_ns != 0.0) begin
      $display("fault: the faults end at %0.1f ns", fault_end_ns);
    end
  endfunction

  function automatic void bist_operation();
    int group = int'(bist_group);
    int address = (group == 4) ? int'(bist_addr[5:0]) : int'(bist_addr);
    if (bist_write) begin
      bist_known[group][address] = 1'b1;
      bist_content[group][address] = bist_data;
    end
    else if (bist_known[group][address] && bist_content[group][address] != bist_data && !bist_fail_expected) begin
      bist_fail_expected = 1'b1;
      bist_fail_due = cycle + BIST_FAIL_BOUND;
    end
    else if (bist_known[group][address] && fault_fails(group, address, bist_data) && !bist_fail_expected) begin
      bist_fail_expected = 1'b1;
      bist_fail_due = cycle + BIST_FAIL_BOUND;
    end
    else if (!bist_known[group][address] && bist_filter_read && bist_filter_fails && !bist_fail_expected) begin
      bist_fail_expected = 1'b1;
      bist_fail_due = cycle + BIST_FAIL_BOUND;
    end
  endfunction

  // +trace: one line for each cycle with a transfer
  function automatic void show_cycle();
    string line = "";
    if (!rst_n) line = {line, " reset"};
    if (cmd_valid) line = {line, $sformatf(" cmd %02x", cmd_scope)};
    if (cmd_done) line = {line, " done"};
    if (cfg_exact_req) line = {line, " exact_req"};
    if (sts_exact != traced_exact) line = {line, $sformatf(" sts_exact %b", sts_exact)};
    if (rpt_ready != traced_ready) line = {line, $sformatf(" rpt_ready %b", rpt_ready)};
    if (sts_idle != traced_idle) line = {line, $sformatf(" sts_idle %b", sts_idle)};
    if (eng_active != traced_active) line = {line, $sformatf(" eng_active %b", eng_active)};
    if (bist_fail != traced_fail) line = {line, $sformatf(" bist_fail %b", bist_fail)};
    traced_exact = sts_exact;
    traced_ready = rpt_ready;
    traced_idle = sts_idle;
    traced_active = eng_active;
    traced_fail = bist_fail;
    if (rpt_sync_req) line = {line, " sync_req"};
    if (rpt_valid && !rpt_ready) line = {line, " rpt(held)"};
    if (rpt_valid && rpt_ready) line = {line, rpt_sync ? $sformatf(" sync %0d", rpt_sync_id)
                                                      : $sformatf(" rpt %0d %02x %0d", rpt_dirty, rpt_scope, rpt_set)};
    if (tagq_valid) line = {line, $sformatf(" tagq%s %0d", tagq_ready ? "" : "(held)", tagq_set)};
    if (tagr_valid) line = {line, $sformatf(" tagr %016x", tagr_dirty)};
    if (secq_valid) line = {line, $sformatf(" secq%s %0d.%0d.%0d", secq_ready ? "" : "(held)", secq_set, secq_way, secq_sector)};
    if (secd_valid) line = {line, $sformatf(" secd %0d.%0d.%0d %08x", secd_set, secd_way, secd_sector, secd_mask)};
    if (wb_valid) line = {line, $sformatf(" wb%s %0d.%0d.%0d", wb_ready ? "" : "(held)", wb_set, wb_way, wb_sector)};
    if (line != "") begin
      $display("%0d:%s", cycle, line);
    end
  endfunction

  always @(posedge clk) begin
    bit reset_acted;
    bit report_taken;
    bit wb_taken;
    purpose_t p;
    cycle++;
    release_done <= 1'b0;

    // reset
    if (rst_n && reset_age != 0) begin
      sweeping = 1'b1;
      sweep_start = cycle;
    end
    reset_age = rst_n ? 0 : reset_age + 1;
    reset_acted = !rst_n && reset_age > RESET_GRACE;
    if (reset_acted) begin
      armed = 1'b1;
    end
    if (!rst_n && reset_age == 1) begin
      reset_model();
    end
    if (!rst_n) begin
      sweeping = 1'b0;
      bist_sweep_due = 1'b0;
      bist_window = 1'b0;
      bist_fail_expected = 1'b0;
      bist_fail_held = 1'b0;
    end

    if (trace) begin
      show_cycle();
    end

    report_taken = rst_n && rpt_valid && rpt_ready && !rpt_sync;
    wb_taken = rst_n && wb_valid && wb_ready;

    if (armed) begin
      if (reset_acted) begin
        expect_low(rpt_ready, "rpt_ready", "in reset");
        expect_low(tagq_valid, "tagq_valid", "in reset");
        expect_low(secq_valid, "secq_valid", "in reset");
        expect_low(wb_valid, "wb_valid", "in reset");
        expect_low(rpt_sync_req, "rpt_sync_req", "in reset");
        expect_low(cmd_done, "cmd_done", "in reset");
        expect_low(eng_active, "eng_active", "in reset");
        expect_low(sts_rpt_event, "sts_rpt_event", "in reset");
        expect_low(sts_wb_event, "sts_wb_event", "in reset");
        expect_low(sts_exact, "sts_exact", "in reset");
        expect_low(bist_fail, "bist_fail", "in reset");
      end

      // sweeps after reset and after memory BIST
      if (bist_sweep_due) begin
        if (!eng_active) begin
          sweeping = 1'b1;
          sweep_start = bist_fall;
          bist_sweep_due = 1'b0;
        end
        else if (cycle - bist_fall > 3) begin
          fail("eng_active did not fall for the sweep after memory BIST");
          bist_sweep_due = 1'b0;
        end
      end
      if (sweeping) begin
        if (eng_active) begin
          if (cycle - sweep_start < SWEEP_CYCLES || cycle - sweep_start > SWEEP_CYCLES + SWEEP_SLACK) begin
            fail($sformatf("initialization sweep of %0d cycles, %0d expected", cycle - sweep_start, SWEEP_CYCLES));
          end
          sweeping = 1'b0;
          foreach (unpulsed[n]) begin
            if (unpulsed[n].deadline == 0) begin
              unpulsed[n].deadline = cycle + (unpulsed[n].is_release ? SYNC_BOUND : EXACT_SYNC_BOUND + n);
            end
          end
        end
        else begin
          if (cycle - sweep_start > SWEEP_CYCLES + SWEEP_SLACK) begin
            fail("eng_active still low after the initialization sweep");
            sweeping = 1'b0;
          end
          expect_low(rpt_ready, "rpt_ready", "in the initialization sweep");
          expect_low(tagq_valid, "tagq_valid", "in the initialization sweep");
          expect_low(secq_valid, "secq_valid", "in the initialization sweep");
          expect_low(wb_valid, "wb_valid", "in the initialization sweep");
          expect_low(rpt_sync_req, "rpt_sync_req", "in the initialization sweep");
          expect_low(cmd_done, "cmd_done", "in the initialization sweep");
          expect_low(sts_exact, "sts_exact", "in the initialization sweep");
        end
      end
      if (rst_n && !sweeping && !bist_window && !bist_sweep_due && eng_active !== 1'b1) begin
        fail("eng_active low outside reset, sweeps and memory BIST");
      end

      // memory BIST
      if (bist_mode && !bist_window) begin
        bist_window = 1'b1;
        bist_rise = cycle;
        bist_fail_expected = 1'b0;
        for (int g = 0; g < 5; g++) begin
          for (int a = 0; a < 256; a++) begin
            bist_known[g][a] = 1'b0;
          end
        end
        clear_exact();
        zero_counters();
      end
      if (bist_window) begin
        if (cycle - bist_rise >= BIST_GRACE) begin
          expect_low(rpt_ready, "rpt_ready", "in memory BIST");
          expect_low(rpt_sync_req, "rpt_sync_req", "in memory BIST");
          expect_low(tagq_valid, "tagq_valid", "in memory BIST");
          expect_low(secq_valid, "secq_valid", "in memory BIST");
          expect_low(wb_valid, "wb_valid", "in memory BIST");
        end
        if (bist_mode && bist_valid) begin
          bist_operation();
        end
        if (!bist_mode) begin
          bist_window = 1'b0;
          bist_fall = cycle;
          bist_sweep_due = 1'b1;
        end
      end
      // bist_fail, also after bist_mode falls: a read in the last cycles of BIST may still set it
      if (rst_n && !reset_acted) begin
        if (bist_rise == 0) begin
          if (bist_fail !== 1'b0) begin
            fail("bist_fail high before any memory BIST");
          end
        end
        else if (!bist_window || cycle - bist_rise > BIST_GRACE) begin
          if (bist_fail_expected && cycle >= bist_fail_due && bist_fail !== 1'b1) begin
            fail("bist_fail did not rise within 4 cycles of a failing read");
          end
          if (!bist_fail_expected && bist_fail !== 1'b0) begin
            fail("bist_fail high with no failing read since bist_mode rose");
          end
          if (!bist_window && bist_fail_held && bist_fail !== 1'b1) begin
            fail("bist_fail fell while bist_mode was low");
          end
        end
        bist_fail_held = bist_fail;
      end

      // a report taken after a full sweep means the sweep has ended, whatever sts_exact shows yet
      if (exact_sweep && rst_n && rpt_valid && rpt_ready && cycle - exact_sweep_answer >= SWEEP_CYCLES) begin
        exact_sweep = 1'b0;
        model_exact = 1'b1;
        exact_settle = cycle + 2;
      end

      // reports and sync answers
      if (rst_n && rpt_valid && rpt_ready && rpt_sync) begin
        if (pulsed.size() == 0) begin
          stray_syncs++;
        end
        else begin
          p = pulsed.pop_front();
          answer_purpose(p);
        end
      end
      if (report_taken) begin
        apply_report(rpt_dirty, rpt_scope, rpt_set);
        if (exact_sweep && cycle - exact_sweep_answer > 1) begin
          fail("report accepted during the exact sweep");
        end
      end

      // exact sweep
      if (exact_sweep) begin
        if (sts_exact && cycle - exact_sweep_answer < SWEEP_CYCLES) begin
          fail($sformatf("exact set %0d cycles after the sync answer, within the sweep", cycle - exact_sweep_answer));
          exact_sweep = 1'b0;
          model_exact = 1'b1;
        end
        else if (sts_exact && cycle - exact_sweep_answer >= SWEEP_CYCLES && (rpt_ready || !exact_sweep_was_set)) begin
          exact_sweep = 1'b0;
          model_exact = 1'b1;
          exact_settle = cycle;
        end
        else if (cycle - exact_sweep_answer > SWEEP_CYCLES + 2 * SWEEP_SLACK) begin
          fail("exact not set after the exact sweep");
          exact_sweep = 1'b0;
          model_exact = 1'b1;
          exact_settle = cycle + EXACT_LAG;
        end
        else if (cycle - exact_sweep_answer > 1 && rpt_ready) begin
          fail("rpt_ready high during the exact sweep");
        end
      end
      else if (rst_n && !reset_acted && cycle > exact_settle && sts_exact !== (model_exact && !exact_outstanding)) begin
        fail($sformatf("sts_exact is %b, the model's exact is %b with %s exact request outstanding", sts_exact, model_exact,
                       exact_outstanding ? "an" : "no"));
        exact_settle = cycle + EXACT_LAG;
      end
      if (visible_probe != 0 && !sts_exact) begin
        visible_latency = cycle - visible_probe;
        visible_probe = 0;
        if (visible_latency > VISIBLE_BOUND) begin
          fail($sformatf("a decrement at zero showed on sts_exact after %0d cycles", visible_latency));
        end
      end

      // design review R12: the decrement must show by the bound, not merely at some later time
      if (visible_probe != 0) begin
        assert (cycle - visible_probe < VISIBLE_BOUND)
        else begin
          fail($sformatf("a decrement at zero accepted %0d cycles ago has not reached sts_exact, %0d allowed",
                         cycle - visible_probe, VISIBLE_BOUND));
          visible_probe = 0;
          visible_latency = VISIBLE_BOUND + 1;
        end
      end

      // sync pulses
      if (rst_n && rpt_sync_req) begin
        pulses++;
        if (!eng_active) begin
          fail("rpt_sync_req while eng_active is low");
        end
        if (unpulsed.size() == 0) begin
          fail("rpt_sync_req with no release or exact request to answer");
        end
        else begin
          // registered ports: last cycle's requests wait
          int pick;
          pick = 0;
          while (pick < unpulsed.size() && unpulsed[pick].issued + 2 > cycle) begin
            pick++;
          end
          if (pick == unpulsed.size()) begin
            fail($sformatf("rpt_sync_req one cycle after its %s", unpulsed[0].is_release ? "release" : "exact request"));
            pick = 0;
          end
          p = unpulsed[pick];
          unpulsed.delete(pick);
          foreach (unpulsed[n]) begin
            if (p.is_release && unpulsed[n].issued < p.issued) begin
              overtakes++;
              break;
            end
          end
          if (p.deadline != 0 && cycle > p.deadline) begin
            fail($sformatf("rpt_sync_req %0d cycles after its %s", cycle - p.issued, p.is_release ? "release" : "exact request"));
          end
          pulsed.push_back(p);
        end
      end
      if (rst_n) begin
        foreach (unpulsed[n]) begin
          if (unpulsed[n].deadline != 0 && cycle == unpulsed[n].deadline + 1) begin
            fail($sformatf("no rpt_sync_req within %0d cycles of a %s", unpulsed[n].deadline - unpulsed[n].issued,
                           unpulsed[n].is_release ? "release" : "exact request"));
          end
        end
      end

      // tag requests
      if (rst_n && tagq_valid && tagq_ready) begin
        tag_requests++;
        if (!release_outstanding || !release_answered) begin
          fail($sformatf("tag request for set %0d outside a walk", tagq_set));
        end
        else begin
          if (int'(tagq_set) <= last_tag_set) begin
            fail($sformatf("tag request for set %0d after set %0d: not ascending", tagq_set, last_tag_set));
          end
          if (!walk_allowed[tagq_set]) begin
            fail($sformatf("tag request for set %0d that the model does not flag for scope %02x", tagq_set, release_scope));
          end
          last_tag_set = int'(tagq_set);
          walk_requested[tagq_set] = 1'b1;
          dut_walk.push_back(tagq_set);
        end
      end
      if (release_answered && (tagr_valid || secd_valid || tagq_valid || secq_valid || wb_valid)) begin
        last_activity = cycle;
      end
      if (release_answered && (tagr_valid || secd_valid || (tagq_valid && tagq_ready) || (secq_valid && secq_ready) || wb_taken)) begin
        last_transfer = cycle;
      end
      if (wb_taken && release_answered) begin
        if (release_wbs == 0) begin
          release_first_wb = cycle;
        end
        release_wbs++;
        release_last_wb = cycle;
      end

      // release completion
      if (rst_n && cmd_done) begin
        if (!release_outstanding) begin
          fail("cmd_done with no release outstanding");
        end
        else if (!release_answered) begin
          fail("cmd_done before the release's sync answer");
          release_outstanding = 1'b0;
        end
        else begin
          finish_release();
        end
      end
      if (release_outstanding && release_answered && owed_count == 0 && cycle - last_activity > SCAN_GAP
          && done_late_reported != release_answer) begin
        fail($sformatf("no cmd_done %0d cycles after the last activity of the release of scope %02x",
                       cycle - last_activity, release_scope));
        done_late_reported = release_answer;
      end

      // new requests, releases first
      if (rst_n && cmd_valid) begin
        if (release_outstanding) begin
          fail("bench: release command while one is outstanding");
        end
        release_outstanding = 1'b1;
        release_answered = 1'b0;
        release_scope = cmd_scope;
        releases_issued++;
        p.is_release = 1'b1;
        p.cancelled = 1'b0;
        p.scope = cmd_scope;
        p.issued = cycle;
        p.deadline = (sweeping || bist_sweep_due || !eng_active) ? 0 : cycle + SYNC_BOUND;
        if (unpulsed.size() != 0) begin
          // bench bound behind the release
          foreach (unpulsed[n]) begin
            if (unpulsed[n].deadline != 0 && p.deadline != 0) begin
              unpulsed[n].deadline = later(unpulsed[n].deadline, p.deadline + EXACT_SYNC_BOUND + n);
            end
          end
        end
        unpulsed.push_front(p);
      end
      if (rst_n && cfg_exact_req) begin
        if (sts_idle) begin
          exact_requests_ignored++;
        end
        else if (exact_outstanding || exact_sweep) begin
          exact_requests_merged++;
        end
        else begin
          // sts_exact reads 0 from the second cycle after a request that the partition takes
          if (model_exact) begin
            exact_settle = later(exact_settle, cycle + 1);
          end
          exact_outstanding = 1'b1;
          p.is_release = 1'b0;
          p.cancelled = 1'b0;
          p.scope = 8'h0;
          p.issued = cycle;
          // held in sweeps; bench bound behind releases
          if (sweeping || bist_sweep_due || !eng_active) begin
            p.deadline = 0;
          end
          else if (unpulsed.size() != 0) begin
            p.deadline = (unpulsed[$].deadline == 0) ? 0
                       : later(cycle + EXACT_SYNC_BOUND, unpulsed[$].deadline + EXACT_SYNC_BOUND);
          end
          else begin
            p.deadline = cycle + EXACT_SYNC_BOUND;
          end
          unpulsed.push_back(p);
        end
      end

      // event outputs
      rpt_history = {rpt_history[6:0], report_taken};
      wb_history = {wb_history[6:0], wb_taken};
      if (!rst_n) begin
        rpt_history = 8'h0;
        wb_history = 8'h0;
      end
      else begin
        if (report_taken && !rpt_seen) begin
          rpt_seen = 1'b1;
          first_rpt = cycle;
        end
        if (wb_taken && !wb_seen) begin
          wb_seen = 1'b1;
          first_wb = cycle;
        end
        if (rpt_event_latency == 0) begin
          if (sts_rpt_event) begin
            rpt_event_latency = rpt_seen ? int'(cycle - first_rpt) : -1;
            if (rpt_event_latency < 1 || rpt_event_latency > 3) begin
              fail($sformatf("first sts_rpt_event %0d cycles after the first report", rpt_event_latency));
              rpt_event_latency = 1;
            end
          end
          else if (rpt_seen && cycle - first_rpt > 3) begin
            fail("no sts_rpt_event within 3 cycles of the first report");
            rpt_event_latency = 1;
          end
        end
        else if (sts_rpt_event !== rpt_history[rpt_event_latency]) begin
          fail($sformatf("sts_rpt_event is %b, %0d cycles after a cycle with %0d reports accepted",
                         sts_rpt_event, rpt_event_latency, rpt_history[rpt_event_latency]));
        end
        if (wb_event_latency == 0) begin
          if (sts_wb_event) begin
            wb_event_latency = wb_seen ? int'(cycle - first_wb) : -1;
            if (wb_event_latency < 1 || wb_event_latency > 3) begin
              fail($sformatf("first sts_wb_event %0d cycles after the first writeback", wb_event_latency));
              wb_event_latency = 1;
            end
          end
          else if (wb_seen && cycle - first_wb > 3) begin
            fail("no sts_wb_event within 3 cycles of the first writeback");
            wb_event_latency = 1;
          end
        end
        else if (sts_wb_event !== wb_history[wb_event_latency]) begin
          fail($sformatf("sts_wb_event is %b, %0d cycles after a cycle with %0d writebacks accepted",
                         sts_wb_event, wb_event_latency, wb_history[wb_event_latency]));
        end
      end

      // enable and idle
      if (cfg_enable && !cfg_enable_seen) begin
        enable_rise = cycle;
      end
      if (!cfg_enable && cfg_enable_seen) begin
        enable_fall = cycle;
      end
      cfg_enable_seen = cfg_enable;
      if (release_outstanding || unpulsed.size() != 0 || pulsed.size() != 0 || owed_count != 0
          || tagq_valid || secq_valid || wb_valid || !rst_n || sweeping || bist_window || exact_sweep) begin
        busy_last = cycle;
      end
      if (rst_n && !reset_acted && sts_idle && cfg_enable && cycle - enable_rise > ENABLE_GRACE) begin
        fail("sts_idle high while cfg_enable is high");
      end
      if (rst_n && !reset_acted && sts_idle && (!cfg_enable || cycle - enable_rise > ENABLE_GRACE)) begin
        if (release_outstanding) begin
          fail("sts_idle high with a release outstanding");
        end
        if (unpulsed.size() != 0 || pulsed.size() != 0) begin
          fail("sts_idle high with a sync answer owed");
        end
        expect_low(rpt_ready, "rpt_ready", "while sts_idle is high");
        expect_low(tagq_valid, "tagq_valid", "while sts_idle is high");
        expect_low(secq_valid, "secq_valid", "while sts_idle is high");
        expect_low(wb_valid, "wb_valid", "while sts_idle is high");
        expect_low(rpt_sync_req, "rpt_sync_req", "while sts_idle is high");
      end
      if (rst_n && !cfg_enable && !sts_idle && cycle - busy_last > IDLE_BOUND + int'(cfg_idle_hold)
          && cycle - enable_fall > IDLE_BOUND + int'(cfg_idle_hold)) begin
        fail("sts_idle low although the partition is disabled and owes nothing");
        busy_last = cycle;
      end

      // report acceptance while a rate is measured
      if (rate_window && rst_n && rpt_valid) begin
        rate_offered++;
        rate_taken += rpt_ready;
      end

      // report channel liveness
      if (rst_n && rpt_valid && !rpt_ready && cfg_enable && !sweeping && !bist_window && !bist_sweep_due
          && !exact_sweep && !sts_idle) begin
        ready_low_run++;
        if (ready_low_run == STALL_BOUND) begin
          fail($sformatf("rpt_ready low for %0d cycles with a report offered", STALL_BOUND));
        end
      end
      else begin
        ready_low_run = 0;
      end
    end
  end


  // ---------------------------------------------------------------------------
  // Stimulus: inputs change at the falling edge, bench state is read there too

  int unsigned watchdog_cycles = 60000;
  logic [31:0] script [8192];
  logic [7:0]  scope_0;
  logic [7:0]  scope_1;
  logic [7:0]  scope_2;
  logic [7:0]  scope_3;

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  task automatic step(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic give_up(input string what);
    fail($sformatf("timed out waiting for %s", what));
    $display("BENCH FAIL %0d errors", errors + slice_errors);
    $finish;
  endtask

  task automatic wait_engine(input int limit = 600);
    int n = 0;
    while (eng_active !== 1'b1) begin
      step();
      if (++n > limit) give_up("eng_active");
    end
  endtask

  task automatic wait_release(input int limit = 20000);
    int n = 0;
    while (release_outstanding) begin
      step();
      if (++n > limit) give_up($sformatf("cmd_done of the release of scope %02x", release_scope));
    end
  endtask

  task automatic wait_pulses(input int limit = 400);
    int n = 0;
    while (unpulsed.size() != 0) begin
      step();
      if (++n > limit) give_up("rpt_sync_req");
    end
  endtask

  task automatic wait_exact_settled(input int limit = 2000);
    int n = 0;
    while (exact_outstanding || exact_sweep || pulsed.size() != 0 || unpulsed.size() != 0) begin
      step();
      if (++n > limit) give_up("the exact request");
    end
  endtask

  task automatic wait_drained(input int limit = 4000);
    int n = 0;
    while (op_pending != 0 || rpt_queued != 0) begin
      step();
      if (++n > limit) give_up("the slice's reports");
    end
    step(2);
  endtask

  task automatic apply_reset(input int length = 8, input bit release_after = 1'b0, input logic [7:0] scope = 8'h0);
    step();
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
    if (release_after) begin
      cmd_valid = 1'b1;
      cmd_scope = scope;
      walk_scope = scope;
      step();
      cmd_valid = 1'b0;
    end
  endtask

  task automatic issue_release(input logic [7:0] scope, input bit wait_done = 1'b1);
    wait_release();
    cmd_valid = 1'b1;
    cmd_scope = scope;
    walk_scope = scope;
    step();
    cmd_valid = 1'b0;
    if (wait_done) begin
      wait_release();
    end
  endtask

  task automatic exact_request(input bit pair = 1'b0);
    cfg_exact_req = 1'b1;
    step();
    if (pair) begin
      step();
    end
    cfg_exact_req = 1'b0;
  endtask

  task automatic slice_op(input logic [2:0] kind, input logic [8:0] set, input logic [3:0] way, input logic [1:0] sector,
                          input logic [7:0] scope, input logic dirty);
    op_valid = 1'b1;
    op_kind = kind;
    op_set = set;
    op_way = way;
    op_sector = sector;
    op_scope = scope;
    op_dirty = dirty;
    for (int k = 0; k < 8; k++) begin
      op_data[32*k +: 32] = $urandom;
    end
    op_mask = ($urandom % 2) ? 32'hFFFF_FFFF : ($urandom | 32'h1);
    step();
    op_valid = 1'b0;
  endtask

  task automatic release_with_exact(input logic [7:0] scope);
    wait_release();
    cmd_valid = 1'b1;
    cmd_scope = scope;
    walk_scope = scope;
    cfg_exact_req = 1'b1;
    step();
    cmd_valid = 1'b0;
    cfg_exact_req = 1'b0;
  endtask

  // let one waiting report or sync answer through
  task automatic answer_one(input int limit = 40);
    int n = 0;
    int unsigned queued = rpt_queued;
    rpt_hold = 1'b0;
    step();
    rpt_hold = 1'b1;
    while (rpt_queued >= queued) begin
      step();
      if (++n > limit) give_up("one report from the slice");
    end
  endtask

  task automatic wait_exact_answer(input int limit = 400);
    int n = 0;
    while (!exact_sweep) begin
      step();
      if (++n > limit) give_up("the sync answer of an exact request");
    end
  endtask

  task automatic expect_exact_set(input string when);
    step(2);
    if (sts_exact !== 1'b1) begin
      fail($sformatf("sts_exact low after %s", when));
    end
  endtask

  // no dirty sector left and every report taken
  task automatic flush_slice();
    int n = 0;
    traffic_mode = 2'd0;
    flush = 1'b1;
    step(2);
    while (dirty_count != 0 || op_pending != 0) begin
      step();
      if (++n > 20000) give_up("the flush");
    end
    flush = 1'b0;
    wait_drained();
  endtask

  // software's way to exact: no dirty sector and no store until the bit is set
  task automatic make_exact();
    logic [1:0] traffic = traffic_mode;
    int n = 0;
    traffic_mode = 2'd0;
    flush = 1'b1;
    step(2);
    while (dirty_count != 0 || op_pending != 0) begin
      step();
      if (++n > 20000) give_up("the flush");
    end
    flush = 1'b0;
    wait_pulses();
    exact_request();
    wait_exact_settled();
    step(2);
    if (sts_exact !== 1'b1) begin
      fail("sts_exact low after an exact request on a flushed slice");
    end
    traffic_mode = traffic;
  endtask

  task automatic start(input int idle_hold = 16);
    cfg_idle_hold = 8'(idle_hold);
    slice_clear = 1'b1;
    rst_n = 1'b0;
    step(10);
    slice_clear = 1'b0;
    rst_n = 1'b1;
    wait_engine();
    step(2);
  endtask

  task automatic finish_bench();
    traffic_mode = 2'd0;
    flush = 1'b0;
    rpt_hold = 1'b0;
    wait_release();
    wait_drained();
    check_memory = 1'b1;
    step();
    check_memory = 1'b0;
    step(4);
    $display("test %s: %0d releases, %0d sync pulses, %0d reports and %0d writebacks accepted", test_name,
             releases_done, pulses, slice_rpt_count, slice_wb_count);
    $display("test %s: %0d stray sync answers, %0d exact requests merged and %0d ignored, %0d walks past the model's sets",
             test_name, stray_syncs, exact_requests_merged, exact_requests_ignored, later_sets);
    $display("test %s: %0d release pulses ahead of an earlier exact request", test_name, overtakes);
    $display("FIGURE cycles %0d", cycle);
    if (done_latency != 0) begin
      $display("FIGURE done_latency %0d", done_latency);
    end
    if (releases_issued != releases_done + dropped_releases) begin
      fail($sformatf("%0d releases issued, %0d finished and %0d dropped by resets", releases_issued, releases_done, dropped_releases));
    end
    if (errors != 0 || slice_errors != 0) begin
      $display("BENCH FAIL %0d bench errors, %0d slice errors", errors, slice_errors);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic reset_mid_traffic(input bit release_after, input logic [7:0] scope);
    apply_reset(8, release_after, scope);
  endtask

  // reports that load the bank of a key: many scopes, one bank
  task automatic load_bank(input logic [7:0] scope, input logic [8:0] set, input int count);
    int bank = key_bank(scope, set, 0);
    int n = 0;
    while (n < count) begin
      logic [7:0] other = 8'($urandom);
      logic [8:0] other_set = 9'($urandom);
      if (key_bank(other, other_set, 0) == bank || key_bank(other, other_set, 1) == bank) begin
        slice_op(SLICE_REPORT, other_set, 4'h0, 2'h0, other, 1'b1);
        n++;
      end
    end
  endtask

  task automatic bist_op(input int group, input bit write, input int address, input bit data);
    bist_valid = 1'b1;
    bist_group = 3'(group);
    bist_write = write;
    bist_addr = 8'(address);
    bist_data = data;
    step();
    bist_valid = 1'b0;
  endtask

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0
  task automatic march(input int group);
    int words = (group == 4) ? 64 : 256;
    for (int a = 0; a < words; a++) bist_op(group, 1'b1, a, 1'b0);
    for (int a = 0; a < words; a++) begin
      bist_op(group, 1'b0, a, 1'b0);
      bist_op(group, 1'b1, a, 1'b1);
    end
    for (int a = 0; a < words; a++) begin
      bist_op(group, 1'b0, a, 1'b1);
      bist_op(group, 1'b1, a, 1'b0);
    end
    for (int a = words - 1; a >= 0; a--) begin
      bist_op(group, 1'b0, a, 1'b0);
      bist_op(group, 1'b1, a, 1'b1);
    end
    for (int a = words - 1; a >= 0; a--) begin
      bist_op(group, 1'b0, a, 1'b1);
      bist_op(group, 1'b1, a, 1'b0);
    end
    for (int a = words - 1; a >= 0; a--) bist_op(group, 1'b0, a, 1'b0);
  endtask

  // a write, then a read of it in the last cycle of bist_mode
  task automatic bist_last_read(input int group, input bit background);
    bist_mode = 1'b1;
    step(4);
    bist_op(group, 1'b1, 12, 1'b1);
    bist_op(group, 1'b0, 12, background);
    bist_mode = 1'b0;
    step(8);
    wait_engine();
    step(2);
  endtask

  // a failing read in the last cycle of bist_mode, timed, then bist_fail held past the sweep
  task automatic bist_last_read_fails(input int group);
    int latency = 1;
    bist_mode = 1'b1;
    step(4);
    bist_op(group, 1'b1, 12, 1'b1);
    bist_op(group, 1'b0, 12, 1'b0);
    bist_mode = 1'b0;

    // cycles from the read to bist_fail
    while (bist_fail !== 1'b1 && latency < 2 * BIST_FAIL_BOUND) begin
      step();
      latency++;
    end
    $display("cycle %0d: group %0d, failing read in the last cycle of bist_mode with no idle hold: bist_fail %b after %0d cycles",
             cycle, group, bist_fail, latency);
    if (bist_fail !== 1'b1) begin
      fail($sformatf("group %0d: no bist_fail within %0d cycles of a failing read in the last cycle of bist_mode",
                     group, latency));
    end
    else if (latency > BIST_FAIL_BOUND) begin
      fail($sformatf("group %0d: bist_fail %0d cycles after a failing read in the last cycle of bist_mode, %0d allowed",
                     group, latency, BIST_FAIL_BOUND));
    end

    // still set after the sweep, with both branches free to stop
    wait_engine();
    step(16);
    if (bist_fail !== 1'b1) begin
      fail($sformatf("group %0d: bist_fail low after the sweep that followed a failing read", group));
    end
  endtask

  task automatic leave_bist();
    step(8);
    bist_mode = 1'b0;
    step(4);
    wait_engine();
    step(2);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // sustained: scopes 0 and 1 hold four dirty sectors in every set, released back to back
  task automatic test_workload();
    int unsigned walk_wbs [2];
    realtime sustained_start_ns;
    start();
    make_exact();
    traffic_mode = 2'd1;
    while (!preload_done) step();
    issue_release(scope_0);
    walk_wbs[0] = release_wbs;
    sustained_start_ns = walk_start_ns;
    issue_release(scope_1);
    walk_wbs[1] = release_wbs;
    traffic_mode = 2'd0;
    step(2);

    // rates from the first to the last writeback of both walks
    $display("FIGURE wb_per_kcycle %0d", wb_per_kcycle);
    $display("FIGURE rpt_per_kcycle %0d", rpt_per_kcycle);

    // power window: first walk's sync answer to last walk's cmd_done
    $display("FIGURE sustained_start_ns %0d", longint'($floor(sustained_start_ns)));
    $display("FIGURE sustained_end_ns %0d", longint'($ceil(walk_end_ns)));
    for (int n = 0; n < 2; n++) begin
      if (walk_wbs[n] != 2048) begin
        fail($sformatf("sustained workload: release %0d wrote back %0d sectors, 2048 expected", n, walk_wbs[n]));
      end
    end
    if (slice_wb_count != 4096) begin
      fail($sformatf("sustained workload: %0d writebacks in the run, 4096 expected", slice_wb_count));
    end
    if (wb_per_kcycle < 950 || rpt_per_kcycle < 950) begin
      fail($sformatf("sustained workload: %0d writebacks and %0d reports per 1,000 cycles, 950 required",
                     wb_per_kcycle, rpt_per_kcycle));
    end
    finish_bench();
  endtask

  task automatic test_report_only();
    int unsigned from_count;
    int unsigned from_cycle;
    start();
    make_exact();
    traffic_mode = 2'd1;
    while (!preload_done) step();
    from_count = slice_rpt_count;
    from_cycle = cycle;
    step(1500);
    $display("FIGURE report_only_rpt_per_kcycle %0d", (slice_rpt_count - from_count) * 1000 / (cycle - from_cycle));
    traffic_mode = 2'd0;
    wait_drained();
    issue_release(scope_0);
    issue_release(scope_1);
    finish_bench();
  endtask

  task automatic test_idle();
    start(4);
    step(1500);
    make_exact();
    step(600);
    issue_release(scope_0);
    finish_bench();
  endtask

  task automatic test_ordering();
    logic [7:0] scope;
    logic [8:0] set;
    logic [3:0] way;
    rpt_queue_depth = 7'd4;
    start(2);
    make_exact();
    traffic_mode = 2'd2;
    store_rate = 8'd48;
    replace_rate = 8'd4;
    for (int round = 0; round < 80; round++) begin
      scope = (round % 3 == 0) ? 8'($urandom) : active_scopes[8 * (round % 4) +: 8];
      set = 9'($urandom);
      way = 4'($urandom);
      slice_op(SLICE_REPLACE, set, way, 2'h0, scope, 1'b0);
      if (round % 2 == 0) begin
        load_bank(scope, set, 24 + round % 16);
      end
      if (round % 10 == 9) begin
        // the report and the sync answer wait together in the slice
        wait_drained();
        rpt_hold = 1'b1;
      end
      slice_op(SLICE_STORE, set, way, 2'(round), scope, 1'b1);
      while (op_pending != 0) step();
      if (round % 10 < 5) begin
        // release 0 to 3 cycles after the report was made, while it may wait in the slice
        step(round % 4);
      end
      else begin
        // release 0 to 3 cycles after the report was accepted
        while (rpt_queued != 0 && !rpt_hold) step();
        step(round % 4);
      end
      issue_release(scope, 1'b0);
      if (rpt_hold) begin
        wait_pulses();
        step(3);
        rpt_hold = 1'b0;
      end
      wait_release();
    end
    finish_bench();
  endtask

  task automatic test_exact();
    logic [8:0] set;
    start(1);
    traffic_mode = 2'd2;
    store_rate = 8'd128;
    replace_rate = 8'd16;
    step(300);
    issue_release(scope_0);
    issue_release(8'($urandom), 1'b0);
    step(100 + $urandom % 200);
    reset_mid_traffic(1'b0, 8'h0);
    wait_engine();

    // flush with stores still going, through the slice and a full walk
    flush = 1'b1;
    step(200);
    issue_release(scope_1);
    flush = 1'b0;
    make_exact();
    for (int n = 0; n < 4; n++) begin
      step(150);
      issue_release(active_scopes[8 * n +: 8]);
    end

    // a sync answer owed across a reset never sets exact
    traffic_mode = 2'd0;
    wait_drained();
    rpt_hold = 1'b1;
    exact_request();
    wait_pulses();
    step(4);
    reset_mid_traffic(1'b0, 8'h0);
    rpt_hold = 1'b0;
    wait_engine();
    slice_op(SLICE_SYNC, 9'h0, 4'h0, 2'h0, 8'h0, 1'b0);
    wait_drained();
    step(EXACT_LAG);
    if (sts_exact !== 1'b0) begin
      fail("exact set by a sync answer from before the reset");
    end
    issue_release(scope_2);

    // saturated counters cleared by the exact sweep: the clean scope sends no tag request
    set = 9'h0A7;
    for (int n = 0; n < 64; n++) begin
      slice_op(SLICE_STORE, set, 4'(n % 16), 2'(n / 16), 8'h0, 1'b1);
    end
    wait_drained();
    issue_release(scope_0);
    make_exact();
    issue_release(scope_0);
    if (dut_walk.size() != 0) begin
      fail("release of a clean scope after the exact sweep sent tag requests");
    end
    issue_release(scope_1);
    if (dut_walk.size() != 0) begin
      fail("release of a clean scope after the exact sweep sent tag requests");
    end

    // a request while exact is set, alone or beside a release: a store made once sts_exact, read from
    // the second cycle after the request, shows the bit is written back by the next release of its scope
    for (int k = 0; k < 4; k++) begin
      int n = 0;
      set = 9'(9'h0C5 + 9'(37 * k));
      slice_op(SLICE_REPLACE, set, 4'(3 + k), 2'h0, 8'(8'h5D + 8'(k)), 1'b0);
      wait_drained();
      if (sts_exact !== 1'b1) begin
        fail("sts_exact low before a second exact request");
      end
      if (k % 2 == 0) begin
        exact_request();
      end
      else begin
        release_with_exact(scope_2);
      end
      step();
      while (sts_exact !== 1'b1) begin
        step();
        if (++n > SWEEP_CYCLES + 400) give_up("sts_exact after a second exact request");
      end
      slice_op(SLICE_STORE, set, 4'(3 + k), 2'(k), 8'h0, 1'b1);
      wait_exact_settled();
      wait_release();
      wait_drained();
      issue_release(8'(8'h5D + 8'(k)));
    end

    // a release walking while an exact request is answered
    traffic_mode = 2'd2;
    step(300);
    traffic_mode = 2'd0;
    flush = 1'b1;
    while (dirty_count != 0) step();
    flush = 1'b0;
    issue_release(scope_3, 1'b0);
    step(3);
    exact_request();
    wait_exact_settled();
    wait_release();
    traffic_mode = 2'd2;
    step(400);
    issue_release(scope_3);
    issue_release(scope_0);

    // a second request meeting the answer to the first, at each offset
    traffic_mode = 2'd0;
    flush = 1'b1;
    while (dirty_count != 0) step();
    flush = 1'b0;
    wait_release();
    for (int k = 0; k < 6; k++) begin
      rpt_hold = 1'b1;
      issue_release(active_scopes[8 * (k % 4) +: 8], 1'b0);
      wait_pulses();
      rpt_hold = 1'b0;
      step(k);
      exact_request();
      wait_exact_settled();
      wait_release();
      rpt_hold = 1'b1;
      exact_request();
      wait_pulses();
      rpt_hold = 1'b0;
      step(k);
      issue_release(active_scopes[8 * (k % 4) +: 8], 1'b0);
      wait_exact_settled();
      wait_release();
    end

    // the first and last scope rows
    make_exact();
    for (int n = 0; n < 24; n++) begin
      slice_op(SLICE_REPLACE, 9'(n * 21), 4'(n), 2'h0, (n % 2) ? 8'hFF : 8'h00, 1'b0);
      slice_op(SLICE_STORE, 9'(n * 21), 4'(n), 2'(n), 8'h0, 1'b1);
    end
    wait_drained();
    step(60);
    issue_release(8'hFF);
    issue_release(8'h00);
    sync_rules();
    finish_bench();
  endtask

  // the section Sync answers and ordering, case by case
  task automatic sync_rules();
    int offsets [5] = '{1, 2, 9, 120, 240};
    int sweep_offsets [3] = '{0, 100, 250};
    int unsigned pulses_before;
    logic [7:0] scope = scope_2;

    // a release and an exact request in one cycle, exact clear: a full walk, then the exact sweep
    flush_slice();
    reset_mid_traffic(1'b0, 8'h0);
    wait_engine();
    step(4);
    release_with_exact(scope);
    wait_release();
    wait_exact_settled();
    if (dut_walk.size() != 512) begin
      fail($sformatf("release met by an exact request with exact clear walked %0d sets, 512 expected", dut_walk.size()));
    end
    expect_exact_set("a release and an exact request in one cycle");

    // the same with exact set: the walk sees the counters from before the sweep
    for (int n = 0; n < 12; n++) begin
      slice_op(SLICE_REPORT, 9'(41 * n), 4'h0, 2'h0, scope, 1'b1);
    end
    wait_drained();
    release_with_exact(scope);
    wait_release();
    wait_exact_settled();
    if (dut_walk.size() < 12) begin
      fail($sformatf("release met by an exact request walked %0d sets, the 12 counted ones expected", dut_walk.size()));
    end
    expect_exact_set("a release and an exact request in one cycle, exact set");

    // a second request while the first is outstanding: merged, no pulse
    pulses_before = pulses;
    rpt_hold = 1'b1;
    exact_request();
    wait_pulses();
    step(10);
    exact_request();
    step(10);
    rpt_hold = 1'b0;
    wait_exact_settled();
    step(8);
    if (pulses != pulses_before + 1) begin
      fail("an exact request made while one was outstanding sent its own pulse");
    end

    // a second request while the exact sweep runs: merged, no pulse
    foreach (offsets[k]) begin
      pulses_before = pulses;
      exact_request();
      wait_exact_answer();
      step(offsets[k]);
      exact_request();
      wait_exact_settled();
      step(8);
      if (pulses != pulses_before + 1) begin
        fail($sformatf("an exact request %0d cycles into the exact sweep sent its own pulse", offsets[k]));
      end
      expect_exact_set("an exact request merged into the running sweep");
    end

    // an exact request during the initialization sweep is held until the sweep ends
    foreach (sweep_offsets[k]) begin
      reset_mid_traffic(1'b0, 8'h0);
      step(sweep_offsets[k]);
      exact_request();
      wait_engine();
      wait_exact_settled();
      expect_exact_set($sformatf("an exact request %0d cycles into the initialization sweep", sweep_offsets[k]));
    end

    // both held through the sweep, in one cycle: the release's answer starts a full walk, exact waits
    rpt_hold = 1'b1;
    reset_mid_traffic(1'b0, 8'h0);
    step(30);
    release_with_exact(scope);
    wait_engine();
    wait_pulses();
    answer_one();
    wait_release();
    step(20);
    if (dut_walk.size() != 512 || sts_exact !== 1'b0) begin
      fail($sformatf("first answer after a release and an exact request held in one cycle: %0d sets walked, sts_exact %b",
                     dut_walk.size(), sts_exact));
    end
    rpt_hold = 1'b0;
    wait_exact_settled();
    expect_exact_set("a release and an exact request held through the initialization sweep");

    // exact request and release nearby
    make_exact();
    for (int k = -6; k <= 6; k++) begin
      bit exact_first;
      int unsigned requests_before;
      if (k == 0) continue;
      for (int n = 0; n < 3; n++) begin
        slice_op(SLICE_REPORT, 9'(97 * n + k + 6), 4'h0, 2'h0, scope, 1'b1);
      end
      wait_drained();
      rpt_hold = 1'b1;
      if (k > 0) begin
        exact_request();
        step(k - 1);
        issue_release(scope, 1'b0);
      end
      else begin
        issue_release(scope, 1'b0);
        step(-k - 1);
        exact_request();
      end
      wait_pulses();
      exact_first = !pulsed[0].is_release;
      $display("cycle %0d: exact request %0d cycles %s the release: %s pulse first", cycle, (k > 0) ? k : -k,
               string'((k > 0) ? "before" : "after"), string'(exact_first ? "the exact request's" : "the release's"));
      requests_before = tag_requests;
      answer_one();
      step(24);
      if (exact_first && (rpt_ready !== 1'b0 || tag_requests != requests_before)) begin
        fail("the first sync answer did not start the exact sweep of the exact request pulsed first");
      end
      if (!exact_first && tag_requests - requests_before < 3) begin
        fail($sformatf("the first sync answer led to %0d tag requests, a walk of the release pulsed first expected",
                       tag_requests - requests_before));
      end
      rpt_hold = 1'b0;
      wait_release();
      wait_exact_settled();
      expect_exact_set("an exact request and a release a few cycles apart");
    end

    // a decrement at zero cancels the outstanding request: the next one sends its own pulse, and a
    // release behind it is a third purpose
    pulses_before = pulses;
    rpt_hold = 1'b1;
    slice_op(SLICE_REPORT, 9'h012, 4'h0, 2'h0, 8'h44, 1'b0);
    step(4);
    exact_request();
    wait_pulses();
    answer_one();
    step(EXACT_LAG);
    if (sts_exact !== 1'b0) begin
      fail("sts_exact high after a decrement at zero");
    end
    exact_request();
    step(8);
    issue_release(scope, 1'b0);
    wait_pulses();
    rpt_hold = 1'b0;
    wait_release();
    wait_exact_settled();
    if (pulses != pulses_before + 3) begin
      fail($sformatf("cancelled request, new request and release sent %0d pulses, 3 expected", pulses - pulses_before));
    end
    if (dut_walk.size() != 0) begin
      fail($sformatf("release behind the exact sweep walked %0d sets", dut_walk.size()));
    end
    expect_exact_set("an exact request made after a cancelled one");
  endtask

  function automatic bit same_sets(input logic [8:0] a [$], input logic [8:0] b [$]);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[n]) begin
      if (a[n] != b[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic test_saturation();
    int n = 0;
    logic [31:0] word;
    logic [8:0] expected [$];
    start(0);
    while (1) begin
      word = script[n];
      n++;
      case (word[31:28])
        SCRIPT_REPORT: slice_op(SLICE_REPORT, word[8:0], 4'h0, 2'h0, word[16:9], word[17]);
        SCRIPT_EXACT: begin
          if (!rpt_hold) wait_drained();
          exact_request(word[0]);
          if (word[1]) begin
            wait_exact_answer();
            step(20);
            exact_request();
          end
        end
        SCRIPT_RELEASE_EXACT: begin
          if (!rpt_hold) wait_drained();
          release_with_exact(word[7:0]);
        end
        SCRIPT_PASS_ONE: begin
          // and let it take effect
          answer_one();
          step(EXACT_LAG);
        end
        SCRIPT_RELEASE: begin
          if (!rpt_hold) wait_drained();
          issue_release(word[7:0], 1'b0);
        end
        SCRIPT_WAIT: step(int'(word[15:0]));
        SCRIPT_EXPECT_EXACT: begin
          wait_drained();
          wait_exact_settled();
          step(EXACT_LAG + 2);
          if (sts_exact !== word[0] || model_exact !== word[0]) begin
            fail($sformatf("script word %0d: sts_exact %b, bench model %b, reference model %b",
                           n - 1, sts_exact, model_exact, word[0]));
          end
        end
        SCRIPT_HOLD: rpt_hold = word[0];
        SCRIPT_WAIT_PULSE: wait_pulses();
        SCRIPT_STRAY_SYNC: slice_op(SLICE_SYNC, 9'h0, 4'h0, 2'h0, 8'h0, 1'b0);
        SCRIPT_RESET: begin
          reset_mid_traffic(1'b0, 8'h0);
          if (word[0]) begin
            step(100);
            if (!word[1]) begin
              exact_request();
            end
            else if (word[3:2] == 2'd1) begin
              exact_request();
              step(29);
              issue_release(word[15:8], 1'b0);
            end
            else if (word[3:2] == 2'd2) begin
              issue_release(word[15:8], 1'b0);
              step(29);
              exact_request();
            end
            else begin
              release_with_exact(word[15:8]);
            end
          end
          wait_engine();
        end
        SCRIPT_WAIT_DONE: begin
          wait_release();
          word = script[n];
          n++;
          expected.delete();
          for (int k = 0; k < int'(word[9:0]); k++) begin
            expected.push_back(script[n][8:0]);
            n++;
          end
          if (!same_sets(expected, model_walk)) begin
            fail($sformatf("script word %0d: the reference model flags %0d sets, the bench model %0d",
                           n, expected.size(), model_walk.size()));
          end
          if (!same_sets(expected, dut_walk)) begin
            fail($sformatf("script word %0d: the reference model flags %0d sets, the partition requested %0d",
                           n, expected.size(), dut_walk.size()));
          end
        end
        SCRIPT_END: break;
        default: begin
          fail($sformatf("script word %0d unknown: %08x", n - 1, word));
          break;
        end
      endcase
    end
    measure_visibility();
    measure_conflict_rate();
    finish_bench();
  endtask

  // the n-th set of the scope whose first counter lies in the bank
  function automatic logic [8:0] set_in_bank(input logic [7:0] scope, input int bank, input int n);
    int found = 0;
    for (int set = 0; set < 512; set++) begin
      if (key_bank(scope, 9'(set), 0) == bank) begin
        if (found == n) begin
          return 9'(set);
        end
        found++;
      end
    end
    fail($sformatf("bench: scope %02x has no set %0d in bank %0d", scope, n, bank));
    return 9'h0;
  endfunction

  // Four rows of other scopes, each installed by one dirty report and left dirty. The reports go one
  // at a time, so that no miss waits behind another and no victim is written back early.
  task automatic fill_row_buffer(input int bank, input logic [7:0] avoid);
    logic [7:0] scope;
    for (int n = 0; n < 4; n++) begin
      scope = 8'(8'h90 + 8'h0B * n + bank);
      if (scope == avoid) begin
        scope = scope + 8'h40;
      end
      slice_op(SLICE_REPORT, set_in_bank(scope, bank, n), 4'h0, 2'h0, scope, 1'b1);
      wait_drained();
      step(12);
    end
  endtask

  // Design review R12, the 7-cycle bound in its worst case: the filter clock stopped, and in both banks
  // of the key a row buffer miss whose victim is dirty. The clean report finds both counters at zero,
  // and the decrement at zero must reach sts_exact within VISIBLE_BOUND cycles.
  task automatic measure_visibility();
    logic [7:0] scope = 8'h6D;
    logic [8:0] set = 9'h123;
    int n = 0;
    make_exact();
    fill_row_buffer(key_bank(scope, set, 0), scope);
    fill_row_buffer(key_bank(scope, set, 1), scope);
    wait_drained();
    step(100);
    visible_armed = 1'b1;
    slice_op(SLICE_REPORT, set, 4'h0, 2'h0, scope, 1'b0);
    while (visible_latency == 0) begin
      step();
      if (++n > 100) give_up("sts_exact to fall after a decrement at zero");
    end
    visible_armed = 1'b0;
    $display("FIGURE exact_clear_latency %0d", visible_latency);
    issue_release(scope);
  endtask

  // Report acceptance with more than four scopes on one bank (section Report acceptance): six scopes
  // in turn on each bank, which must get one report in two cycles, and five in turn on one bank, which
  // get one in three. The second counters are spread so that no other bank serves five of the scopes.
  task automatic measure_conflict_rate();
    localparam int REPORTS = 400;
    logic [7:0] scope [6];
    logic [8:0] set [6];
    int second_use [8];
    int bank;
    int turn;
    int cycles_per_report;
    int pick;
    int found;
    int unsigned longest [2] = '{0, 0};
    wait_drained();
    for (int run = 0; run < 9; run++) begin
      bank = run % 8;
      turn = (run < 8) ? 6 : 5;
      cycles_per_report = (run < 8) ? TURN_CYCLES : CONFLICT_CYCLES;
      for (int b = 0; b < 8; b++) second_use[b] = 0;
      for (int n = 0; n < turn; n++) begin
        scope[n] = 8'(8'h13 + 8'h29 * n + 8'h05 * run);
        found = 0;
        for (int k = 0; !found && k < 64; k++) begin
          set[n] = set_in_bank(scope[n], bank, k);
          found = second_use[key_bank(scope[n], set[n], 1)] < 4;
        end
        second_use[key_bank(scope[n], set[n], 1)]++;
      end
      rate_offered = 0;
      rate_taken = 0;
      rate_window = 1'b1;
      for (int k = 0; k < REPORTS; k++) begin
        pick = k % turn;
        slice_op(SLICE_REPORT, set[pick], 4'h0, 2'h0, scope[pick], 1'b1);
      end
      wait_drained();
      rate_window = 1'b0;
      longest[run / 8] = later(longest[run / 8], rate_offered);
      if (rate_taken != REPORTS) begin
        fail($sformatf("bank %0d: %0d of %0d reports accepted while offered", bank, rate_taken, REPORTS));
      end
      if (rate_offered > cycles_per_report * REPORTS + CONFLICT_START) begin
        fail($sformatf("bank %0d, %0d scopes in turn: %0d reports took %0d cycles, %0d allowed", bank, turn,
                       REPORTS, rate_offered, cycles_per_report * REPORTS + CONFLICT_START));
      end
    end
    $display("FIGURE conflict_cycles_six_in_turn %0d", longest[0]);
    $display("FIGURE conflict_cycles_five_in_turn %0d", longest[1]);
  endtask

  task automatic test_backpressure();
    // tag latency, data latency, tagq, secq and wb ready patterns: one channel at a time, then together
    logic [2:0] phases [10][5] = '{
      '{3'd1, 3'd1, 3'd0, 3'd0, 3'd5},
      '{3'd1, 3'd1, 3'd0, 3'd0, 3'd1},
      '{3'd2, 3'd1, 3'd0, 3'd0, 3'd3},
      '{3'd1, 3'd2, 3'd0, 3'd5, 3'd0},
      '{3'd5, 3'd1, 3'd1, 3'd0, 3'd0},
      '{3'd3, 3'd5, 3'd0, 3'd0, 3'd6},
      '{3'd0, 3'd0, 3'd3, 3'd3, 3'd3},
      '{3'd4, 3'd5, 3'd5, 3'd2, 3'd4},
      '{3'd0, 3'd0, 3'd6, 3'd1, 3'd2},
      '{3'd5, 3'd5, 3'd2, 3'd6, 3'd1}};
    logic [7:0] scope;
    start(0);
    make_exact();
    store_rate = 8'd32;
    replace_rate = 8'd4;
    traffic_mode = 2'd2;
    for (int phase = 0; phase < 10; phase++) begin
      tag_latency = phases[phase][0];
      data_latency = phases[phase][1];
      tagq_ready_mode = phases[phase][2];
      secq_ready_mode = phases[phase][3];
      wb_ready_mode = phases[phase][4];
      for (int n = 0; n < 2; n++) begin
        // long runs of dirty sectors: ways 0, 4, 8 and 12 hold the first scope
        scope = active_scopes[8 * ((phase + n) % 4) +: 8];
        for (int k = 0; k < 48; k++) begin
          slice_op(SLICE_STORE, 9'($urandom % 64 + 64 * phase), 4'(4 * ($urandom % 4) + (phase + n) % 4), 2'(k), 8'h0, 1'b1);
        end
        step(20 + $urandom % 50);
        issue_release(scope);
      end
    end

    // a full walk under backpressure
    tag_latency = 3'd2;
    data_latency = 3'd2;
    tagq_ready_mode = 3'd2;
    secq_ready_mode = 3'd3;
    wb_ready_mode = 3'd1;
    reset_mid_traffic(1'b0, 8'h0);
    wait_engine();
    issue_release(scope_1);
    finish_bench();
  endtask

  task automatic test_reset();
    logic [7:0] scope;
    start(0);
    traffic_mode = 2'd2;
    store_rate = 8'd128;
    replace_rate = 8'd8;
    make_exact();
    for (int round = 0; round < 6; round++) begin
      scope = active_scopes[8 * (round % 4) +: 8];
      step(100 + $urandom % 100);
      issue_release(scope, 1'b0);
      tag_latency = 3'(1 + round % 5);
      data_latency = 3'(5 - round % 5);
      wb_ready_mode = 3'(round % 3);
      step(20 + $urandom % 300);
      // a release in the first cycle after the reset, or one after the sweep
      reset_mid_traffic(round % 2 == 0, scope);
      if (round == 3) begin
        // a second reset during the sweep
        step(40);
        reset_mid_traffic(1'b0, scope);
      end
      wait_engine();
      if (round % 2 == 1) begin
        issue_release(scope, 1'b0);
      end
      wait_release();
    end
    // resets 0 to 3 cycles after a sync answer, its marker waiting behind loaded bank queues
    for (int round = 0; round < 8; round++) begin
      int n = 0;
      scope = active_scopes[8 * (round % 4) +: 8];
      wait_release();
      load_bank(scope, 9'($urandom), 24);
      if (round % 2 == 0) begin
        issue_release(scope, 1'b0);
        while (!release_answered) begin
          step();
          if (++n > 2000) give_up("the sync answer of a release");
        end
      end
      else begin
        exact_request();
        while (exact_outstanding) begin
          step();
          if (++n > 2000) give_up("the sync answer of an exact request");
        end
      end
      step(round / 2);
      reset_mid_traffic(1'b0, scope);
      wait_engine();
      step(100);
    end

    // an exact request in the first cycle after the sweep
    traffic_mode = 2'd0;
    flush = 1'b1;
    while (dirty_count != 0) step();
    flush = 1'b0;
    reset_mid_traffic(1'b0, 8'h0);
    wait_engine();
    exact_request();
    wait_exact_settled();
    traffic_mode = 2'd2;
    step(300);
    issue_release(scope_0);
    finish_bench();
  endtask

  // The walk branch runs from a release command until cfg_idle_hold cycles after its cmd_done. A
  // stopped branch loads nothing, so a sector answer that no request asked for, sent in the first
  // cycle in which the branch must be stopped, leaves no trace at the ports. The slice never sends
  // such an answer, and here it only shows whether the branch has stopped.
  task automatic stray_answer_after_walk(input logic [7:0] scope, input int hold);
    int n = 0;
    logic [7:0] hold_before = cfg_idle_hold;
    cfg_idle_hold = 8'(hold);
    wait_drained();
    issue_release(scope, 1'b0);
    while (cmd_done !== 1'b1) begin
      step();
      if (++n > 20000) give_up("cmd_done before the stray sector answer");
    end

    // the operation is taken at the next edge and its answer is on secd_ one cycle later
    step((hold > 1) ? hold - 1 : 0);
    slice_op(SLICE_STRAY_SECTOR, 9'h1C5, 4'h9, 2'h2, 8'h0, 1'b0);
    for (int k = 0; k < 40; k++) begin
      if (wb_valid !== 1'b0 || secq_valid !== 1'b0 || tagq_valid !== 1'b0) begin
        fail($sformatf("a sector answer sent %0d cycles after cmd_done, with an idle hold of %0d, reached the walk branch",
                       (hold > 1) ? hold : 1, hold));
        break;
      end
      step();
    end
    cfg_idle_hold = hold_before;
    step(2);
  endtask

  task automatic test_disable();
    int n;
    start(255);
    make_exact();
    store_rate = 8'd200;
    traffic_mode = 2'd2;
    step(1200);

    // disable during a walk with many dirty sectors left
    issue_release(scope_0, 1'b0);
    n = 0;
    while (release_wbs < 40) begin
      step();
      if (++n > 4000) give_up("writebacks");
    end
    cfg_enable = 1'b0;
    wait_release();
    n = 0;
    while (!sts_idle) begin
      step();
      if (++n > 400) give_up("sts_idle");
    end
    step(100);
    exact_request();
    step(20);
    cfg_enable = 1'b1;
    step(100);
    issue_release(scope_0);

    // disable while a release waits for its sync answer in the slice
    rpt_hold = 1'b1;
    issue_release(scope_1, 1'b0);
    wait_pulses();
    cfg_enable = 1'b0;
    step(30);
    rpt_hold = 1'b0;
    wait_release();
    while (!sts_idle) step();
    step(50);
    cfg_enable = 1'b1;
    step(60);

    // disable with nothing outstanding
    traffic_mode = 2'd0;
    cfg_enable = 1'b0;
    step(200);
    cfg_enable = 1'b1;
    step(20);
    issue_release(scope_1);
    make_exact();
    issue_release(scope_2);

    // the walk branch stops when its idle hold runs out
    stray_answer_after_walk(scope_3, 255);
    stray_answer_after_walk(scope_0, 7);
    issue_release(scope_1);
    finish_bench();
  endtask

  // a read of counters left by reports: every bank of the group must compare its own row
  task automatic bist_filter_read_op(input int group, input int address, input bit data, input bit fails);
    bist_filter_read = 1'b1;
    bist_filter_fails = fails;
    bist_op(group, 1'b0, address, data);
    bist_filter_read = 1'b0;
  endtask

  // raw dirty reports until rows other than the scope's have pushed it out of the bank's row buffer
  task automatic evict_rows(input int bank, input logic [7:0] scope);
    int n = 0;
    while (n < 6) begin
      logic [7:0] other = 8'($urandom);
      logic [8:0] set = 9'($urandom);
      if (other != scope && key_bank(other, set, 0) == bank) begin
        slice_op(SLICE_REPORT, set, 4'h0, 2'h0, other, 1'b1);
        n++;
      end
    end
  endtask

  task automatic test_bist_filter();
    logic [7:0] scope;
    logic [8:0] set;
    bit covered [8];
    int found;

    // one bank of each pair holds a counted row, its partner none: the read must fail
    for (int bank = 0; bank < 8; bank++) begin
      found = 0;
      while (!found) begin
        scope = 8'($urandom);
        set = 9'($urandom);
        found = key_bank(scope, set, 0) == bank && key_bank(scope, set, 1) / 2 != bank / 2;
      end
      for (int n = 0; n < 3; n++) begin
        slice_op(SLICE_REPORT, set, 4'h0, 2'h0, scope, 1'b1);
      end
      evict_rows(bank, scope);
      wait_drained();
      step(20);
      bist_mode = 1'b1;
      step(4);
      bist_filter_read_op(bank / 2, int'(scope), 1'b0, 1'b1);
      leave_bist();
    end

    // every counter of one row at 15 in all eight banks: reads of ones pass, of zeros fail
    scope = 8'hB6;
    for (int bank = 0; bank < 8; bank++) covered[bank] = 1'b0;
    for (int group = 0; group < 32; group++) begin
      int first = key_bank(scope, 9'(16 * group), 0);
      int second = key_bank(scope, 9'(16 * group), 1);
      if (!covered[first] || !covered[second]) begin
        covered[first] = 1'b1;
        covered[second] = 1'b1;
        for (int n = 0; n < 15 * 16; n++) begin
          slice_op(SLICE_REPORT, 9'(16 * group + n % 16), 4'h0, 2'h0, scope, 1'b1);
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (!covered[bank]) begin
        fail($sformatf("bench: no group of scope %02x reaches bank %0d", scope, bank));
      end
      evict_rows(bank, scope);
    end
    wait_drained();
    step(20);
    bist_mode = 1'b1;
    step(4);
    for (int group = 0; group < 4; group++) begin
      bist_filter_read_op(group, int'(scope), 1'b1, 1'b0);
    end
    step(BIST_FAIL_BOUND + 2);
    bist_filter_read_op(2, int'(scope), 1'b0, 1'b1);
    leave_bist();
  endtask

  // memory fault sessions
  task automatic bist_fault_sessions();
    bit alone;
    bit shown [MEMORIES];
    int memories_shown = 0;
    int groups_shown = 0;
    int memories_faulted = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      shown[m] = 1'b0;
    end
    foreach (faults[n]) begin
      int group = memory_group(faults[n].memory);
      int word = (faults[n].word < 0) ? 0 : faults[n].word;
      logic value = faults[n].value;
      // sole fault in the word
      alone = 1'b1;
      foreach (faults[k]) begin
        if (faults[k].memory != faults[n].memory && memory_group(faults[k].memory) == group
            && (faults[k].word < 0 || faults[k].word == word)) begin
          alone = 1'b0;
        end
      end
      bist_mode = 1'b1;
      step(4);
      // passing read, then failing read
      bist_op(group, 1'b1, word, value);
      bist_op(group, 1'b0, word, value);
      step(BIST_FAIL_BOUND + 2);
      bist_op(group, 1'b1, word, !value);
      bist_op(group, 1'b0, word, !value);
      step(BIST_FAIL_BOUND + 2);
      if (bist_fail !== 1'b1) begin
        fail($sformatf("BIST passed a read of word %0d of group %0d with bit %0d of %s stuck at %0d",
                       word, group, faults[n].bit_index, memory_name(faults[n].memory), value));
      end
      else if (alone) begin
        shown[faults[n].memory] = 1'b1;
      end
      $display("fault: %s bit %0d stuck at %0d, word %0d: bist_fail %b%s", memory_name(faults[n].memory),
               faults[n].bit_index, value, word, bist_fail, string'(alone ? "" : ", other faults in the word"));
      leave_bist();
    end
    for (int group = 0; group < 5; group++) begin
      bit faulted = 1'b0;
      foreach (faults[n]) begin
        faulted |= memory_group(faults[n].memory) == group;
      end
      if (faulted) begin
        bist_mode = 1'b1;
        step(4);
        march(group);
        step(BIST_FAIL_BOUND + 2);
        if (bist_fail !== 1'b1) begin
          fail($sformatf("March C- passed group %0d with a fault in it", group));
        end
        else begin
          groups_shown++;
        end
        leave_bist();
      end
    end
    for (int m = 0; m < MEMORIES; m++) begin
      bit faulted = 1'b0;
      foreach (faults[n]) begin
        faulted |= faults[n].memory == m;
      end
      memories_faulted += faulted;
      memories_shown += shown[m];
    end
    $display("FIGURE bist_fault_memories %0d", memories_shown);
    $display("FIGURE bist_fault_groups %0d", groups_shown);
    $display("cycle %0d: %0d of %0d faulted memories failed BIST alone, March C- failed %0d faulted groups",
             cycle, memories_shown, memories_faulted, groups_shown);
    if (fault_end_ns == 0.0) begin
      fail("bench: +mem_fault without +mem_fault_end_ns leaves the faults in the functional checks");
    end
    else if ($realtime >= fault_end_ns) begin
      fail($sformatf("bench: the fault sessions ran to %0.1f ns, past +mem_fault_end_ns", $realtime));
    end
    while ($realtime < fault_end_ns + 4 * period_ns) begin
      step();
    end
    $display("cycle %0d: faults over, functional checks follow", cycle);
  endtask

  task automatic test_bist();
    start(3);
    if (faults.size() != 0) begin
      bist_fault_sessions();
    end
    test_bist_filter();
    store_rate = 8'd96;
    traffic_mode = 2'd2;
    make_exact();
    step(300);
    wait_release();
    bist_mode = 1'b1;
    step(4);
    for (int group = 0; group < 5; group++) begin
      march(group);
    end
    leave_bist();
    issue_release(scope_0);

    // a failing read in each group; the writeback group decodes six address bits
    for (int group = 0; group < 5; group++) begin
      bist_mode = 1'b1;
      step(4);
      bist_op(group, 1'b1, 9, 1'b1);
      bist_op(group, 1'b1, 10, 1'b0);
      bist_op(group, 1'b0, 9, 1'b1);
      bist_op(group, 1'b0, 10, 1'b0);

      // reads right before and after writes of other words
      bist_op(group, 1'b0, 9, 1'b1);
      bist_op(group, 1'b1, 10, 1'b0);
      bist_op(group, 1'b1, 11, 1'b0);
      bist_op(group, 1'b0, 9, 1'b1);
      bist_op(group, 1'b1, 11, 1'b0);
      if (group == 4) begin
        bist_op(group, 1'b1, 8'h49, 1'b0);
        bist_op(group, 1'b0, 8'h89, 1'b0);
        bist_op(group, 1'b0, 8'hC9, 1'b0);
      end
      step(6);
      bist_op(group, 1'b0, 10, 1'b1);
      step(2);
      leave_bist();
    end

    // reads in the last cycle of memory BIST, passing and failing. No report is offered, so that
    // nothing but BIST and the sweep after it keeps the filter branch running.
    traffic_mode = 2'd0;
    wait_drained();
    for (int group = 0; group < 5; group++) begin
      bist_last_read(group, 1'b1);
      bist_last_read(group, 1'b0);
    end

    // failing reads in the last cycle again, with no idle hold: nothing but BIST and the sweep then
    // keeps either clock branch running
    cfg_idle_hold = 8'd0;
    step(2);
    for (int group = 0; group < 5; group++) begin
      bist_last_read_fails(group);
    end
    cfg_idle_hold = 8'd3;
    traffic_mode = 2'd2;
    make_exact();
    step(200);
    issue_release(scope_0);
    finish_bench();
  endtask

  task automatic test_blocking();
    int stores = 0;
    int unsigned blocked_before;
    int unsigned rate;
    logic [7:0] scope;
    start();
    make_exact();

    // one dirty sector per flagged set
    for (int set = 0; set < 512; set++) begin
      slice_op(SLICE_STORE, 9'(set), 4'h0, 2'(set), 8'h0, 1'b1);
    end
    wait_drained();
    issue_release(scope_0);
    rate = release_wbs * 1000 / (release_last_wb - release_first_wb + 1);
    $display("FIGURE wb_per_kcycle_one_sector %0d", rate);
    if (release_wbs != 512) begin
      fail($sformatf("one dirty sector per set: %0d writebacks, 512 expected", release_wbs));
    end
    else if (rate < 950) begin
      fail("one dirty sector per flagged set: fewer than 950 writebacks per 1,000 cycles within the release");
    end

    // stores and replacements between sector data and writeback
    data_latency = 3'd3;
    wb_ready_mode = 3'd4;
    for (int set = 0; set < 48; set++) begin
      slice_op(SLICE_STORE, 9'(set), 4'h0, 2'(set), 8'h0, 1'b1);
      slice_op(SLICE_STORE, 9'(set), 4'h4, 2'(set + 1), 8'h0, 1'b1);
    end
    wait_drained();
    blocked_before = op_blocked_cycles;
    issue_release(scope_0, 1'b0);
    while (release_outstanding) begin
      step();
      if (secd_valid && secd_mask != 32'h0 && stores < 40) begin
        scope = (stores % 3 == 2) ? scope_1 : scope_0;
        slice_op(stores % 3 == 2 ? SLICE_REPLACE : SLICE_STORE, secd_set, secd_way, 2'($urandom), scope, 1'b1);
        stores++;
      end
    end
    wait_drained();
    if (op_blocked_cycles == blocked_before) begin
      fail("bench: no store or replacement waited for a writeback");
    end
    issue_release(scope_0);
    issue_release(scope_1);
    finish_bench();
  endtask

  task automatic test_random();
    logic [2:0] light [5] = '{3'd0, 3'd1, 3'd2, 3'd3, 3'd5};
    scan_in = 8'hA5;
    start(0);
    traffic_mode = 2'd2;
    for (int round = 0; round < 80; round++) begin
      tag_latency = 3'($urandom % 6);
      data_latency = 3'($urandom % 6);
      tagq_ready_mode = light[$urandom % 5];
      secq_ready_mode = light[$urandom % 5];
      wb_ready_mode = light[$urandom % 5];
      store_rate = 8'($urandom % 96);
      replace_rate = 8'($urandom % 32);
      rpt_queue_depth = 7'(1 + $urandom % 16);
      scan_in = 8'($urandom);
      case ($urandom % 8)
        0: make_exact();
        1: begin
          issue_release(8'($urandom), 1'b0);
          step($urandom % 200);
          reset_mid_traffic($urandom % 2, active_scopes[7:0]);
          wait_engine();
        end
        2: begin
          cfg_enable = 1'b0;
          step($urandom % 300);
          cfg_enable = 1'b1;
          step(ENABLE_GRACE + 1);
        end
        3: begin
          wait_release();
          wait_exact_settled();
          slice_op(SLICE_SYNC, 9'h0, 4'h0, 2'h0, 8'h0, 1'b0);
          wait_drained();
        end
        4: begin
          // exact request, then release
          wait_release();
          flush_slice();
          exact_request();
          step($urandom % 5);
          issue_release(active_scopes[8 * ($urandom % 4) +: 8], 1'b0);
          wait_exact_settled();
          traffic_mode = 2'd2;
        end
        5: begin
          // release, then exact request
          wait_release();
          flush_slice();
          issue_release(active_scopes[8 * ($urandom % 4) +: 8], 1'b0);
          step($urandom % 5);
          exact_request();
          wait_release();
          wait_exact_settled();
          traffic_mode = 2'd2;
        end
        default: step($urandom % 100);
      endcase
      issue_release(active_scopes[8 * ($urandom % 4) +: 8], $urandom % 4 != 0);
      step($urandom % 60);
    end
    finish_bench();
  endtask

  initial begin
    int seed = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    read_faults();
    scope_0 = active_scopes[7:0];
    scope_1 = active_scopes[15:8];
    scope_2 = active_scopes[23:16];
    scope_3 = active_scopes[31:24];

    // the bench's hash against the reference model's table
    $readmemh("tests/cases/hash_table.hex", hash_file);
    for (int scope = 0; scope < 256; scope++) begin
      for (int group = 0; group < 32; group++) begin
        if (hash_file[32 * scope + group] !== {2'b00, group_hash(8'(scope), 5'(group))}) begin
          fail($sformatf("hash of scope %02x group %0d: bench %04x, reference model %04x", scope, group,
                         group_hash(8'(scope), 5'(group)), hash_file[32 * scope + group]));
        end
      end
    end

    case (test_name)
      "workload":    begin watchdog_cycles = 14000; test_workload(); end
      "report_only": begin watchdog_cycles = 14000; test_report_only(); end
      "idle":        begin watchdog_cycles = 6000;  test_idle(); end
      "ordering":    begin watchdog_cycles = 40000; test_ordering(); end
      "exact":       begin watchdog_cycles = 30000; test_exact(); end
      "saturation":  begin
        watchdog_cycles = 40000;
        $readmemh("tests/cases/filter_directed.hex", script);
        test_saturation();
      end
      "backpressure": begin watchdog_cycles = 40000; test_backpressure(); end
      "reset":       begin watchdog_cycles = 30000; test_reset(); end
      "disable":     begin watchdog_cycles = 30000; test_disable(); end
      "bist":        begin watchdog_cycles = 60000; test_bist(); end
      "blocking":    begin watchdog_cycles = 20000; test_blocking(); end
      "random":      begin watchdog_cycles = 200000; test_random(); end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
