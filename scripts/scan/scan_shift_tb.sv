// Scan shift through every chain of a netlist
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_CLUSTER
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_LENGTH = `MAX_LENGTH;
  localparam int CYCLES = 2 * MAX_LENGTH + 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

`ifdef LEVEL_CLUSTER
  logic aresetn = 1'b1;
  gup_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (aresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  gup_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Stimulus and capture
  // Each chain gets its own 32-bit LFSR stream, so a chain joined to the wrong input shows up as a mismatch.
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'hACE1_0001 + 32'h0101_0101 * c;
    end
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
        sent[c][t] = lfsr[c][0];
      end
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
      end
    end
    check();
    $finish;
  end

  // Each chain must repeat its input after a fixed number of stages, inverted or not
  task automatic check();
    int failures;
    int total;
    failures = 0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      int invert;
      found = -1;
      invert = 0;
`ifdef LEVEL_CLUSTER
      // A port whose two tiles the build does not have is tied low by the RTL, and must stay low
      if (c < 8 && 2 * c >= `TILES) begin
        bit low;
        low = 1'b1;
        for (int t = 0; t < CYCLES; t++) begin
          if (seen[c][t] !== 1'b0) begin
            low = 1'b0;
          end
        end
        if (low) begin
          $display("scan_shift: chain %0d tied low, no tiles %0d and %0d at TILES = %0d", c, 2 * c, 2 * c + 1, `TILES);
        end else begin
          $display("scan_shift: chain %0d FAIL, tied off at TILES = %0d but not held low", c, `TILES);
          failures++;
        end
        continue;
      end
`endif
      // The last stage shows a bit one edge after the first stage took it, so d stages of delay mean d + 1 flops.
      for (int d = 0; d < MAX_LENGTH && found < 0; d++) begin
        for (int p = 0; p < 2 && found < 0; p++) begin
          bit ok;
          ok = 1'b1;
          for (int t = d; t < CYCLES && ok; t++) begin
            if (seen[c][t] !== (sent[c][t - d] ^ p[0])) begin
              ok = 1'b0;
            end
          end
          if (ok) begin
            found = d + 1;
            invert = p;
          end
        end
      end
      if (found < 0) begin
        $display("scan_shift: chain %0d FAIL, no fixed delay up to %0d stages", c, MAX_LENGTH);
        failures++;
      end else begin
        $display("scan_shift: chain %0d length %0d%s", c, found, invert ? " inverting" : "");
        total += found;
      end
    end
    $display("scan_shift: stages %0d", total);
    if (failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, %0d chains", failures);
    end
  endtask

endmodule
