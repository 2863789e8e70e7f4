// Four-state check: no control output of the cluster is unknown once reset has acted
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 24;
  localparam int RUN_CYCLES = 400;

  // The AXI front end resets on its own clock, which the divider holds while both resets are
  // low, so its outputs are known only after two AXI edges past the release.
  localparam int CHECK_FROM = RESET_CYCLES + 6;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         s_axi_aresetn;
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
  // In a netlist, scan_out is the last scan flop of its chain, which may be a data register without reset.
  // Its value matters in shift mode only, so the netlist run leaves it out and reports it apart.
  logic [9:0] scan_out_checked;
`ifdef XCHECK_NETLIST
  assign scan_out_checked = '0;
`else
  assign scan_out_checked = scan_out;
`endif

  always @(negedge clk) begin
    if (cycle == CHECK_FROM && ^scan_out === 1'bx) begin
      $display("note: scan_out %b unknown after reset", scan_out);
    end
    if (cycle >= 2 && ^pass_out_valid === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10) $display("unknown pass_out_valid at cycle %0d", cycle);
    end
    if (cycle >= CHECK_FROM) begin
      samples = samples + 1;
      if (^{status, irq, fill_ready, drain_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
            s_axi_arready, s_axi_rvalid, s_axi_aclk, scan_out_checked} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown control output at cycle %0d: status %b irq %b fill_ready %b drain_valid %b awready %b wready %b bvalid %b arready %b rvalid %b aclk %b scan_out %b",
                   cycle, status, irq, fill_ready, drain_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                   s_axi_arready, s_axi_rvalid, s_axi_aclk, scan_out);
      end
    end
  end

  // Both resets fall from unknown at power-up, which gives the asynchronous clears their edge
  initial begin
    #0.2;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
`ifdef XCHECK_BAD_INPUT
    // Seen to fail once: an unknown fill_valid makes fill_ready unknown
    fill_valid = 1'bx;
`endif

    // one register write and read, and a GO beat that is dropped
    repeat (40) @(posedge s_axi_aclk);
    #0.1;
    s_axi_awaddr = 8'h10;
    s_axi_wdata = 32'h3f80_0000;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(posedge s_axi_aclk); while (s_axi_awready !== 1'b1 && cycle < 300);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_araddr = 8'h04;
    s_axi_arvalid = 1'b1;
    do @(posedge s_axi_aclk); while (s_axi_arready !== 1'b1 && cycle < 300);
    #0.1;
    s_axi_arvalid = 1'b0;
`ifndef XCHECK_BAD_INPUT
    fill_data = {32'h0000_0003, 224'h0};
    fill_valid = 1'b1;
    do @(posedge clk); while (fill_ready !== 1'b1 && cycle < 300);
    #0.1;
    fill_valid = 1'b0;
`endif
    while (cycle < RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    #0.1;
    $display("%0d samples, %0d unknown", samples, unknown);
    if (unknown == 0 && samples >= RESET_CYCLES + RUN_CYCLES - CHECK_FROM) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
