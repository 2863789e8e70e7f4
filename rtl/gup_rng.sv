// Tile random numbers: xorshift128 with a nonzero reset state and host seeding
//
// Seed words 0 to 2 are held until word 3 commits all four. An all-zero seed would lock the generator,
// so we force x to 1 and keep a flag that every DONE word carries until the next commit.
module gup_rng (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seed_valid,
  input  logic [1:0]  seed_index,
  input  logic [31:0] seed_word,
  input  logic        step,
  output logic [31:0] random,
  output logic        zero_seed
);

  logic [31:0] state_x;
  logic [31:0] state_y;
  logic [31:0] state_z;
  logic [31:0] state_w;
  logic [31:0] mixed;
  logic [31:0] next_w;
  logic [31:0] held_x;
  logic [31:0] held_y;
  logic [31:0] held_z;
  logic        commit;
  logic        commit_zero;

  // Next word
  assign mixed = state_x ^ (state_x << 11);
  assign next_w = state_w ^ (state_w >> 19) ^ mixed ^ (mixed >> 8);
  assign random = 32'h3F80_0000 | (next_w >> 9);

  // Seed staging
  always_ff @(posedge clk) begin
    if (seed_valid && seed_index == 2'd0)
      held_x <= seed_word;
    if (seed_valid && seed_index == 2'd1)
      held_y <= seed_word;
    if (seed_valid && seed_index == 2'd2)
      held_z <= seed_word;
  end

  assign commit = seed_valid && seed_index == 2'd3;
  assign commit_zero = commit && (held_x | held_y | held_z | seed_word) == 32'd0;

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_x <= 32'd123456789;
      state_y <= 32'd362436069;
      state_z <= 32'd521288629;
      state_w <= 32'd88675123;
    end else if (commit) begin
      state_x <= commit_zero ? 32'd1 : held_x;
      state_y <= held_y;
      state_z <= held_z;
      state_w <= seed_word;
    end else if (step) begin
      state_x <= state_y;
      state_y <= state_z;
      state_z <= state_w;
      state_w <= next_w;
    end
  end

  // Zero seed flag
  always_ff @(posedge clk) begin
    if (!rst_n)
      zero_seed <= 1'b0;
    else if (commit)
      zero_seed <= commit_zero;
  end

endmodule
