// Four-state check: no control output of the cluster is unknown once reset has acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_FROM = 12;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [255:0] fill_data = '0;
  logic         drain_valid;
  logic         drain_ready = 1'b1;
  logic [255:0] drain_data;
  logic         pass_in_valid = 1'b0;
  logic [255:0] pass_in_data = '0;
  logic         pass_out_valid;
  logic [255:0] pass_out_data;
  logic         s_axi_aclk;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [3:0]   status;
  logic         irq;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  always #0.5555 clk = ~clk;

  gup_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .status         (status),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  integer cycle = 0;
  integer unknown = 0;
  integer samples = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Control outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (cycle >= 2 && ^pass_out_valid === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10) $display("unknown pass_out_valid at cycle %0d", cycle);
    end
    if (cycle >= CHECK_FROM) begin
      samples = samples + 1;
      if (^{status, irq, fill_ready, drain_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
            s_axi_arready, s_axi_rvalid, s_axi_aclk} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown control output at cycle %0d: status %b irq %b fill_ready %b drain_valid %b awready %b wready %b bvalid %b arready %b rvalid %b aclk %b",
                   cycle, status, irq, fill_ready, drain_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                   s_axi_arready, s_axi_rvalid, s_axi_aclk);
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    #0.1;
    $display("%0d samples, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > RUN_CYCLES) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
