// Crossbar between the banks, the fill port and the four column buses
//
// The scheduler hands over each bank read chunk three cycles after it was issued, and we age it
// here until its words come back. Element e of a chunk returns its real word at age 3 + e and its
// imaginary word at age 4 + e, both from bank e of the chunk, so one real-word register per
// element position is enough and no per-bank tags are needed. Complete elements go to the chunk's
// column bus or to the fabric unit's row buffer. Free bus cycles carry configuration words first
// and then the elements of a staged halo chunk. Two staging registers serve all four columns, so
// fill can take the next HALO beat while a chunk is still going out. Upstream, FREE words are
// passed to the scheduler at once, and WB and DONE words wait in a one-entry FIFO per column.
module gup_xbar #(
  parameter int TILES = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [8:0][31:0]     bank_rd_data,
  input  logic [8:0]           bank_rd_double,

  // Read chunk at age 3
  input  logic                 read_valid,
  input  logic                 read_row,
  input  logic [3:0]           read_tile,
  input  logic [2:0]           read_slot,
  input  logic [2:0][8:0]      read_bank,

  input  logic [3:0]           cfg_valid,
  input  logic [3:0][2:0]      cfg_type,
  input  logic [3:0][3:0]      cfg_rows,
  input  logic [1:0]           cfg_elem,
  input  logic [31:0]          cfg_data,
  output logic [3:0]           cfg_taken,

  input  logic                 halo_valid,
  input  logic [3:0]           halo_tile,
  input  logic [2:0]           halo_slot,
  input  logic [191:0]         halo_data,
  output logic                 halo_taken,
  output logic [3:0]           halo_busy,

  output logic [3:0]           col_valid,
  output logic [3:0][2:0]      col_type,
  output logic [3:0][2:0]      col_slot,
  output logic [3:0][1:0]      col_elem,
  output logic [3:0][3:0]      col_rows,
  output logic [3:0][63:0]     col_data,
  output logic [3:0]           col_stop,

  input  logic [3:0]           chain_valid,
  input  logic [3:0][1:0]      chain_row,
  input  logic [3:0][1:0]      chain_kind,
  input  logic [3:0][31:0]     chain_data,

  output logic [3:0]           free_valid,
  output logic [3:0][1:0]      free_row,

  output logic [3:0]           up_valid,
  output logic [3:0][1:0]      up_row,
  output logic [3:0][1:0]      up_kind,
  output logic [3:0][31:0]     up_data,
  input  logic [3:0]           up_ready,

  output logic                 row_elem_valid,
  output logic [1:0]           row_elem_index,
  output logic [63:0]          row_elem_data,

  output logic [TILES-1:0]     poison_tiles,
  output logic                 row_poison
);

  import gup_pkg::*;

  // Upstream FIFO depth
  // The stop register freezes every chain register of the column in the cycle it is high, and
  // no word is taken from the chain meanwhile. It rises when the FIFO will be full, so no word is
  // ever in flight towards a full FIFO. WB and DONE words take about two percent of a column's
  // cycles, and the scheduler holds the word it takes in a register of its own, so one entry is
  // enough. A column then passes one WB word every two cycles, which adds a few cycles to each
  // write-back burst.
  localparam int UP_DEPTH = 1;
  localparam int PTR_BITS = (UP_DEPTH > 1) ? $clog2(UP_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(UP_DEPTH + 1);

  // Read chunks by age
  logic [6:3]           age_valid;
  logic [6:3]           age_row;
  logic [6:3][3:0]      age_tile;
  logic [6:3][2:0]      age_slot;
  logic [6:3][2:0][8:0] age_bank;
  logic [6:4]           held_valid;
  logic [6:4]           held_row;
  logic [6:4][3:0]      held_tile;
  logic [6:4][2:0]      held_slot;
  logic [6:4][2:0][8:0] held_bank;

  assign age_valid = {held_valid, read_valid};
  assign age_row = {held_row, read_row};
  assign age_tile = {held_tile, read_tile};
  assign age_slot = {held_slot, read_slot};
  assign age_bank = {held_bank, read_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
    end else begin
      held_valid <= age_valid[5:3];
    end
  end

  always_ff @(posedge clk) begin
    held_row <= age_row[5:3];
    held_tile <= age_tile[5:3];
    held_slot <= age_slot[5:3];
    held_bank <= age_bank[5:3];
  end

  function automatic logic [31:0] bank_word(input logic [8:0] select, input logic [8:0][31:0] data);
    logic [31:0] word;
    word = '0;
    for (int b = 0; b < BANKS; b++) begin
      word = word | (data[b] & {32{select[b]}});
    end
    return word;
  endfunction

  // Real words, one register for each element position
  logic [2:0][8:0]  real_bank;
  logic [2:0][8:0]  imag_bank;
  logic [2:0][31:0] real_word;

  assign real_bank[0] = age_bank[3][0];
  assign real_bank[1] = age_bank[4][1];
  assign real_bank[2] = age_bank[5][2];
  assign imag_bank[0] = age_bank[4][0];
  assign imag_bank[1] = age_bank[5][1];
  assign imag_bank[2] = age_bank[6][2];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      real_word[e] <= bank_word(real_bank[e], bank_rd_data);
    end
  end

  // Complete elements, element e at age 4 + e
  logic [2:0]       element_valid;
  logic [2:0]       element_row;
  logic [2:0][3:0]  element_tile;
  logic [2:0][2:0]  element_slot;
  logic [2:0][63:0] element_data;

  assign element_valid = age_valid[6:4];
  assign element_row = age_row[6:4];
  assign element_tile = age_tile[6:4];
  assign element_slot = age_slot[6:4];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      element_data[e] = {bank_word(imag_bank[e], bank_rd_data), real_word[e]};
    end
  end

  // Uncorrectable words mark their destination
  logic [6:3][8:0] double_mask;

  assign double_mask[3] = real_bank[0];
  assign double_mask[4] = imag_bank[0] | real_bank[1];
  assign double_mask[5] = imag_bank[1] | real_bank[2];
  assign double_mask[6] = imag_bank[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_tiles <= '0;
      row_poison <= 1'b0;
    end else begin
      poison_tiles <= '0;
      row_poison <= 1'b0;
      for (int a = 3; a <= 6; a++) begin
        if (age_valid[a] && ((double_mask[a] & bank_rd_double) != '0)) begin
          if (age_row[a]) begin
            row_poison <= 1'b1;
          end else begin
            for (int t = 0; t < TILES; t++) begin
              if (age_tile[a] == 4'(t)) begin
                poison_tiles[t] <= 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Row buffer of the fabric unit
  logic        row_hit;
  logic [1:0]  row_hit_elem;
  logic [63:0] row_hit_data;

  always_comb begin
    row_hit = 1'b0;
    row_hit_elem = '0;
    row_hit_data = '0;
    for (int e = 0; e < 3; e++) begin
      if (element_valid[e] && element_row[e]) begin
        row_hit = 1'b1;
        row_hit_elem = 2'(e);
        row_hit_data = element_data[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_elem_valid <= 1'b0;
    end else begin
      row_elem_valid <= row_hit;
    end
  end

  always_ff @(posedge clk) begin
    row_elem_index <= row_hit_elem;
    row_elem_data <= row_hit_data;
  end

  // Halo staging
  // Fill takes at most one beat every two cycles and a column sends a chunk in three, so two
  // registers keep up with answers to different columns. Each column sends from the lower
  // register first.
  localparam int STAGES = 2;

  logic [STAGES-1:0]        stage_valid;
  logic [STAGES-1:0][3:0]   stage_tile;
  logic [STAGES-1:0][2:0]   stage_slot;
  logic [STAGES-1:0][1:0]   stage_next;
  logic [STAGES-1:0][191:0] stage_data;
  logic [STAGES-1:0]        stage_place;
  logic [3:0]               halo_column;
  logic [3:0][STAGES-1:0]   column_stage;

  always_comb begin
    stage_place = '0;
    for (int k = STAGES - 1; k >= 0; k--) begin
      if (!stage_valid[k]) begin
        stage_place = STAGES'(1) << k;
      end
    end
    if (!halo_valid) begin
      stage_place = '0;
    end
    for (int c = 0; c < 4; c++) begin
      column_stage[c] = '0;
      for (int k = STAGES - 1; k >= 0; k--) begin
        logic [1:0] column;
        column = 2'(stage_tile[k]);
        if (stage_valid[k] && (column == 2'(c))) begin
          column_stage[c] = STAGES'(1) << k;
        end
      end
      halo_column[c] = (column_stage[c] != '0);
    end
  end

  assign halo_taken = (stage_place != '0);
  assign halo_busy = halo_column;

  // Column bus selection, bank element first, then configuration, then halo
  logic [3:0]       bank_hit;
  logic [3:0][3:0]  bank_hit_rows;
  logic [3:0][2:0]  bank_hit_slot;
  logic [3:0][1:0]  bank_hit_elem;
  logic [3:0][63:0] bank_hit_data;
  logic [3:0]       halo_send;
  logic [3:0][2:0]  stage_hit_slot;
  logic [3:0][1:0]  stage_hit_elem;
  logic [3:0][3:0]  stage_hit_rows;
  logic [3:0][63:0] stage_hit_data;
  logic [STAGES-1:0] stage_send;
  logic [STAGES-1:0][63:0] stage_element;

  // Next element of each staging register, chosen once for whichever column it serves
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      case (stage_next[k])
        2'd0: stage_element[k] = stage_data[k][63:0];
        2'd1: stage_element[k] = stage_data[k][127:64];
        default: stage_element[k] = stage_data[k][191:128];
      endcase
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bank_hit[c] = 1'b0;
      bank_hit_rows[c] = '0;
      bank_hit_slot[c] = '0;
      bank_hit_elem[c] = '0;
      bank_hit_data[c] = '0;
      for (int e = 0; e < 3; e++) begin
        logic [3:0] tile;
        tile = element_tile[e];
        if (element_valid[e] && !element_row[e] && (tile[1:0] == 2'(c))) begin
          bank_hit[c] = 1'b1;
          bank_hit_rows[c] = 4'(1) << tile[3:2];
          bank_hit_slot[c] = element_slot[e];
          bank_hit_elem[c] = 2'(e);
          bank_hit_data[c] = element_data[e];
        end
      end
      cfg_taken[c] = cfg_valid[c] && !bank_hit[c];
      halo_send[c] = halo_column[c] && !bank_hit[c] && !cfg_valid[c];
      stage_hit_slot[c] = '0;
      stage_hit_elem[c] = '0;
      stage_hit_rows[c] = '0;
      stage_hit_data[c] = '0;
      for (int k = 0; k < STAGES; k++) begin
        logic [STAGES-1:0] select;
        logic [1:0]        row;
        select = column_stage[c];
        row = 2'(stage_tile[k] >> 2);
        if (select[k]) begin
          stage_hit_slot[c] = stage_slot[k];
          stage_hit_elem[c] = stage_next[k];
          stage_hit_rows[c] = 4'(1) << row;
          stage_hit_data[c] = stage_element[k];
        end
      end
    end
    for (int k = 0; k < STAGES; k++) begin
      logic [1:0]        column;
      logic [STAGES-1:0] select;
      column = 2'(stage_tile[k]);
      select = column_stage[column];
      stage_send[k] = halo_send[column] && select[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      for (int k = 0; k < STAGES; k++) begin
        if (stage_send[k] && (stage_next[k] == 2'd2)) begin
          stage_valid[k] <= 1'b0;
        end
        if (stage_place[k]) begin
          stage_valid[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < STAGES; k++) begin
      if (stage_place[k]) begin
        stage_tile[k] <= halo_tile;
        stage_slot[k] <= halo_slot;
        stage_next[k] <= '0;
        stage_data[k] <= halo_data;
      end else if (stage_send[k]) begin
        stage_next[k] <= stage_next[k] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        col_valid[c] <= bank_hit[c] || cfg_valid[c] || halo_column[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (bank_hit[c]) begin
        col_type[c] <= DN_CHUNK;
        col_slot[c] <= bank_hit_slot[c];
        col_elem[c] <= bank_hit_elem[c];
        col_rows[c] <= bank_hit_rows[c];
        col_data[c] <= bank_hit_data[c];
      end else if (cfg_valid[c]) begin
        col_type[c] <= cfg_type[c];
        col_slot[c] <= '0;
        col_elem[c] <= cfg_elem;
        col_rows[c] <= cfg_rows[c];
        col_data[c] <= {32'd0, cfg_data};
      end else begin
        col_type[c] <= DN_CHUNK;
        col_slot[c] <= stage_hit_slot[c];
        col_elem[c] <= stage_hit_elem[c];
        col_rows[c] <= stage_hit_rows[c];
        col_data[c] <= stage_hit_data[c];
      end
    end
  end

  // Freed slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        free_valid[c] <= chain_valid[c] && !col_stop[c] && (chain_kind[c] == UP_FREE);
      end
    end
  end

  always_ff @(posedge clk) begin
    free_row <= chain_row;
  end

  // Upstream FIFOs of WB and DONE words
  logic [1:0]                 fifo_row  [4][UP_DEPTH];
  logic                       fifo_done [4][UP_DEPTH];
  logic [31:0]                fifo_data [4][UP_DEPTH];
  logic [3:0][PTR_BITS-1:0]   fifo_head;
  logic [3:0][PTR_BITS-1:0]   fifo_tail;
  logic [3:0][COUNT_BITS-1:0] fifo_count;
  logic [3:0][COUNT_BITS-1:0] fifo_count_next;
  logic [3:0]                 fifo_pop;
  logic [3:0]                 fifo_push;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fifo_push[c] = chain_valid[c] && !col_stop[c] && (chain_kind[c] != UP_FREE);
      fifo_count_next[c] = fifo_count[c] + COUNT_BITS'(fifo_push[c]) - COUNT_BITS'(fifo_pop[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      col_stop <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (fifo_push[c]) begin
          fifo_tail[c] <= (fifo_tail[c] == PTR_BITS'(UP_DEPTH - 1)) ? '0 : fifo_tail[c] + 1'b1;
        end
        if (fifo_pop[c]) begin
          fifo_head[c] <= (fifo_head[c] == PTR_BITS'(UP_DEPTH - 1)) ? '0 : fifo_head[c] + 1'b1;
        end
        fifo_count[c] <= fifo_count_next[c];
        col_stop[c] <= (fifo_count_next[c] == COUNT_BITS'(UP_DEPTH));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int e = 0; e < UP_DEPTH; e++) begin
        if (fifo_push[c] && (fifo_tail[c] == PTR_BITS'(e))) begin
          fifo_row[c][e] <= chain_row[c];
          fifo_done[c][e] <= (chain_kind[c] == UP_DONE);
          fifo_data[c][e] <= chain_data[c];
        end
      end
    end
  end

  // FIFO heads to the scheduler
  // The FIFO words have no reset, so an empty head reads as WB. Its kind would otherwise be unknown after
  // reset and reach the scheduler's decode.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      up_valid[c] = (fifo_count[c] != '0);
      up_row[c] = '0;
      up_kind[c] = UP_WB;
      up_data[c] = '0;
      for (int e = 0; e < UP_DEPTH; e++) begin
        if (fifo_head[c] == PTR_BITS'(e)) begin
          up_row[c] = fifo_row[c][e];
          up_kind[c] = (up_valid[c] && fifo_done[c][e]) ? UP_DONE : UP_WB;
          up_data[c] = fifo_data[c][e];
        end
      end
    end
  end

  assign fifo_pop = up_valid & up_ready;

endmodule
