// One link-store bank: a 2048 x 39 SRAM with a (39,32) Hsiao SEC-DED code.
// Words arrive encoded from the scheduler's write registers, and every read is corrected and flagged
// three cycles after its request.
// The error flags are gated by the read, and the data is valid only in the scheduled return cycle.
// We register the SRAM's address, data, write enable and chip enable, and the corrected output.
// H matrix: data bit i has the i-th weight-3 column in ascending order (7'h07, 7'h38 and 7'h61 left out),
// check bit r has column 1 << r, so the rows carry 14 or 15 ones. The scheduler's encoder uses the same
// columns.
module gup_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [10:0] req_addr,
  input  logic [38:0] req_wdata,

  output logic [31:0] rd_data,
  output logic        rd_single,
  output logic        rd_double,

  input  logic        inj_armed,
  input  logic [38:0] inj_mask,
  output logic        inj_done,

  output logic [7:0]  corr_count,
  output logic [7:0]  uncorr_count,
  input  logic        count_clear
);

  // Columns of the data bits, bit 31 first
  localparam logic [223:0] DATA_COLUMNS = {
    7'h70, 7'h68, 7'h64, 7'h62, 7'h58, 7'h54, 7'h52, 7'h51,
    7'h4C, 7'h4A, 7'h49, 7'h46, 7'h45, 7'h43, 7'h34, 7'h32,
    7'h31, 7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C,
    7'h1A, 7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B
  };

  // Error injection, once per arming
  logic inject;
  logic inj_live;
  logic inj_taken;

  assign inj_live = inj_armed & ~inj_taken;
  assign inject = req_valid & req_write & inj_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_taken <= 1'b0;
      inj_done <= 1'b0;
    end else begin
      inj_taken <= inj_armed & (inj_taken | inject);
      inj_done <= inject;
    end
  end

  // SRAM input registers
  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;
  logic        read_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      ram_ce <= req_valid;
      ram_we <= req_valid & req_write;
      read_issued <= req_valid & ~req_write;
    end
  end

  // Address and write word carry no reset, since the chip enable guards them. The mask is applied
  // whenever an injection is armed, because the write enable alone decides whether the word is used.
  always_ff @(posedge clk) begin
    ram_addr <= req_addr;
    ram_wdata <= req_wdata ^ (inj_live ? inj_mask : 39'd0);
  end

  // SRAM
  logic [38:0] ram_rdata;

  fakeram7_2048x39 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  logic read_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
    end else begin
      read_returned <= read_issued;
    end
  end

  // Syndrome
  logic [6:0] syndrome;

  always_comb begin
    syndrome = ram_rdata[38:32];
    for (int i = 0; i < 32; i++) begin
      syndrome = syndrome ^ (DATA_COLUMNS[7 * i +: 7] & {7{ram_rdata[i]}});
    end
  end

  // Correction and classification
  logic [31:0] data_flip;
  logic        check_hit;
  logic        single;
  logic        double;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_flip[i] = (syndrome == DATA_COLUMNS[7 * i +: 7]);
    end
  end

  assign check_hit = (syndrome != 7'd0) & ((syndrome & (syndrome - 7'd1)) == 7'd0);
  assign single = (|data_flip) | check_hit;
  assign double = (syndrome != 7'd0) & ~single;

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_single <= 1'b0;
      rd_double <= 1'b0;
    end else begin
      rd_single <= read_returned & single;
      rd_double <= read_returned & double;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= ram_rdata[31:0] ^ data_flip;
  end

  // Saturating error counters. An event in the clearing cycle counts as the first one. Eight bits are
  // enough, because a bank that fills them has a fault that the host must act on whatever the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_count <= '0;
      uncorr_count <= '0;
    end else begin
      if (count_clear) begin
        corr_count <= 8'(rd_single);
      end else if (rd_single && corr_count != 8'hFF) begin
        corr_count <= corr_count + 8'd1;
      end

      if (count_clear) begin
        uncorr_count <= 8'(rd_double);
      end else if (rd_double && uncorr_count != 8'hFF) begin
        uncorr_count <= uncorr_count + 8'd1;
      end
    end
  end

endmodule
