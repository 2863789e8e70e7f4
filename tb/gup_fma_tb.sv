// FMA corner cases and random operands against the model's vectors
`timescale 1ns/1ps

module gup_fma_tb;

  localparam realtime SKEW = 0.05;
  localparam int MAX_CASES = 4096;
  localparam int LATENCY = 5;

  real  period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic        in_valid = 1'b0;
  logic [5:0]  in_dest = '0;
  logic        neg_prod = 1'b0;
  logic        neg_add = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic        out_valid;
  logic [5:0]  out_dest;
  logic [31:0] result;

  gup_fma dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_dest   (in_dest),
    .neg_prod  (neg_prod),
    .neg_add   (neg_add),
    .a         (a),
    .b         (b),
    .c         (c),
    .out_valid (out_valid),
    .out_dest  (out_dest),
    .result    (result)
  );

  // Six words a case: a, b, c, neg_prod, neg_add, result. Words that the file leaves out keep
  // this filler, since Verilator has no unknown value to show them.
  localparam logic [31:0] FILLER = 32'hdead_0bad;
  logic [31:0] vectors [6 * MAX_CASES];
  int          cases = 0;
  int          errors = 0;
  int          checks = 0;
  int          issued = 0;
  int          expected_next = 0;
  longint      cycle = 0;
  longint      issue_cycle [MAX_CASES];

  always @(posedge clk) cycle++;

  // Results in issue order, tagged with their destination
  always @(negedge clk) begin
    if (rst_n && out_valid === 1'b1) begin
      int index = 0;
      logic [31:0] expected;
      index = expected_next;
      expected = vectors[6 * index + 5];
      if (index >= issued) begin
        errors++;
        $display("ERROR result with nothing issued");
      end else begin
        if (out_dest !== index[5:0]) begin
          errors++;
          if (errors <= 20) $display("ERROR case %0d: destination %0d, expected %0d", index, out_dest, index[5:0]);
        end
        if (result !== expected) begin
          errors++;
          if (errors <= 20)
            $display("ERROR case %0d: %h * %h %s %h (negate product %0d, addend %0d) gave %h, expected %h",
                     index, vectors[6 * index], vectors[6 * index + 1], "+", vectors[6 * index + 2],
                     vectors[6 * index + 3][0], vectors[6 * index + 4][0], result, expected);
        end else begin
          checks++;
        end
        if (cycle - issue_cycle[index] != LATENCY) begin
          errors++;
          if (errors <= 20) $display("ERROR case %0d: latency %0d cycles", index, cycle - issue_cycle[index]);
        end
      end
      expected_next++;
    end
    if (!rst_n && out_valid === 1'b1) begin
      errors++;
      $display("ERROR out_valid during reset");
    end
  end

  string vector_file;

  initial begin
    longint limit = 0;
    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/fma_vectors.hex";
    foreach (vectors[n]) vectors[n] = FILLER;
    $readmemh(vector_file, vectors);
    cases = 0;
    while (cases < MAX_CASES && !(vectors[6 * cases] == FILLER && vectors[6 * cases + 5] == FILLER)) cases++;
    if (cases == 0) begin
      $display("BENCH FAIL no vectors in %s", vector_file);
      $finish;
    end
    repeat (4) @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    @(posedge clk);

    // Back to back at first, then with random gaps
    while (issued < cases) begin
      #(SKEW);
      if (issued < cases / 2 || $urandom_range(3) != 0) begin
        in_valid = 1'b1;
        in_dest  = issued[5:0];
        a        = vectors[6 * issued];
        b        = vectors[6 * issued + 1];
        c        = vectors[6 * issued + 2];
        neg_prod = vectors[6 * issued + 3][0];
        neg_add  = vectors[6 * issued + 4][0];
        issue_cycle[issued] = cycle;
        issued++;
      end else begin
        in_valid = 1'b0;
        a        = $urandom;
        b        = $urandom;
        c        = $urandom;
      end
      @(posedge clk);
    end
    #(SKEW);
    in_valid = 1'b0;
    while (expected_next < issued && limit < 100) begin
      @(posedge clk);
      limit++;
    end
    repeat (8) @(posedge clk);
    $display("%s: %0d FMA cases, %0d results checked, %0d errors", vector_file, cases, checks, errors);
    if (errors != 0) $display("BENCH FAIL %0d errors", errors);
    else if (checks != cases || expected_next != issued) $display("BENCH FAIL %0d of %0d results came back", checks, cases);
    else $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(period_ns * 20000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
