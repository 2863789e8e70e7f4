// Two register stages for the halo-exchange bus, in one group of flops for each horizontal channel
module gup_pass (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  // The stages have no reset and load every cycle, so a reset of this cluster never drops a
  // neighbour's beat.
  logic [85:0] group0_stage1;
  logic [85:0] group0_stage2;
  logic [85:0] group1_stage1;
  logic [85:0] group1_stage2;
  logic [84:0] group2_stage1;
  logic [84:0] group2_stage2;

  // Group 0, data bits 85:0
  always_ff @(posedge clk) begin
    group0_stage1 <= in_data[85:0];
    group0_stage2 <= group0_stage1;
  end

  // Group 1, data bits 171:86
  always_ff @(posedge clk) begin
    group1_stage1 <= in_data[171:86];
    group1_stage2 <= group1_stage1;
  end

  // Group 2, valid and data bits 255:172
  always_ff @(posedge clk) begin
    group2_stage1 <= {in_valid, in_data[255:172]};
    group2_stage2 <= group2_stage1;
  end

  assign out_data = {group2_stage2[83:0], group1_stage2, group0_stage2};
  assign out_valid = group2_stage2[84];

endmodule
