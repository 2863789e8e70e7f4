// West and east neighbours of the halo-exchange bus
`timescale 1ns/1ps

module gup_pass_neighbour (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aresetn,
  output logic         pass_in_valid,
  output logic [255:0] pass_in_data,
  input  logic         pass_out_valid,
  input  logic [255:0] pass_out_data
);

  localparam realtime SKEW = 0.05;

  int errors = 0;
  int checks = 0;
  int checks_in_core_reset = 0;
  int checks_in_axi_reset = 0;
  int checks_across_reset = 0;
  int driven = 0;
  int pattern = 0;

  logic [256:0] history [3];
  logic [2:0]   reset_history = '0;

  initial begin
    pass_in_valid = 1'b0;
    pass_in_data  = '0;
  end

  // New word every cycle: random, or all ones and all zeros by turns
  always @(posedge clk) begin
    #(SKEW);
    if (pattern == 1) begin
      pass_in_valid = driven % 2 == 0;
      pass_in_data  = driven % 2 == 0 ? '1 : '0;
    end else begin
      pass_in_valid = $urandom_range(1);
      for (int w = 0; w < 8; w++) pass_in_data[32 * w +: 32] = $urandom;
    end
    history[2] = history[1];
    history[1] = history[0];
    history[0] = {pass_in_valid, pass_in_data};
    driven++;
  end

  // Two register stages: the word driven after edge k is on pass_out after edge k + 2
  always @(negedge clk) begin
    if (driven >= 3) begin
      if ({pass_out_valid, pass_out_data} !== history[2]) begin
        errors++;
        if (errors <= 10)
          $display("ERROR pass-through: valid %b data %h, expected %b %h", pass_out_valid, pass_out_data,
                   history[2][256], history[2][255:0]);
      end else begin
        checks++;
        if (!rst_n) checks_in_core_reset++;
        if (!s_axi_aresetn) checks_in_axi_reset++;
        if (reset_history != 3'b000 && reset_history != 3'b111) checks_across_reset++;
      end
    end
  end

  // Core reset level at the last three edges, for words whose two stages saw it change
  always @(posedge clk) reset_history <= {reset_history[1:0], rst_n};

endmodule
