// Writeback buffer: sector data FIFO over five register files and the wb_ output stage
// Sector answers are registered and written in arrival order into a 64-entry FIFO held in four data
// register files and a fifth for mask, set, way and sector. An answer with an all-zero mask only returns
// its credit. The output stage is the wb_ register and one spare register, so a read issued while
// the register file output is still in flight always has a place to land and wb_ sends one sector a cycle.
module wb_buffer (
  input  logic            clk,
  input  logic            reset,
  input  logic            reset_now,
  input  logic            test_mode,

  input  logic            secd_valid,
  input  logic [8:0]      secd_set,
  input  logic [3:0]      secd_way,
  input  logic [1:0]      secd_sector,
  input  logic [255:0]    secd_data,
  input  logic [31:0]     secd_mask,

  output logic            wb_valid,
  output logic [8:0]      wb_set,
  output logic [3:0]      wb_way,
  output logic [1:0]      wb_sector,
  output logic [255:0]    wb_data,
  output logic [31:0]     wb_strb,
  input  logic            wb_ready,

  input  logic            credit_take,
  output logic            credit_available,
  output logic            empty,

  output logic            ram_write_enable,
  output logic [5:0]      ram_write_address,
  output logic [4:0][63:0] ram_write_data,
  output logic            ram_read_enable,
  output logic [5:0]      ram_read_address,
  input  logic [4:0][63:0] ram_read_data
);

  logic         answer_valid;
  logic         answer_keep;
  logic [8:0]   answer_set;
  logic [3:0]   answer_way;
  logic [1:0]   answer_sector;
  logic [255:0] answer_data;
  logic [31:0]  answer_mask;
  logic         answer_clk;

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         stored;
  logic         drop;
  logic         read_pending;
  logic [6:0]   credits;
  logic [6:0]   credits_next;

  logic         wb_free;
  logic         wb_load;
  logic         spare_valid;
  logic         spare_load;
  logic [8:0]   spare_set;
  logic [3:0]   spare_way;
  logic [1:0]   spare_sector;
  logic [255:0] spare_data;
  logic [31:0]  spare_mask;
  logic         wb_clk;
  logic         spare_clk;

  logic [8:0]   read_set;
  logic [3:0]   read_way;
  logic [1:0]   read_sector;
  logic [255:0] read_data;
  logic [31:0]  read_mask;

  // Sector answer register
  rel_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (secd_valid),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_set    <= secd_set;
    answer_way    <= secd_way;
    answer_sector <= secd_sector;
    answer_data   <= secd_data;
    answer_mask   <= secd_mask;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end
    else begin
      answer_valid <= secd_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer_keep <= |secd_mask;
  end

  // FIFO write
  assign ram_write_enable  = answer_valid & answer_keep;
  assign ram_write_address = write_pointer[5:0];
  assign ram_write_data[0] = answer_data[63:0];
  assign ram_write_data[1] = answer_data[127:64];
  assign ram_write_data[2] = answer_data[191:128];
  assign ram_write_data[3] = answer_data[255:192];
  assign ram_write_data[4] = {17'd0, answer_set, answer_way, answer_sector, answer_mask};
  assign drop              = answer_valid & ~answer_keep;

  // FIFO read. A read is issued only when its data has a register to land in next cycle.
  assign stored           = (write_pointer != read_pointer);
  assign ram_read_enable  = stored & (spare_valid ? wb_ready : (~wb_valid | ~read_pending | wb_ready));
  assign ram_read_address = read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      read_pending  <= 1'b0;
    end
    else begin
      if (ram_write_enable) begin
        write_pointer <= write_pointer + 7'd1;
      end

      if (ram_read_enable) begin
        read_pointer <= read_pointer + 7'd1;
      end

      read_pending <= ram_read_enable;
    end
  end

  // Credits: one per free FIFO entry, taken by a sector request and returned when its data leaves
  // the FIFO or is dropped
  assign credits_next = credits - {6'd0, credit_take} + {6'd0, ram_read_enable} + {6'd0, drop};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits          <= 7'd64;
      credit_available <= 1'b1;
    end
    else begin
      credits          <= credits_next;
      credit_available <= (credits_next != 7'd0);
    end
  end

  // Output stage
  assign read_data   = {ram_read_data[3], ram_read_data[2], ram_read_data[1], ram_read_data[0]};
  assign read_set    = ram_read_data[4][46:38];
  assign read_way    = ram_read_data[4][37:34];
  assign read_sector = ram_read_data[4][33:32];
  assign read_mask   = ram_read_data[4][31:0];

  assign wb_free    = ~wb_valid | wb_ready;
  assign wb_load    = wb_free & (spare_valid | read_pending);
  assign spare_load = read_pending & (spare_valid | ~wb_free);

  always_ff @(posedge clk) begin
    if (reset || reset_now) begin
      wb_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (wb_free) begin
        wb_valid <= spare_valid | read_pending;
      end

      spare_valid <= spare_load | (spare_valid & ~wb_free);
    end
  end

  rel_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_load),
    .test_enable (test_mode),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (spare_valid) begin
      wb_set    <= spare_set;
      wb_way    <= spare_way;
      wb_sector <= spare_sector;
      wb_data   <= spare_data;
      wb_strb   <= spare_mask;
    end
    else begin
      wb_set    <= read_set;
      wb_way    <= read_way;
      wb_sector <= read_sector;
      wb_data   <= read_data;
      wb_strb   <= read_mask;
    end
  end

  rel_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_set    <= read_set;
    spare_way    <= read_way;
    spare_sector <= read_sector;
    spare_data   <= read_data;
    spare_mask   <= read_mask;
  end

  assign empty = ~answer_valid & ~stored & ~read_pending & ~spare_valid & ~wb_valid;

  // Assertions hold from the first reset on: a simulation started from random state runs on
  // random values until the partition's reset arrives through its input stages.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // Credits keep the FIFO within 64 entries, and a read only lands in a free output register.
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && !reset_now) begin
      assert (!(credit_take && credits == 7'd0));
      assert (!(ram_write_enable && (write_pointer - read_pointer) == 7'd64));
      assert (!(read_pending && spare_valid && !wb_free));
    end
  end

endmodule
