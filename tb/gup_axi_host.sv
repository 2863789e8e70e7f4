// AXI4-Lite host on the forwarded AXI clock
`timescale 1ns/1ps

module gup_axi_host (
  input  logic        aclk,
  input  logic        aresetn,
  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam realtime SKEW = 0.05;
  localparam int      LIMIT = 4000;

  int errors = 0;
  int checks = 0;
  int aw_accepts = 0;
  int w_accepts = 0;
  int ar_accepts = 0;
  int b_count = 0;
  int r_count = 0;
  int writes_open = 0;
  int reads_open = 0;
  int clock_edges = 0;
  bit random_ready = 0;
  logic [3:0] strobe = 4'hf;

  // Sampled at the falling edge: these transfers happen at the next rising edge
  bit          aw_take = 0;
  bit          w_take = 0;
  bit          ar_take = 0;
  bit          b_take = 0;
  bit          r_take = 0;
  logic [1:0]  b_seen;
  logic [1:0]  r_seen;
  logic [31:0] data_seen;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR axi %0d: %s", errors, message);
  endfunction

  always @(negedge aclk) begin
    aw_take   = awvalid && awready === 1'b1;
    w_take    = wvalid && wready === 1'b1;
    ar_take   = arvalid && arready === 1'b1;
    b_take    = bready && bvalid === 1'b1;
    r_take    = rready && rvalid === 1'b1;
    b_seen    = bresp;
    r_seen    = rresp;
    data_seen = rdata;
  end

  // Responses only for open transactions
  always @(posedge aclk) begin
    clock_edges++;
    if (!aresetn) begin
      writes_open = 0;
      reads_open  = 0;
    end else begin
      if (aw_take) begin
        aw_accepts++;
        writes_open++;
      end
      if (w_take) w_accepts++;
      if (ar_take) begin
        ar_accepts++;
        reads_open++;
      end
      if (b_take) begin
        b_count++;
        if (writes_open == 0) fail("write response with no write open");
        else writes_open--;
      end
      if (r_take) begin
        r_count++;
        if (reads_open == 0) fail("read data with no read open");
        else reads_open--;
      end
    end
  end

  // A transaction cut short by the AXI reset returns abandoned = 1
  task automatic write(input logic [7:0] address, input logic [31:0] value,
                       output logic [1:0] response, output bit abandoned, input bit immediate = 1'b0);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int waited = 0;
    abandoned = 1'b0;
    response  = 2'bxx;
    if (!immediate) begin
      @(posedge aclk);
      #(SKEW);
    end
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = value;
    wstrb   = strobe;
    wvalid  = 1'b1;
    bready  = 1'b1;
    forever begin
      @(posedge aclk);
      #(SKEW);
      if (!aresetn) begin
        awvalid   = 1'b0;
        wvalid    = 1'b0;
        bready    = 1'b0;
        abandoned = 1'b1;
        return;
      end
      if (aw_take) begin
        address_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_take) begin
        data_done = 1'b1;
        wvalid = 1'b0;
      end
      if (b_take) begin
        if (!address_done || !data_done) fail("write response before address and data");
        response = b_seen;
        bready = 1'b0;
        if ($isunknown(response)) fail("write response unknown");
        return;
      end
      if (random_ready) bready = $urandom_range(3) != 0;
      else bready = 1'b1;
      waited++;
      if (waited > LIMIT) begin
        fail($sformatf("write to %h not answered", address));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        bready  = 1'b0;
        abandoned = 1'b1;
        return;
      end
    end
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value,
                      output logic [1:0] response, output bit abandoned, input bit immediate = 1'b0);
    bit address_done = 1'b0;
    int waited = 0;
    abandoned = 1'b0;
    response  = 2'bxx;
    value     = 'x;
    if (!immediate) begin
      @(posedge aclk);
      #(SKEW);
    end
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    forever begin
      @(posedge aclk);
      #(SKEW);
      if (!aresetn) begin
        arvalid   = 1'b0;
        rready    = 1'b0;
        abandoned = 1'b1;
        return;
      end
      if (ar_take) begin
        address_done = 1'b1;
        arvalid = 1'b0;
      end
      if (r_take) begin
        if (!address_done) fail("read data before its address");
        response = r_seen;
        value    = data_seen;
        rready   = 1'b0;
        if ($isunknown(response)) fail("read response unknown");
        if (response == 2'b00 && $isunknown(value)) fail($sformatf("read of %h returned unknown bits", address));
        return;
      end
      if (random_ready) rready = $urandom_range(3) != 0;
      else rready = 1'b1;
      waited++;
      if (waited > LIMIT) begin
        fail($sformatf("read of %h not answered", address));
        arvalid   = 1'b0;
        rready    = 1'b0;
        abandoned = 1'b1;
        return;
      end
    end
  endtask

endmodule
