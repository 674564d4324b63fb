// Activity window and macro enable duty of the power runs
// +power_window: whole, or after_reset, reports, writebacks or bist, with +power_start and +power_length

package power_window;
  bit open = 1'b0;
endpackage

module power_window_probe (
  input logic clk,
  input logic rst_n,
  input logic engine_active,
  input logic reports_preloaded,
  input logic writeback,
  input logic bist_operation
);
  import power_window::*;
  string window = "whole";
  string waveform = "power.vcd";
  int start = 100;
  int length = 1000;
  int cycles = 0;
  int opened = -1;
  int bist_run = 0;
  bit reset_seen = 1'b0;
  bit triggered = 1'b0;

  initial begin
    void'($value$plusargs("power_window=%s", window));
    void'($value$plusargs("power_vcd=%s", waveform));
    void'($value$plusargs("power_start=%d", start));
    void'($value$plusargs("power_length=%d", length));
    open = (window == "whole");
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    reset_seen <= reset_seen | !rst_n;
    bist_run <= bist_operation ? bist_run + 1 : 0;
    // events count once the reset has been applied and released
    if (reset_seen && rst_n) begin
      case (window)
        "after_reset": triggered <= triggered | engine_active;
        "reports":     triggered <= triggered | reports_preloaded;
        "writebacks":  triggered <= triggered | writeback;
        // 256 operations in a row are a March element; the benches' single test reads are shorter
        "bist":        triggered <= triggered | (bist_run >= 256);
        default:       triggered <= 1'b0;
      endcase
    end
    if (triggered && opened < 0) begin
      opened <= cycles + start;
    end
    if (window != "whole" && opened >= 0 && !open && cycles >= opened) begin
      open <= 1'b1;
      $dumpfile(waveform);
      $dumpvars;
      $display("power window open at %0t", $realtime);
    end
    if (window != "whole" && open && cycles >= opened + length) begin
      $display("power window closed at %0t after %0d cycles", $realtime, cycles - opened);
      $finish;
    end
  end

  final if (window == "whole") $display("power window whole run of %0d cycles", cycles);
endmodule

// Clock edges with each enable high while the window is open
module macro_duty #(parameter int PORTS = 1) (
  input logic clk,
  input logic first_enable,
  input logic second_enable
);
  import power_window::*;
  longint first = 0;
  longint second = 0;
  always @(posedge clk) begin
    if (open) begin
      first <= first + longint'(first_enable === 1'b1);
      second <= second + longint'(second_enable === 1'b1);
    end
  end
  final $display("macro duty %m %0d %0d %0d", PORTS, first, second);
endmodule

bind fakeram_256x64 macro_duty #(.PORTS(1)) duty (.clk(clk), .first_enable(ce_in), .second_enable(1'b0));
bind fakeregfile_64x64 macro_duty #(.PORTS(2)) duty (.clk(wclk), .first_enable(wen_in), .second_enable(ren_in));
