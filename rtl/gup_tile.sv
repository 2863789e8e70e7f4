// Gauge-update tile
//
// Every input is registered on its first edge (reset here, the rest in the link port) and every
// output comes from a flop. Aux results are selected next to the operand registers and written one
// register later, three cycles after the read, while FMA results go straight from its last stage.
module gup_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dn_valid,
  input  logic [2:0]  dn_type,
  input  logic [2:0]  dn_slot,
  input  logic [1:0]  dn_elem,
  input  logic [63:0] dn_data,
  output logic        up_valid,
  input  logic        up_ready,
  output logic [1:0]  up_kind,
  output logic [31:0] up_data,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Chains are stitched by the flow, so scan_en and scan_in stay unread here
  assign scan_out = 2'b00;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Link port
  logic        start;
  logic [31:0] beta;
  logic        seed_valid;
  logic [1:0]  seed_index;
  logic [31:0] seed_word;
  logic        recv_ready;
  logic        recv_take;
  logic [31:0] recv_data;
  logic [2:0]  queue_free;
  logic        queue_push;
  logic        queue_done;
  logic [31:0] queue_data;

  gup_link_port u_link_port (
    .clk        (clk),
    .rst_n      (reset_n),
    .dn_valid   (dn_valid),
    .dn_type    (dn_type),
    .dn_slot    (dn_slot),
    .dn_elem    (dn_elem),
    .dn_data    (dn_data),
    .up_valid   (up_valid),
    .up_ready   (up_ready),
    .up_kind    (up_kind),
    .up_data    (up_data),
    .start      (start),
    .beta       (beta),
    .seed_valid (seed_valid),
    .seed_index (seed_index),
    .seed_word  (seed_word),
    .recv_ready (recv_ready),
    .recv_take  (recv_take),
    .recv_data  (recv_data),
    .queue_free (queue_free),
    .queue_push (queue_push),
    .queue_done (queue_done),
    .queue_data (queue_data)
  );

  // Sequencer
  logic [5:0]  read_addr_a;
  logic [5:0]  read_addr_b;
  logic [5:0]  read_addr_c;
  logic [8:0]  read_a_head;
  logic        fma_valid;
  logic        fma_neg_prod;
  logic        fma_neg_add;
  logic [5:0]  fma_dest;
  logic        aux_write;
  logic        aux_recv;
  logic        aux_rand;
  logic [5:0]  aux_dest;
  logic        table_const;
  logic [9:0]  table_index;
  logic [15:0] limit_count;

  gup_seq u_seq (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (start),
    .read_addr_a  (read_addr_a),
    .read_addr_b  (read_addr_b),
    .read_addr_c  (read_addr_c),
    .read_a_head  (read_a_head),
    .fma_valid    (fma_valid),
    .fma_neg_prod (fma_neg_prod),
    .fma_neg_add  (fma_neg_add),
    .fma_dest     (fma_dest),
    .aux_write    (aux_write),
    .aux_recv     (aux_recv),
    .aux_rand     (aux_rand),
    .aux_dest     (aux_dest),
    .table_const  (table_const),
    .table_index  (table_index),
    .recv_ready   (recv_ready),
    .recv_take    (recv_take),
    .queue_free   (queue_free),
    .queue_push   (queue_push),
    .queue_done   (queue_done),
    .limit_count  (limit_count)
  );

  // Register file and FMA
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        result_valid;
  logic [5:0]  result_dest;
  logic [31:0] result;
  logic        aux_write_q;
  logic [5:0]  aux_dest_q;
  logic [31:0] aux_data_q;

  gup_rf u_rf (
    .clk           (clk),
    .read_addr_a   (read_addr_a),
    .read_addr_b   (read_addr_b),
    .read_addr_c   (read_addr_c),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .operand_c     (operand_c),
    .read_a_head   (read_a_head),
    .write0_enable (result_valid),
    .write0_addr   (result_dest),
    .write0_data   (result),
    .write1_enable (aux_write_q),
    .write1_addr   (aux_dest_q),
    .write1_data   (aux_data_q)
  );

  gup_fma u_fma (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (fma_valid),
    .in_dest   (fma_dest),
    .neg_prod  (fma_neg_prod),
    .neg_add   (fma_neg_add),
    .a         (operand_a),
    .b         (operand_b),
    .c         (operand_c),
    .out_valid (result_valid),
    .out_dest  (result_dest),
    .result    (result)
  );

  // Constant and seed tables
  logic [31:0] table_result;

  gup_seed u_seed (
    .imm      (table_index),
    .is_const (table_const),
    .operand  (operand_a),
    .beta     (beta),
    .result   (table_result)
  );

  // Random numbers
  logic [31:0] random;
  logic        zero_seed;

  gup_rng u_rng (
    .clk        (clk),
    .rst_n      (reset_n),
    .seed_valid (seed_valid),
    .seed_index (seed_index),
    .seed_word  (seed_word),
    .step       (aux_write & aux_rand),
    .random     (random),
    .zero_seed  (zero_seed)
  );

  // Aux write stage
  always_ff @(posedge clk) begin
    if (!reset_n)
      aux_write_q <= 1'b0;
    else
      aux_write_q <= aux_write;
  end

  always_ff @(posedge clk) begin
    aux_dest_q <= aux_dest;
    if (aux_recv)
      aux_data_q <= recv_data;
    else if (aux_rand)
      aux_data_q <= random;
    else
      aux_data_q <= table_result;
  end

  // Up queue word
  assign queue_data = queue_done ? {15'd0, zero_seed, limit_count} : operand_a;

endmodule
