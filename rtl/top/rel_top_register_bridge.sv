// Core side of the register file. Register-domain requests, each high for one clk_reg
// cycle, become single core-cycle pulses by edge detection. Reads of core state take the
// word address from the register domain and return a registered word. Every path to or
// from clk_reg meets a register here with no logic on this side, since it is timed in one
// core period.
module rel_top_register_bridge (
  input  logic             clk,
  input  logic             reset_n,

  // register domain
  input  logic [7:0]       idle_hold,
  input  logic [7:0]       exact_request,
  input  logic [7:0]       counter_clear,
  input  logic             bist_start,
  input  logic [5:0]       read_word,
  output logic [31:0]      core_read_data,

  // core domain requests
  output logic [7:0]       cfg_idle_hold,
  output logic [7:0]       cfg_exact_req,
  output logic [7:0]       counter_clear_pulse,
  output logic             bist_start_pulse,

  // read sources
  input  logic [7:0]       sts_exact,
  input  logic [7:0]       sts_idle,
  input  logic [7:0]       clock_running,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic [7:0]       bist_fail,
  input  logic [2:0]       releases_held,
  input  logic             broadcast_outstanding,
  input  logic [7:0][31:0] report_count,
  input  logic [7:0][31:0] writeback_count,
  input  logic [7:0][31:0] release_count
);

  logic [16:0] request_sample;
  logic [16:0] request_seen;
  logic [16:0] request_pulse;
  logic [4:0][7:0] exact_request_age;
  logic [7:0]  exact_hidden;
  logic [5:0]  core_read_word;
  logic [31:0] report_selected;
  logic [31:0] writeback_selected;
  logic [31:0] release_selected;
  logic [31:0] status_value;
  logic [31:0] status_selected;
  logic [1:0]  source_value;
  logic [1:0]  read_source;

  // Request pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_sample <= 17'd0;
      request_seen   <= 17'd0;
      cfg_exact_req  <= 8'd0;
    end else begin
      request_sample <= {bist_start, counter_clear, exact_request};
      request_seen   <= request_sample;
      cfg_exact_req  <= request_pulse[7:0];
    end
  end

  assign request_pulse       = request_sample & ~request_seen;
  assign counter_clear_pulse = request_pulse[15:8];
  assign bist_start_pulse    = request_pulse[16];

  // An exact request reaches a partition's sts_exact five core edges after cfg_exact_req (the
  // command stage, the partition's input register and its request register), and comes back
  // through the two status stages. EXACT_STATUS shows each bit of the request clear over that
  // round trip, so a read whose address is taken after the write's response never sees the value
  // from before the request; from then on the partition's own sts_exact stays low until the sweep.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exact_request_age <= '0;
    end else begin
      exact_request_age <= {exact_request_age[3:0], cfg_exact_req};
    end
  end

  assign exact_hidden = cfg_exact_req | exact_request_age[0] | exact_request_age[1] | exact_request_age[2]
                      | exact_request_age[3] | exact_request_age[4];

  always_ff @(posedge clk) begin
    cfg_idle_hold <= idle_hold;
  end

  // Read of core state
  // read_word holds byte address bits 8 and 6 to 2; the register domain has checked the rest.
  // The first stage picks the partition and the status word, the second the source, and the
  // register domain takes the result at the following clk_reg edge.
  always_comb begin
    status_value = 32'd0;
    case (core_read_word[3:0])
      4'h4: status_value = {24'd0, sts_exact & ~exact_hidden};
      4'h5: status_value = {16'd0, clock_running, sts_idle};
      4'h8: status_value = {31'd0, bist_busy};
      4'h9: status_value = {16'd0, bist_fail, 5'd0, bist_pass, bist_done, bist_busy};
      4'hC: status_value = {23'd0, broadcast_outstanding, 5'd0, releases_held};
      default: status_value = 32'd0;
    endcase
  end

  assign source_value = core_read_word[5] ? core_read_word[1:0] + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    core_read_word     <= read_word;
    read_source        <= source_value;
    status_selected    <= status_value;
    report_selected    <= report_count[core_read_word[4:2]];
    writeback_selected <= writeback_count[core_read_word[4:2]];
    release_selected   <= release_count[core_read_word[4:2]];
  end

  always_ff @(posedge clk) begin
    case (read_source)
      2'd0: core_read_data <= status_selected;
      2'd1: core_read_data <= report_selected;
      2'd2: core_read_data <= writeback_selected;
      default: core_read_data <= release_selected;
    endcase
  end

endmodule
