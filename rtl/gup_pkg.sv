// Shared constants of the gauge-update cluster
package gup_pkg;

  // Fill and drain beat types (header word 7, bits 3:0)
  localparam logic [3:0] BEAT_LOAD = 4'd1;
  localparam logic [3:0] BEAT_HALO = 4'd2;
  localparam logic [3:0] BEAT_GO = 4'd3;
  localparam logic [3:0] BEAT_LINK = 4'd8;
  localparam logic [3:0] BEAT_HALO_REQ = 4'd9;
  localparam logic [3:0] BEAT_DONE = 4'd10;
  localparam logic [3:0] BEAT_DUMP = 4'd11;
  localparam logic [3:0] BEAT_READY = 4'd12;

  // Column bus word types
  localparam logic [2:0] DN_CHUNK = 3'd0;
  localparam logic [2:0] DN_BETA = 3'd1;
  localparam logic [2:0] DN_SEED = 3'd2;
  localparam logic [2:0] DN_START = 3'd3;

  // Upstream word kinds
  localparam logic [1:0] UP_WB = 2'd0;
  localparam logic [1:0] UP_FREE = 2'd1;
  localparam logic [1:0] UP_DONE = 2'd2;

  // Sizes
  localparam int LINKS = 1024;
  localparam int BANKS = 9;
  localparam int CHUNKS_PER_LINK = 57;
  localparam int SLOTS = 5;
  localparam int WORDS_PER_LINK = 18;
  localparam int HALO_ROUND_TRIP = 64;

  // Register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] REG_BETA = 8'h10;
  localparam logic [7:0] REG_SWEEPS = 8'h14;
  localparam logic [7:0] REG_RUN = 8'h18;
  localparam logic [7:0] REG_TILES = 8'h1C;
  localparam logic [7:0] REG_SEED_TILE = 8'h20;
  localparam logic [7:0] REG_SEED0 = 8'h24;
  localparam logic [7:0] REG_SEED_COMMIT = 8'h34;
  localparam logic [7:0] REG_CYCLES = 8'h38;
  localparam logic [7:0] REG_DROP_COUNT = 8'h3C;
  localparam logic [7:0] REG_ECC_COUNT0 = 8'h40;
  localparam logic [7:0] REG_INJ_MASK = 8'h64;
  localparam logic [7:0] REG_INJ_CTRL = 8'h68;
  localparam logic [7:0] REG_LIMIT_COUNT = 8'h6C;

  // Status bits
  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_CORRECTED = 2;
  localparam int ST_UNCORRECTABLE = 3;
  localparam int ST_WAIT_GO = 4;
  localparam int ST_ZERO_SEED = 5;
  localparam int ST_DROPPED = 6;
  localparam int ST_LIMIT = 7;
  localparam int ST_SEED_REFUSED = 8;

  // Bank of element (i, j) for a site of rotation r
  function automatic logic [3:0] bank_of(input logic [1:0] i, input logic [1:0] j, input logic [1:0] r);
    logic [2:0] row;
    logic [2:0] col;
    row = (3'(i) + 3'(r)) % 3'd3;
    col = (3'(j) + 3'(r)) % 3'd3;
    return 4'(3 * row + col);
  endfunction

  // Site rotation f(s) = (x0 + x1 + x2 + x3) mod 3
  function automatic logic [1:0] rotation_of(input logic [7:0] site);
    logic [3:0] sum;
    sum = 4'(site[1:0]) + 4'(site[3:2]) + 4'(site[5:4]) + 4'(site[7:6]);
    return 2'(sum % 4'd3);
  endfunction

endpackage
