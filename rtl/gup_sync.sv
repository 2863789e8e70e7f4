// Two-flop synchronizer with asynchronous clear and synchronous release
module gup_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], d};
    end
  end

  assign q = stage[1];

endmodule
