// Tile register file: 48 words of 32 bits in flops, three read ports, two write ports
//
// We decode each read address to a one-hot select in the cycle before the read and register it, so
// the read cycle holds only a balanced AND-OR tree (AO222 groups of three words, then two OR levels)
// into the operand register. Write port 0 (FMA) wins over port 1 (aux) on the same word. Port A also
// gives the sign and exponent of the word it is reading, ahead of its register, for the branch test.
module gup_rf (
  input  logic        clk,
  input  logic [5:0]  read_addr_a,
  input  logic [5:0]  read_addr_b,
  input  logic [5:0]  read_addr_c,
  output logic [31:0] operand_a,
  output logic [31:0] operand_b,
  output logic [31:0] operand_c,
  output logic [8:0]  read_a_head,
  input  logic        write0_enable,
  input  logic [5:0]  write0_addr,
  input  logic [31:0] write0_data,
  input  logic        write1_enable,
  input  logic [5:0]  write1_addr,
  input  logic [31:0] write1_data
);

  localparam int WORDS = 48;
  localparam int GROUPS = WORDS / 3;
  localparam int QUARTERS = GROUPS / 4;

  logic [WORDS-1:0][31:0] storage;
  logic [WORDS-1:0]       select_a;
  logic [WORDS-1:0]       select_b;
  logic [WORDS-1:0]       select_c;
  logic [31:0]            read_a;
  logic [31:0]            read_b;
  logic [31:0]            read_c;

  function automatic logic [WORDS-1:0] decode(input logic [5:0] addr);
    logic [WORDS-1:0] onehot;
    for (int r = 0; r < WORDS; r++) begin
      onehot[r] = (addr == 6'(r));
    end
    return onehot;
  endfunction

  function automatic logic [31:0] read_tree(input logic [WORDS-1:0] select, input logic [WORDS-1:0][31:0] words);
    logic [GROUPS-1:0][31:0]   group;
    logic [QUARTERS-1:0][31:0] quarter;
    for (int g = 0; g < GROUPS; g++) begin
      group[g] = ({32{select[3*g]}} & words[3*g]) | ({32{select[3*g+1]}} & words[3*g+1]) | ({32{select[3*g+2]}} & words[3*g+2]);
    end
    for (int q = 0; q < QUARTERS; q++) begin
      quarter[q] = group[4*q] | group[4*q+1] | group[4*q+2] | group[4*q+3];
    end
    return quarter[0] | quarter[1] | quarter[2] | quarter[3];
  endfunction

  // Read selects
  always_ff @(posedge clk) begin
    select_a <= decode(read_addr_a);
    select_b <= decode(read_addr_b);
    select_c <= decode(read_addr_c);
  end

  // Read trees
  assign read_a = read_tree(select_a, storage);
  assign read_b = read_tree(select_b, storage);
  assign read_c = read_tree(select_c, storage);
  assign read_a_head = read_a[31:23];

  // Operand registers
  always_ff @(posedge clk) begin
    operand_a <= read_a;
    operand_b <= read_b;
    operand_c <= read_c;
  end

  // Storage, one AND-OR per bit: FMA word, aux word or hold
  logic [WORDS-1:0] hit0;
  logic [WORDS-1:0] hit1;
  logic [WORDS-1:0] keep;

  for (genvar r = 0; r < WORDS; r++) begin : g_word
    assign hit0[r] = write0_enable && write0_addr == 6'(r);
    assign hit1[r] = write1_enable && write1_addr == 6'(r) && !hit0[r];
    assign keep[r] = !(hit0[r] || hit1[r]);

    always_ff @(posedge clk) begin
      storage[r] <= ({32{hit0[r]}} & write0_data) | ({32{hit1[r]}} & write1_data) | ({32{keep[r]}} & storage[r]);
    end
  end

endmodule
