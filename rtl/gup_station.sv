// Column station beside one tile: down-bus stage, tile select and upstream merge
//
// The column bus is registered here once and passed north, and the same register drives the
// tile's dn_* pins, with dn_valid as the only extra flop. Upstream, words from the stations to
// the north always pass, and the tile's words enter the chain only in free cycles. The crossbar's
// stop freezes every chain register of the column in the same cycle. A tile word that finds the skid empty and the chain
// free goes straight onto the chain.
//
// The tile registers up_ready and then its output word, so a word may arrive two cycles after each
// cycle of up_ready, and the two words granted before up_ready falls are still on their way. We keep
// a two-entry skid and raise up_ready only when the skid count plus the words granted in the last two
// cycles is at most one, so even a chain stopped for good never overflows it. A write-back burst then
// streams at two words in three cycles, which costs a few cycles a link against a three-entry skid.
module gup_station #(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_in_valid,
  input  logic [2:0]  bus_in_type,
  input  logic [2:0]  bus_in_slot,
  input  logic [1:0]  bus_in_elem,
  input  logic [3:0]  bus_in_rows,
  input  logic [63:0] bus_in_data,
  input  logic        stop_in,
  output logic        bus_out_valid,
  output logic [2:0]  bus_out_type,
  output logic [2:0]  bus_out_slot,
  output logic [1:0]  bus_out_elem,
  output logic [3:0]  bus_out_rows,
  output logic [63:0] bus_out_data,

  input  logic        chain_in_valid,
  input  logic [1:0]  chain_in_row,
  input  logic [1:0]  chain_in_kind,
  input  logic [31:0] chain_in_data,
  output logic        chain_out_valid,
  output logic [1:0]  chain_out_row,
  output logic [1:0]  chain_out_kind,
  output logic [31:0] chain_out_data,

  output logic        tile_rst_n,
  output logic        dn_valid,
  output logic [2:0]  dn_type,
  output logic [2:0]  dn_slot,
  output logic [1:0]  dn_elem,
  output logic [63:0] dn_data,
  input  logic        up_valid,
  output logic        up_ready,
  input  logic [1:0]  up_kind,
  input  logic [31:0] up_data
);

  localparam logic [1:0] ROW_INDEX = 2'(ROW);

  localparam int SKID_DEPTH = 2;

  // Tile reset copy
  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Column bus stage
  // Only the valid and the tile select are reset. The tile reads its pins only with dn_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_out_valid <= 1'b0;
      dn_valid <= 1'b0;
    end else begin
      bus_out_valid <= bus_in_valid;
      dn_valid <= bus_in_valid && bus_in_rows[ROW];
    end
  end

  always_ff @(posedge clk) begin
    bus_out_type <= bus_in_type;
    bus_out_slot <= bus_in_slot;
    bus_out_elem <= bus_in_elem;
    bus_out_rows <= bus_in_rows;
    bus_out_data <= bus_in_data;
  end

  assign dn_type = bus_out_type;
  assign dn_slot = bus_out_slot;
  assign dn_elem = bus_out_elem;
  assign dn_data = bus_out_data;

  // Upstream skid
  logic [1:0]  skid_kind [SKID_DEPTH];
  logic [31:0] skid_data [SKID_DEPTH];
  logic        skid_head;
  logic        skid_tail;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_push;
  logic        skid_pop;
  logic        chain_free;
  logic        tile_direct;
  logic        ready_past;

  assign chain_free = !chain_in_valid && !stop_in;
  assign tile_direct = up_valid && chain_free && (skid_count == 2'd0);
  assign skid_push = up_valid && !tile_direct;
  assign skid_pop = (skid_count != 2'd0) && chain_free;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_count <= '0;
      up_ready <= 1'b0;
      ready_past <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_tail <= !skid_tail;
      end
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
      skid_count <= skid_count_next;
      ready_past <= up_ready;
      up_ready <= ((skid_count_next == 2'd0) && !(up_ready && ready_past))
                  || ((skid_count_next == 2'd1) && !up_ready && !ready_past);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SKID_DEPTH; e++) begin
      if (skid_push && skid_tail == 1'(e)) begin
        skid_kind[e] <= up_kind;
        skid_data[e] <= up_data;
      end
    end
  end

  // Upstream merge, northern traffic first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else if (!stop_in) begin
      chain_out_valid <= chain_in_valid || skid_pop || tile_direct;
    end
  end

  always_ff @(posedge clk) begin
    if (!stop_in) begin
      if (chain_in_valid) begin
        chain_out_row <= chain_in_row;
        chain_out_kind <= chain_in_kind;
        chain_out_data <= chain_in_data;
      end else if (skid_pop) begin
        chain_out_row <= ROW_INDEX;
        chain_out_kind <= skid_head ? skid_kind[1] : skid_kind[0];
        chain_out_data <= skid_head ? skid_data[1] : skid_data[0];
      end else begin
        chain_out_row <= ROW_INDEX;
        chain_out_kind <= up_kind;
        chain_out_data <= up_data;
      end
    end
  end

endmodule
