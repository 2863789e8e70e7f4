// Tile sequencer: program fetch, decode and issue
//
// The fetched ROM word is registered, then decoded and issued in the next cycle with the FMA and aux
// slots together, and its controls travel two more registers to meet the operand registers. Issue
// stalls on a RECV whose slot is not full and on a SEND or DONE without room in the up queue, counting
// pushes still in flight. BR, JMP and LOOP cost three cycles, because the branch test reads port A
// in the cycle after issue and the target is fetched in the cycle after that.
module gup_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic [5:0]  read_addr_a,
  output logic [5:0]  read_addr_b,
  output logic [5:0]  read_addr_c,
  input  logic [8:0]  read_a_head,
  output logic        fma_valid,
  output logic        fma_neg_prod,
  output logic        fma_neg_add,
  output logic [5:0]  fma_dest,
  output logic        aux_write,
  output logic        aux_recv,
  output logic        aux_rand,
  output logic [5:0]  aux_dest,
  output logic        table_const,
  output logic [9:0]  table_index,
  input  logic        recv_ready,
  output logic        recv_take,
  input  logic [2:0]  queue_free,
  output logic        queue_push,
  output logic        queue_done,
  output logic [15:0] limit_count
);

  localparam logic [3:0] AUX_RECV = 4'd1;
  localparam logic [3:0] AUX_RAND = 4'd2;
  localparam logic [3:0] AUX_CONST = 4'd3;
  localparam logic [3:0] AUX_SEED = 4'd4;
  localparam logic [3:0] AUX_SEND = 4'd5;
  localparam logic [3:0] AUX_BR = 4'd6;
  localparam logic [3:0] AUX_JMP = 4'd7;
  localparam logic [3:0] AUX_SETC = 4'd8;
  localparam logic [3:0] AUX_LOOP = 4'd9;
  localparam logic [3:0] AUX_SETSG = 4'd10;
  localparam logic [3:0] AUX_CNT = 4'd11;
  localparam logic [3:0] AUX_DONE = 4'd12;

  logic            running;
  logic [9:0]      pc;
  logic [46:0]     rom_data;
  logic            ir_valid;
  logic [46:0]     ir;
  logic [1:0]      subgroup;
  logic [3:0][9:0] counter;

  // Program ROM
  gup_rom u_rom (
    .addr (pc),
    .data (rom_data)
  );

  // Instruction fields
  logic       ir_fma;
  logic       ir_neg_prod;
  logic       ir_neg_add;
  logic [5:0] ir_ra;
  logic [5:0] ir_rb;
  logic [5:0] ir_rc;
  logic [5:0] ir_rd;
  logic [3:0] ir_aux;
  logic [5:0] ir_xd;
  logic [9:0] ir_imm;

  assign ir_fma = ir[46];
  assign ir_neg_prod = ir[45];
  assign ir_neg_add = ir[44];
  assign ir_ra = ir[43:38];
  assign ir_rb = ir[37:32];
  assign ir_rc = ir[31:26];
  assign ir_rd = ir[25:20];
  assign ir_aux = ir[19:16];
  assign ir_xd = ir[15:10];
  assign ir_imm = ir[9:0];

  // Subgroup register mapping
  logic [5:0] map_a;
  logic [5:0] map_b;
  logic [5:0] map_c;
  logic [5:0] map_d;
  logic [5:0] map_x;
  logic [5:0] phys_rd;
  logic [5:0] phys_xd;

  gup_sgmap u_map_a (
    .sg   (subgroup),
    .virt (ir_ra[3:0]),
    .phys (map_a)
  );

  gup_sgmap u_map_b (
    .sg   (subgroup),
    .virt (ir_rb[3:0]),
    .phys (map_b)
  );

  gup_sgmap u_map_c (
    .sg   (subgroup),
    .virt (ir_rc[3:0]),
    .phys (map_c)
  );

  gup_sgmap u_map_d (
    .sg   (subgroup),
    .virt (ir_rd[3:0]),
    .phys (map_d)
  );

  gup_sgmap u_map_x (
    .sg   (subgroup),
    .virt (ir_xd[3:0]),
    .phys (map_x)
  );

  assign read_addr_a = (ir_ra[5:4] == 2'b11) ? map_a : ir_ra;
  assign read_addr_b = (ir_rb[5:4] == 2'b11) ? map_b : ir_rb;
  assign read_addr_c = (ir_rc[5:4] == 2'b11) ? map_c : ir_rc;
  assign phys_rd = (ir_rd[5:4] == 2'b11) ? map_d : ir_rd;
  assign phys_xd = (ir_xd[5:4] == 2'b11) ? map_x : ir_xd;

  // Aux decode
  logic is_recv;
  logic is_rand;
  logic is_const;
  logic is_seed;
  logic is_send;
  logic is_br;
  logic is_jmp;
  logic is_setc;
  logic is_loop;
  logic is_setsg;
  logic is_cnt;
  logic is_done;
  logic is_flow;
  logic is_push;
  logic is_aux_write;

  assign is_recv = ir_aux == AUX_RECV;
  assign is_rand = ir_aux == AUX_RAND;
  assign is_const = ir_aux == AUX_CONST;
  assign is_seed = ir_aux == AUX_SEED;
  assign is_send = ir_aux == AUX_SEND;
  assign is_br = ir_aux == AUX_BR;
  assign is_jmp = ir_aux == AUX_JMP;
  assign is_setc = ir_aux == AUX_SETC;
  assign is_loop = ir_aux == AUX_LOOP;
  assign is_setsg = ir_aux == AUX_SETSG;
  assign is_cnt = ir_aux == AUX_CNT;
  assign is_done = ir_aux == AUX_DONE;
  assign is_flow = is_br | is_jmp | is_loop;
  assign is_push = is_send | is_done;
  assign is_aux_write = is_recv | is_rand | is_const | is_seed;

  // Issue pipeline registers, stage 1 in the read cycle and stage 2 with the operand registers
  logic       stage1_fma;
  logic       stage1_neg_prod;
  logic       stage1_neg_add;
  logic [5:0] stage1_rd;
  logic       stage1_write;
  logic       stage1_recv;
  logic       stage1_rand;
  logic       stage1_const;
  logic [5:0] stage1_xd;
  logic [9:0] stage1_imm;
  logic       stage1_push;
  logic       stage1_done;
  logic       stage2_fma;
  logic       stage2_neg_prod;
  logic       stage2_neg_add;
  logic [5:0] stage2_rd;
  logic       stage2_write;
  logic       stage2_recv;
  logic       stage2_rand;
  logic       stage2_const;
  logic [5:0] stage2_xd;
  logic [9:0] stage2_imm;
  logic       stage2_push;
  logic       stage2_done;

  // Stalls
  logic [2:0] pushes_in_flight;
  logic       queue_short;
  logic       stall;
  logic       issue;

  assign pushes_in_flight = 3'(stage1_push) + 3'(stage2_push);
  assign queue_short = queue_free <= pushes_in_flight;
  assign stall = (is_recv & ~recv_ready) | (is_push & queue_short);
  assign issue = ir_valid & ~stall;
  assign recv_take = issue & is_recv;

  // Branch test on the word that port A reads in the cycle after issue
  logic       flow_pending;
  logic       flow_branch;
  logic       flow_jump;
  logic [1:0] flow_cond;
  logic [9:0] flow_target;
  logic       head_sign;
  logic       head_not_finite;
  logic       branch_true;
  logic       flow_taken;
  logic       loop_taken;

  assign head_sign = read_a_head[8];
  assign head_not_finite = &read_a_head[7:0];

  always_comb begin
    case (flow_cond)
      2'd0: branch_true = head_sign;
      2'd1: branch_true = ~head_sign;
      2'd2: branch_true = head_not_finite;
      default: branch_true = ~head_not_finite;
    endcase
  end

  assign flow_taken = flow_branch ? branch_true : flow_jump;
  assign loop_taken = counter[ir_xd[1:0]] != 10'd0;

  always_ff @(posedge clk) begin
    if (issue && is_flow) begin
      flow_branch <= is_br;
      flow_jump <= is_jmp | (is_loop & loop_taken);
      flow_cond <= ir_xd[1:0];
      flow_target <= ir_imm;
    end
  end

  // Fetch and program counter
  logic fetch;

  assign fetch = running & ~flow_pending & (~ir_valid | (issue & ~is_flow & ~is_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= 10'd0;
      ir_valid <= 1'b0;
      flow_pending <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      pc <= 10'd0;
      ir_valid <= 1'b0;
      flow_pending <= 1'b0;
    end else begin
      flow_pending <= issue & is_flow;
      if (issue && is_done) begin
        running <= 1'b0;
        pc <= 10'd0;
      end else if (flow_pending && flow_taken) begin
        pc <= flow_target;
      end else if (fetch) begin
        pc <= pc + 10'd1;
      end
      if (issue && (is_flow || is_done))
        ir_valid <= 1'b0;
      else if (fetch)
        ir_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      ir <= rom_data;
  end

  // Subgroup, loop counters, rejection-limit count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subgroup <= 2'd0;
      counter <= '0;
      limit_count <= 16'd0;
    end else begin
      if (issue && is_setsg)
        subgroup <= ir_imm[1:0];
      if (issue && is_setc)
        counter[ir_xd[1:0]] <= ir_imm;
      else if (issue && is_loop && loop_taken)
        counter[ir_xd[1:0]] <= counter[ir_xd[1:0]] - 10'd1;
      if (stage2_push && stage2_done)
        limit_count <= 16'd0;
      else if (issue && is_cnt && limit_count != 16'hFFFF)
        limit_count <= limit_count + 16'd1;
    end
  end

  // Issue pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_fma <= 1'b0;
      stage1_write <= 1'b0;
      stage1_push <= 1'b0;
      stage2_fma <= 1'b0;
      stage2_write <= 1'b0;
      stage2_push <= 1'b0;
    end else begin
      stage1_fma <= issue & ir_fma;
      stage1_write <= issue & is_aux_write;
      stage1_push <= issue & is_push;
      stage2_fma <= stage1_fma;
      stage2_write <= stage1_write;
      stage2_push <= stage1_push;
    end
  end

  always_ff @(posedge clk) begin
    stage1_neg_prod <= ir_neg_prod;
    stage1_neg_add <= ir_neg_add;
    stage1_rd <= phys_rd;
    stage1_recv <= is_recv;
    stage1_rand <= is_rand;
    stage1_const <= is_const;
    stage1_xd <= phys_xd;
    stage1_imm <= ir_imm;
    stage1_done <= is_done;
    stage2_neg_prod <= stage1_neg_prod;
    stage2_neg_add <= stage1_neg_add;
    stage2_rd <= stage1_rd;
    stage2_recv <= stage1_recv;
    stage2_rand <= stage1_rand;
    stage2_const <= stage1_const;
    stage2_xd <= stage1_xd;
    stage2_imm <= stage1_imm;
    stage2_done <= stage1_done;
  end

  // Controls with the operand registers
  assign fma_valid = stage2_fma;
  assign fma_neg_prod = stage2_neg_prod;
  assign fma_neg_add = stage2_neg_add;
  assign fma_dest = stage2_rd;
  assign aux_write = stage2_write;
  assign aux_recv = stage2_recv;
  assign aux_rand = stage2_rand;
  assign aux_dest = stage2_xd;
  assign table_const = stage2_const;
  assign table_index = stage2_imm;
  assign queue_push = stage2_push;
  assign queue_done = stage2_done;

endmodule
