// Crossbar between the banks, the fill port and the four column buses
//
// Bank read data return three cycles after the request together with the tag that the
// scheduler sent with it. The real word is held per bank, and the element is complete
// when its imaginary word arrives, which then goes to the tag's column bus or to the
// row buffer of the fabric unit. Free bus cycles carry configuration words first and then
// the elements of the column's staged halo chunk. Upstream, FREE words are passed to the
// scheduler as they arrive, four a cycle, because they return credits and must not wait
// behind write-back bursts. WB and DONE words fill a small FIFO per column that stops the
// chain early enough to absorb the words still in flight, and the scheduler takes the head
// of every column's FIFO in the same cycle.
module gup_xbar #(
  parameter int READ_LATENCY = 3,
  parameter int UP_DEPTH = 12
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [8:0]        bank_rd_valid,
  input  logic [8:0][31:0]  bank_rd_data,
  input  logic [8:0]        bank_rd_double,

  input  logic [8:0]        tag_valid,
  input  logic [8:0]        tag_row_read,
  input  logic [8:0][3:0]   tag_tile,
  input  logic [8:0][2:0]   tag_slot,
  input  logic [8:0][1:0]   tag_elem,
  input  logic [8:0]        tag_im,

  input  logic [3:0]        cfg_valid,
  input  logic [3:0][2:0]   cfg_type,
  input  logic [3:0][3:0]   cfg_rows,
  input  logic [3:0][1:0]   cfg_elem,
  input  logic [3:0][31:0]  cfg_data,
  output logic [3:0]        cfg_taken,

  input  logic              halo_push,
  input  logic [3:0]        halo_tile,
  input  logic [2:0]        halo_slot,
  input  logic [191:0]      halo_data,
  output logic [3:0]        halo_busy,

  output logic [3:0]        col_valid,
  output logic [3:0][2:0]   col_type,
  output logic [3:0][2:0]   col_slot,
  output logic [3:0][1:0]   col_elem,
  output logic [3:0][3:0]   col_rows,
  output logic [3:0][63:0]  col_data,
  output logic [3:0]        col_stop,

  input  logic [3:0]        chain_valid,
  input  logic [3:0][1:0]   chain_row,
  input  logic [3:0][1:0]   chain_kind,
  input  logic [3:0][31:0]  chain_data,

  output logic [3:0]        free_valid,
  output logic [3:0][1:0]   free_row,

  output logic [3:0]        up_valid,
  output logic [3:0][1:0]   up_row,
  output logic [3:0][1:0]   up_kind,
  output logic [3:0][31:0]  up_data,
  input  logic [3:0]        up_ready,

  output logic              row_elem_valid,
  output logic [1:0]        row_elem_index,
  output logic [63:0]       row_elem_data,

  output logic [15:0]       poison_tiles,
  output logic              row_poison
);

  import gup_pkg::*;

  localparam int STOP_LEVEL = UP_DEPTH - 8;
  localparam int PTR_BITS = $clog2(UP_DEPTH);
  localparam int COUNT_BITS = $clog2(UP_DEPTH + 1);

  // Read tags aligned with the bank latency
  logic [8:0]      delay_valid   [READ_LATENCY];
  logic [8:0]      delay_row     [READ_LATENCY];
  logic [8:0][3:0] delay_tile    [READ_LATENCY];
  logic [8:0][2:0] delay_slot    [READ_LATENCY];
  logic [8:0][1:0] delay_elem    [READ_LATENCY];
  logic [8:0]      delay_im      [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < READ_LATENCY; d++) begin
        delay_valid[d] <= '0;
        delay_row[d] <= '0;
        delay_tile[d] <= '0;
        delay_slot[d] <= '0;
        delay_elem[d] <= '0;
        delay_im[d] <= '0;
      end
    end else begin
      delay_valid[0] <= tag_valid;
      delay_row[0] <= tag_row_read;
      delay_tile[0] <= tag_tile;
      delay_slot[0] <= tag_slot;
      delay_elem[0] <= tag_elem;
      delay_im[0] <= tag_im;
      for (int d = 1; d < READ_LATENCY; d++) begin
        delay_valid[d] <= delay_valid[d - 1];
        delay_row[d] <= delay_row[d - 1];
        delay_tile[d] <= delay_tile[d - 1];
        delay_slot[d] <= delay_slot[d - 1];
        delay_elem[d] <= delay_elem[d - 1];
        delay_im[d] <= delay_im[d - 1];
      end
    end
  end

  logic [8:0]      return_valid;
  logic [8:0]      return_row;
  logic [8:0][3:0] return_tile;
  logic [8:0][2:0] return_slot;
  logic [8:0][1:0] return_elem;
  logic [8:0]      return_im;

  assign return_valid = delay_valid[READ_LATENCY - 1] & bank_rd_valid;
  assign return_row = delay_row[READ_LATENCY - 1];
  assign return_tile = delay_tile[READ_LATENCY - 1];
  assign return_slot = delay_slot[READ_LATENCY - 1];
  assign return_elem = delay_elem[READ_LATENCY - 1];
  assign return_im = delay_im[READ_LATENCY - 1];

  // Real words held per bank
  logic [8:0][31:0] real_hold;
  logic [8:0]       element_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_hold <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (return_valid[b] && !return_im[b]) begin
          real_hold[b] <= bank_rd_data[b];
        end
      end
    end
  end

  assign element_done = return_valid & return_im;

  // Uncorrectable words mark their destination
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_tiles <= '0;
      row_poison <= 1'b0;
    end else begin
      poison_tiles <= '0;
      row_poison <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (return_valid[b] && bank_rd_double[b]) begin
          if (return_row[b]) begin
            row_poison <= 1'b1;
          end else begin
            poison_tiles[return_tile[b]] <= 1'b1;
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
    for (int b = 0; b < BANKS; b++) begin
      if (element_done[b] && return_row[b]) begin
        row_hit = 1'b1;
        row_hit_elem = row_hit_elem | return_elem[b];
        row_hit_data = row_hit_data | {bank_rd_data[b], real_hold[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_elem_valid <= 1'b0;
      row_elem_index <= '0;
      row_elem_data <= '0;
    end else begin
      row_elem_valid <= row_hit;
      row_elem_index <= row_hit_elem;
      row_elem_data <= row_hit_data;
    end
  end

  // Halo staging, one chunk per column
  logic [3:0]        stage_valid;
  logic [3:0][1:0]   stage_row;
  logic [3:0][2:0]   stage_slot;
  logic [3:0][1:0]   stage_next;
  logic [3:0][191:0] stage_data;

  assign halo_busy = stage_valid;

  // Column bus selection
  logic [3:0]       bank_hit;
  logic [3:0][3:0]  bank_hit_tile;
  logic [3:0][2:0]  bank_hit_slot;
  logic [3:0][1:0]  bank_hit_elem;
  logic [3:0][63:0] bank_hit_data;
  logic [3:0]       stage_send;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bank_hit[c] = 1'b0;
      bank_hit_tile[c] = '0;
      bank_hit_slot[c] = '0;
      bank_hit_elem[c] = '0;
      bank_hit_data[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (element_done[b] && !return_row[b] && (return_tile[b][1:0] == 2'(c))) begin
          bank_hit[c] = 1'b1;
          bank_hit_tile[c] = bank_hit_tile[c] | return_tile[b];
          bank_hit_slot[c] = bank_hit_slot[c] | return_slot[b];
          bank_hit_elem[c] = bank_hit_elem[c] | return_elem[b];
          bank_hit_data[c] = bank_hit_data[c] | {bank_rd_data[b], real_hold[b]};
        end
      end
      cfg_taken[c] = cfg_valid[c] && !bank_hit[c];
      stage_send[c] = stage_valid[c] && !bank_hit[c] && !cfg_valid[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= '0;
      col_type <= '0;
      col_slot <= '0;
      col_elem <= '0;
      col_rows <= '0;
      col_data <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        col_valid[c] <= bank_hit[c] || cfg_valid[c] || stage_valid[c];
        if (bank_hit[c]) begin
          col_type[c] <= DN_CHUNK;
          col_slot[c] <= bank_hit_slot[c];
          col_elem[c] <= bank_hit_elem[c];
          col_rows[c] <= 4'(1) << bank_hit_tile[c][3:2];
          col_data[c] <= bank_hit_data[c];
        end else if (cfg_valid[c]) begin
          col_type[c] <= cfg_type[c];
          col_slot[c] <= '0;
          col_elem[c] <= cfg_elem[c];
          col_rows[c] <= cfg_rows[c];
          col_data[c] <= {32'd0, cfg_data[c]};
        end else if (stage_valid[c]) begin
          col_type[c] <= DN_CHUNK;
          col_slot[c] <= stage_slot[c];
          col_elem[c] <= stage_next[c];
          col_rows[c] <= 4'(1) << stage_row[c];
          col_data[c] <= stage_data[c][64 * stage_next[c] +: 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_row <= '0;
      stage_slot <= '0;
      stage_next <= '0;
      stage_data <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (stage_send[c]) begin
          stage_next[c] <= stage_next[c] + 2'd1;
          if (stage_next[c] == 2'd2) begin
            stage_valid[c] <= 1'b0;
          end
        end
        if (halo_push && (halo_tile[1:0] == 2'(c))) begin
          stage_valid[c] <= 1'b1;
          stage_row[c] <= halo_tile[3:2];
          stage_slot[c] <= halo_slot;
          stage_next[c] <= '0;
          stage_data[c] <= halo_data;
        end
      end
    end
  end

  // Upstream FIFOs
  logic [3:0][1:0]            fifo_row  [UP_DEPTH];
  logic [3:0][1:0]            fifo_kind [UP_DEPTH];
  logic [3:0][31:0]           fifo_data [UP_DEPTH];
  logic [3:0][PTR_BITS-1:0]   fifo_head;
  logic [3:0][PTR_BITS-1:0]   fifo_tail;
  logic [3:0][COUNT_BITS-1:0] fifo_count;
  logic [3:0][COUNT_BITS-1:0] fifo_count_next;
  logic [3:0]                 fifo_pop;
  logic [3:0]                 fifo_push;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      fifo_push[c] = chain_valid[c] && (chain_kind[c] != UP_FREE);
      fifo_count_next[c] = fifo_count[c] + COUNT_BITS'(fifo_push[c]) - COUNT_BITS'(fifo_pop[c]);
    end
  end

  // Freed slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
      free_row <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        free_valid[c] <= chain_valid[c] && (chain_kind[c] == UP_FREE);
        free_row[c] <= chain_row[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < UP_DEPTH; e++) begin
        fifo_row[e] <= '0;
        fifo_kind[e] <= '0;
        fifo_data[e] <= '0;
      end
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      col_stop <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (fifo_push[c]) begin
          fifo_row[fifo_tail[c]][c] <= chain_row[c];
          fifo_kind[fifo_tail[c]][c] <= chain_kind[c];
          fifo_data[fifo_tail[c]][c] <= chain_data[c];
          fifo_tail[c] <= (fifo_tail[c] == PTR_BITS'(UP_DEPTH - 1)) ? '0 : fifo_tail[c] + 1'b1;
        end
        if (fifo_pop[c]) begin
          fifo_head[c] <= (fifo_head[c] == PTR_BITS'(UP_DEPTH - 1)) ? '0 : fifo_head[c] + 1'b1;
        end
        fifo_count[c] <= fifo_count_next[c];
        col_stop[c] <= (fifo_count_next[c] >= COUNT_BITS'(STOP_LEVEL));
      end
    end
  end

  // FIFO heads to the scheduler
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      up_valid[c] = (fifo_count[c] != '0);
      up_row[c] = fifo_row[fifo_head[c]][c];
      up_kind[c] = fifo_kind[fifo_head[c]][c];
      up_data[c] = fifo_data[fifo_head[c]][c];
      fifo_pop[c] = up_valid[c] && up_ready[c];
    end
  end

endmodule
