// Release engine partition for one L2 slice
module rel_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // release command from the top
  input  logic         cmd_valid,
  input  logic [7:0]   cmd_scope,
  output logic         cmd_done,

  // configuration from the top
  input  logic         cfg_enable,
  input  logic         cfg_exact_req,
  input  logic [7:0]   cfg_idle_hold,

  // status to the top
  output logic         sts_exact,
  output logic         sts_idle,
  output logic         sts_rpt_event,
  output logic         sts_wb_event,

  // memory BIST command port
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic [2:0]   bist_group,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail,

  // slice edge: reports
  input  logic         rpt_valid,
  input  logic         rpt_dirty,
  input  logic         rpt_sync,
  input  logic [7:0]   rpt_scope,
  input  logic [8:0]   rpt_set,
  output logic         rpt_ready,
  output logic         rpt_sync_req,

  // slice edge: tag request and response
  output logic         tagq_valid,
  output logic [8:0]   tagq_set,
  input  logic         tagq_ready,
  input  logic         tagr_valid,
  input  logic [127:0] tagr_scope,
  input  logic [63:0]  tagr_dirty,

  // slice edge: sector request and data
  output logic         secq_valid,
  output logic [8:0]   secq_set,
  output logic [3:0]   secq_way,
  output logic [1:0]   secq_sector,
  input  logic         secq_ready,
  input  logic         secd_valid,
  input  logic [8:0]   secd_set,
  input  logic [3:0]   secd_way,
  input  logic [1:0]   secd_sector,
  input  logic [255:0] secd_data,
  input  logic [31:0]  secd_mask,

  // slice edge: writeback
  output logic         wb_valid,
  output logic [8:0]   wb_set,
  output logic [3:0]   wb_way,
  output logic [1:0]   wb_sector,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_strb,
  input  logic         wb_ready,

  output logic         eng_active
);

  logic            clk_filter;
  logic            clk_walk;
  logic            reset;
  logic            reset_now;

  logic            release_start;
  logic [7:0]      command_scope;
  logic [7:0]      release_scope;
  logic            exact;
  logic            exact_live_next;
  logic            exact_request;
  logic            exact_cancel;
  logic            report_block;
  logic            report_buffered;
  logic            report_owed;
  logic            exact_marker;
  logic            exact_start;
  logic            exact_sweep_done;
  logic            sweep_valid;
  logic [7:0]      sweep_address;
  logic            sweep_accept;
  logic            filter_busy;
  logic            walk_done;

  logic            item_valid;
  logic [7:0]      item_banks;
  logic [7:0]      item_first;
  logic [1:0]      item_op;
  logic [7:0]      item_scope;
  logic [3:0]      item_counter_first;
  logic [3:0]      item_counter_second;
  logic            item_accept;
  logic            probe_issued;
  logic            queues_empty;

  logic [7:0]      next_valid;
  logic [7:0][1:0] next_op;
  logic [7:0][7:0] next_scope;
  logic [7:0][3:0] next_counter;
  logic [7:0]      op_ready;
  logic [7:0]      bank_busy;
  logic [7:0]      probe_valid;
  logic [7:0][15:0] probe_nonzero;
  logic [7:0]      underflow;
  logic [7:0]      sram_enable;
  logic [7:0]      sram_write;
  logic [7:0][7:0] sram_address;
  logic [7:0][63:0] sram_write_data;
  logic [7:0][63:0] sram_read_data;

  logic            credit_available;
  logic            credit_take;
  logic            buffer_empty;
  logic            ram_write_enable;
  logic [5:0]      ram_write_address;
  logic [4:0][63:0] ram_write_data;
  logic            ram_read_enable;
  logic [5:0]      ram_read_address;
  logic [4:0][63:0] ram_read_data;

  logic            bist_active;
  logic [7:0]      bank_bist_enable;
  logic            wb_bist_enable;
  logic            bist_write_op;
  logic [7:0]      bist_address;
  logic            bist_background;
  logic [7:0]      bank_bist_error;
  logic [4:0]      wb_bist_error;

  // The flow stitches the scan chains.
  assign scan_out = 8'd0;

  // Control and clock branches
  slice_ctrl u_slice_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clk_filter       (clk_filter),
    .clk_walk         (clk_walk),
    .reset            (reset),
    .reset_now        (reset_now),
    .cmd_valid        (cmd_valid),
    .cmd_scope        (cmd_scope),
    .cmd_done         (cmd_done),
    .cfg_enable       (cfg_enable),
    .cfg_exact_req    (cfg_exact_req),
    .cfg_idle_hold    (cfg_idle_hold),
    .sts_exact        (sts_exact),
    .exact            (exact),
    .sts_idle         (sts_idle),
    .sts_wb_event     (sts_wb_event),
    .eng_active       (eng_active),
    .bist_mode        (bist_mode),
    .bist_valid       (bist_valid),
    .bist_group       (bist_group),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_fail        (bist_fail),
    .bist_active      (bist_active),
    .bank_bist_enable (bank_bist_enable),
    .wb_bist_enable   (wb_bist_enable),
    .bist_write_op    (bist_write_op),
    .bist_address     (bist_address),
    .bist_background  (bist_background),
    .bank_bist_error  (bank_bist_error),
    .wb_bist_error    (wb_bist_error),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .release_start    (release_start),
    .release_scope    (command_scope),
    .exact_request    (exact_request),
    .exact_cancel     (exact_cancel),
    .exact_live_next  (exact_live_next),
    .report_block     (report_block),
    .report_buffered  (report_buffered),
    .report_owed      (report_owed),
    .exact_marker     (exact_marker),
    .exact_start      (exact_start),
    .exact_sweep_done (exact_sweep_done),
    .sweep_valid      (sweep_valid),
    .sweep_address    (sweep_address),
    .sweep_accept     (sweep_accept),
    .filter_busy      (filter_busy),
    .underflow        (underflow),
    .walk_done        (walk_done)
  );

  // Report intake
  rpt_in u_rpt_in (
    .clk                 (clk),
    .clk_filter          (clk_filter),
    .reset               (reset),
    .reset_now           (reset_now),
    .rpt_valid           (rpt_valid),
    .rpt_dirty           (rpt_dirty),
    .rpt_sync            (rpt_sync),
    .rpt_scope           (rpt_scope),
    .rpt_set             (rpt_set),
    .rpt_ready           (rpt_ready),
    .rpt_sync_req        (rpt_sync_req),
    .sts_rpt_event       (sts_rpt_event),
    .report_block        (report_block),
    .eng_active          (eng_active),
    .exact               (exact),
    .release_request     (release_start),
    .release_scope       (release_scope),
    .exact_request       (exact_request),
    .exact_cancel        (exact_cancel),
    .item_valid          (item_valid),
    .item_banks          (item_banks),
    .item_first          (item_first),
    .item_op             (item_op),
    .item_scope          (item_scope),
    .item_counter_first  (item_counter_first),
    .item_counter_second (item_counter_second),
    .item_accept         (item_accept),
    .probe_issued        (probe_issued),
    .exact_marker        (exact_marker),
    .exact_start         (exact_start),
    .exact_sweep_done    (exact_sweep_done),
    .sweep_valid         (sweep_valid),
    .sweep_address       (sweep_address),
    .sweep_accept        (sweep_accept),
    .buffered            (report_buffered),
    .owed                (report_owed),
    .exact_live_next     (exact_live_next)
  );

  // Bank queues
  bank_xbar u_bank_xbar (
    .clk                 (clk_filter),
    .reset               (reset),
    .item_valid          (item_valid),
    .item_banks          (item_banks),
    .item_first          (item_first),
    .item_op             (item_op),
    .item_scope          (item_scope),
    .item_counter_first  (item_counter_first),
    .item_counter_second (item_counter_second),
    .item_accept         (item_accept),
    .next_valid          (next_valid),
    .next_op             (next_op),
    .next_scope          (next_scope),
    .next_counter        (next_counter),
    .op_ready            (op_ready),
    .empty               (queues_empty)
  );

  assign filter_busy = ~queues_empty | (|bank_busy);

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_ctrl u_bank_ctrl (
      .clk             (clk_filter),
      .reset           (reset),
      .test_mode       (test_mode),
      .next_valid      (next_valid[b]),
      .next_op         (next_op[b]),
      .next_scope      (next_scope[b]),
      .next_counter    (next_counter[b]),
      .op_ready        (op_ready[b]),
      .sram_enable     (sram_enable[b]),
      .sram_write      (sram_write[b]),
      .sram_address    (sram_address[b]),
      .sram_write_data (sram_write_data[b]),
      .sram_read_data  (sram_read_data[b]),
      .probe_valid     (probe_valid[b]),
      .probe_nonzero   (probe_nonzero[b]),
      .underflow       (underflow[b]),
      .busy            (bank_busy[b])
    );
  end

  rel_sram_256x64 u_bank0 (
    .clk          (clk_filter),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0]),
    .bist_mode    (bist_active),
    .bist_enable  (bank_bist_enable[0]),
    .bist_write   (bist_write_op),
    .bist_address (bist_address),
    .bist_data    (bist_background),
    .bist_error   (bank_bist_error[0])
  );

  rel_sram_256x64 u_bank1 (
    .clk          (clk_filter),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1]),
    .bist_mode    (bist_active),
    .bist_enable  (bank_bist_enable[1]),
    .bist_write   (bist_write_op),
    .bist_address (bist_address),
    .bist_data    (bist_background),
    .bist_error   (bank_bist_error[1])
  );

  rel_sram_256x64 u_bank2 (
    .clk          (clk_filter),
    .chip_enable  (sram_enable[2]),
    .write_enable (sram_write[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data[2]),
    .read_data    (sram_read_data[2]),
    .bist_mode    (bist_active),
    .bist_enable  (bank_bist_enable[2]),
    .bist_write   (bist_write_op),
    .bist_address (bist_address),
    .bist_data    (bist_background),
    .bist_error   (bank_bist_error[2])
  );

  rel_sram_256x64 u_bank3 (
    .clk          (clk_filter),
    .chip_enable  (sram_enable[3]),
    .write_enable (sram_write[3]),
    .address      (sram_address[3]),
    .write_data   (sram_write_data[3]),
    .read_data    (sram_read_data[3]),
    .bist_mode    (bist_active),
    .bist_enable  (bank_bist_enable[3]),
    .bist_write   (bist_write_op),
    .bist_address (bist_address),
    .bist_data    (bist_background),
    .bist_error   (bank_bist_error[3])
  );

  rel_sram_256x64 u_bank4 (
    .clk          (clk_filter),
    .chip_enable  (sram_enable[4]),
    .write_enable (sram_write[4]),
    .address      (sram_address[4]),
    .write_data   (sram_write_data[4]),
    .read_data    (sram_read_data[4]),
    .bist_mode    (bist_active),
    .bist_enable  (bank_bist_enable[4]),
    .bist_write   (bist_write_op),
    .bist_address (bist_address),
    .bist_data    (bist_background),
    .bist_error   (bank_bist_error[4])
  );

  rel_sram_256x64 u_bank5 (
    .clk          (clk_filter),
    .chip_enable  (sram_enable[5]),
    .write_enable (sram_write[5]),
    .address      (sram_address[5]),
    .write_data   (sram_write_data[5]),
    .read_data    (sram_read_data[5]),
    .bist_mode    (bist_active),
    .bist_enable  (bank_bist_enable[5]),
    .bist_write   (bist_write_op),
    .bist_address (bist_address),
    .bist_data    (bist_background),
    .bist_error   (bank_bist_error[5])
  );

  rel_sram_256x64 u_bank6 (
    .clk          (clk_filter),
    .chip_enable  (sram_enable[6]),
    .write_enable (sram_write[6]),
    .address      (sram_address[6]),
    .write_data   (sram_write_data[6]),
    .read_data    (sram_read_data[6]),
    .bist_mode    (bist_active),
    .bist_enable  (bank_bist_enable[6]),
    .bist_write   (bist_write_op),
    .bist_address (bist_address),
    .bist_data    (bist_background),
    .bist_error   (bank_bist_error[6])
  );

  rel_sram_256x64 u_bank7 (
    .clk          (clk_filter),
    .chip_enable  (sram_enable[7]),
    .write_enable (sram_write[7]),
    .address      (sram_address[7]),
    .write_data   (sram_write_data[7]),
    .read_data    (sram_read_data[7]),
    .bist_mode    (bist_active),
    .bist_enable  (bank_bist_enable[7]),
    .bist_write   (bist_write_op),
    .bist_address (bist_address),
    .bist_data    (bist_background),
    .bist_error   (bank_bist_error[7])
  );

  // Release walk
  walker u_walker (
    .clk              (clk_walk),
    .reset            (reset),
    .reset_now        (reset_now),
    .test_mode        (test_mode),
    .release_start    (release_start),
    .release_scope_in (command_scope),
    .release_scope    (release_scope),
    .probe_issued     (probe_issued),
    .probe_valid      (probe_valid),
    .probe_nonzero    (probe_nonzero),
    .underflow        (underflow),
    .exact            (exact),
    .tagq_valid       (tagq_valid),
    .tagq_set         (tagq_set),
    .tagq_ready       (tagq_ready),
    .tagr_valid       (tagr_valid),
    .tagr_scope       (tagr_scope),
    .tagr_dirty       (tagr_dirty),
    .secq_valid       (secq_valid),
    .secq_set         (secq_set),
    .secq_way         (secq_way),
    .secq_sector      (secq_sector),
    .secq_ready       (secq_ready),
    .secd_valid       (secd_valid),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .buffer_empty     (buffer_empty),
    .walk_done        (walk_done)
  );

  // Writeback buffer
  wb_buffer u_wb_buffer (
    .clk               (clk_walk),
    .reset             (reset),
    .reset_now         (reset_now),
    .test_mode         (test_mode),
    .secd_valid        (secd_valid),
    .secd_set          (secd_set),
    .secd_way          (secd_way),
    .secd_sector       (secd_sector),
    .secd_data         (secd_data),
    .secd_mask         (secd_mask),
    .wb_valid          (wb_valid),
    .wb_set            (wb_set),
    .wb_way            (wb_way),
    .wb_sector         (wb_sector),
    .wb_data           (wb_data),
    .wb_strb           (wb_strb),
    .wb_ready          (wb_ready),
    .credit_take       (credit_take),
    .credit_available  (credit_available),
    .empty             (buffer_empty),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (ram_read_data)
  );

  rel_rf_64x64 u_wb_ram0 (
    .clk           (clk_walk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[0]),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[0]),
    .bist_mode     (bist_active),
    .bist_enable   (wb_bist_enable),
    .bist_write    (bist_write_op),
    .bist_address  (bist_address[5:0]),
    .bist_data     (bist_background),
    .bist_error    (wb_bist_error[0])
  );

  rel_rf_64x64 u_wb_ram1 (
    .clk           (clk_walk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[1]),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[1]),
    .bist_mode     (bist_active),
    .bist_enable   (wb_bist_enable),
    .bist_write    (bist_write_op),
    .bist_address  (bist_address[5:0]),
    .bist_data     (bist_background),
    .bist_error    (wb_bist_error[1])
  );

  rel_rf_64x64 u_wb_ram2 (
    .clk           (clk_walk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[2]),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[2]),
    .bist_mode     (bist_active),
    .bist_enable   (wb_bist_enable),
    .bist_write    (bist_write_op),
    .bist_address  (bist_address[5:0]),
    .bist_data     (bist_background),
    .bist_error    (wb_bist_error[2])
  );

  rel_rf_64x64 u_wb_ram3 (
    .clk           (clk_walk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[3]),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[3]),
    .bist_mode     (bist_active),
    .bist_enable   (wb_bist_enable),
    .bist_write    (bist_write_op),
    .bist_address  (bist_address[5:0]),
    .bist_data     (bist_background),
    .bist_error    (wb_bist_error[3])
  );

  rel_rf_64x64 u_wb_ram4 (
    .clk           (clk_walk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data[4]),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data[4]),
    .bist_mode     (bist_active),
    .bist_enable   (wb_bist_enable),
    .bist_write    (bist_write_op),
    .bist_address  (bist_address[5:0]),
    .bist_data     (bist_background),
    .bist_error    (wb_bist_error[4])
  );

endmodule
