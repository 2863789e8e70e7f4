// Scheduler: sub-sweep order, link dispatch, chunk streaming, halo requests and barrier
//
// A start sends beta to every tile and a READY beat, and each sub-sweep (q = 2 mu + parity,
// even sites first) waits for the GO that names this run and sub-sweep. Every tile owns a fixed
// list of links, handed over one at a time when it is idle, and a cursor over the chunk list of
// the link. A shared three-stage pipeline picks a tile that has a free receive slot, looks up its
// next chunk and places it in a small pool of bank chunks or of halo chunks, from which the issue
// stage sends one bank chunk and one halo request a cycle. A chunk that finds its pool full is
// dropped and its tile picked again later. The three reads of a bank chunk are staggered by one cycle so that
// its elements reach the column bus back to back, and the last four issued reads are kept to plan
// the bank use. Write-back words from the four columns, merged by round robin, use the first of two
// write registers and LOAD rows use both, write-back first. Words are encoded as they enter them, so
// the bank path after the write decision carries no encoder. The sub-sweep ends with a DONE beat once all 128
// links are back in the banks and their LINK beats are accepted.
module gup_sched
  import gup_pkg::*;
  import gup_chunk_pkg::*;
#(
  parameter int TILES = 12
) (
  input  logic               clk,
  input  logic               rst_n,

  // Registers
  input  logic [31:0]        cfg_beta,
  input  logic [15:0]        cfg_sweeps,
  input  logic [7:0]         cfg_run,
  input  logic               cmd_start,
  input  logic               cmd_abort,
  input  logic               cmd_dump,
  input  logic               seed_commit,
  input  logic [3:0]         seed_tile,
  input  logic [127:0]       seed_words,
  output logic               busy,
  output logic               waiting_go,
  output logic               done_event,
  output logic               limit_event,
  output logic [15:0]        limit_count_add,
  output logic               zero_seed_event,
  output logic [31:0]        cycles,
  output logic               cycles_valid,

  // Bank requests, and the read chunk at age 3
  output logic [8:0]         bank_req_valid,
  output logic [8:0]         bank_req_write,
  output logic [8:0][10:0]   bank_req_addr,
  output logic [8:0][38:0]   bank_req_wdata,
  output logic               read_valid,
  output logic               read_row,
  output logic [3:0]         read_tile,
  output logic [2:0]         read_slot,
  output logic [2:0][8:0]    read_bank,

  // Crossbar
  output logic [3:0]         cfg_valid,
  output logic [3:0][2:0]    cfg_type,
  output logic [3:0][3:0]    cfg_rows,
  output logic [1:0]         cfg_elem,
  output logic [31:0]        cfg_data,
  input  logic [3:0]         cfg_taken,
  input  logic [3:0]         halo_busy,
  input  logic [TILES-1:0]   poison_tiles,
  input  logic               row_poison,
  input  logic [3:0]         free_valid,
  input  logic [3:0][1:0]    free_row,
  input  logic [3:0]         up_valid,
  input  logic [3:0][1:0]    up_row,
  input  logic [3:0][1:0]    up_kind,
  input  logic [3:0][31:0]   up_data,
  output logic [3:0]         up_ready,

  // Fabric unit
  input  logic               load_valid,
  input  logic [9:0]         load_link,
  input  logic [1:0]         load_row,
  input  logic [191:0]       load_data,
  output logic               load_taken,
  input  logic               row_req_valid,
  input  logic [9:0]         row_req_link,
  input  logic [2:0][8:0]    row_req_bank,
  output logic               row_req_taken,
  output logic               link_job_valid,
  output logic [9:0]         link_job_link,
  input  logic               link_job_ready,
  input  logic               link_done,
  input  logic               link_idle,
  output logic               halo_req_valid,
  input  logic               halo_req_ready,
  output logic [11:0]        halo_req_coords,
  output logic [1:0]         halo_req_dir,
  output logic               halo_req_column,
  output logic [1:0]         halo_req_index,
  output logic [15:0]        halo_req_seq,
  output logic               open_valid,
  output logic [3:0]         open_tile,
  output logic [2:0]         open_slot,
  output logic [15:0]        open_seq,
  input  logic               open_pop,
  output logic [7:0]         run_number,
  output logic [7:0]         subsweep_number,
  input  logic               go,
  output logic               ctrl_valid,
  output logic               ctrl_done,
  input  logic               ctrl_taken,
  output logic               dump_start,
  input  logic               dump_active
);

  localparam int LINKS_PER_SUBSWEEP = 128;
  // In the staple phase a tile takes a chunk about every 27 cycles and about a quarter of the staple
  // chunks are halo chunks, so twelve to sixteen tiles open a request every seven to ten cycles. An
  // answer comes R = 64 cycles after its request, plus a few cycles on each side, so eight to ten
  // requests are open. Sixteen entries leave room for the start of a link, whose first five chunks
  // are requested together. Further requests wait while the queue is full.
  localparam int OPEN_DEPTH = 16;
  localparam int OPEN_BITS = $clog2(OPEN_DEPTH);
  // Drain takes a HALO_REQ beat at most every other cycle, so two queued requests keep it busy
  localparam int HALO_DEPTH = 2;
  localparam int TILE_BITS = 4;
  localparam logic [5:0] LAST_CURSOR = 6'(CHUNKS_PER_LINK);

  // Chunks waiting for the issue stage. A column bus takes one bank chunk every three cycles, so
  // four bank chunks keep the buses busy while a bank conflict holds one back. Halo requests leave
  // at most one every two cycles on drain, so two halo chunks are enough.
  localparam int BANK_POOL = 4;
  localparam int POOL_BITS = $clog2(BANK_POOL);
  localparam int HALO_POOL = 2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_BETA,
    S_READY,
    S_WAIT_GO,
    S_RUN,
    S_DONE,
    S_DRAIN
  } state_t;

  // Check bits of the (39,32) Hsiao code. The columns are those of gup_bank's decoder, data bit 31
  // first, and every bench run fails on a mismatch because each read would then be flagged.
  localparam logic [223:0] DATA_COLUMNS = {
    7'h70, 7'h68, 7'h64, 7'h62, 7'h58, 7'h54, 7'h52, 7'h51,
    7'h4C, 7'h4A, 7'h49, 7'h46, 7'h45, 7'h43, 7'h34, 7'h32,
    7'h31, 7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C,
    7'h1A, 7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B
  };

  function automatic logic [6:0] check_bits(input logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 32; i++) begin
      check = check ^ (DATA_COLUMNS[7 * i +: 7] & {7{data[i]}});
    end
    return check;
  endfunction

  function automatic logic [8:0] bank_onehot(input logic [1:0] i, input logic [1:0] j, input logic [1:0] r);
    return 9'(1) << bank_of(i, j, r);
  endfunction

  // Site of link n of the sub-sweep, among the sites of one parity
  function automatic logic [7:0] site_of(input logic [6:0] n, input logic parity_bit);
    return {n[6:0], parity_bit ^ n[1] ^ n[3] ^ n[5]};
  endfunction

  // Run state
  state_t      state;
  logic [7:0]  run_q;
  logic [31:0] beta_q;
  logic [15:0] sweeps_q;
  logic [15:0] sweep;
  logic [2:0]  subsweep;
  logic [7:0]  links_done;
  logic        abort_q;
  logic        poison_row_q;
  logic        dispatch_enable;
  logic        poison_any;
  logic        quiet;
  logic [1:0]  mu;
  logic        parity;

  assign mu = subsweep[2:1];
  assign parity = subsweep[0];
  assign run_number = run_q;
  assign subsweep_number = {sweep[4:0], subsweep};

  // Per-tile state
  // link_n is the tile's current link while it is active and its next one while it is idle.
  logic [TILES-1:0] active;
  logic [TILES-1:0] poison;
  logic [TILES-1:0] queued;
  logic [7:0]       link_n   [TILES];
  logic [3:0]       link_m   [TILES];
  logic [5:0]       cursor   [TILES];
  logic [2:0]       credit   [TILES];
  logic [4:0]       wb_count [TILES];

  assign poison_any = (|poison) || poison_row_q;
  assign dispatch_enable = (state == S_RUN) && !abort_q && !poison_any;

  // Chunk pools
  logic [BANK_POOL-1:0] bank_pool_valid;
  logic [TILE_BITS-1:0] bank_pool_tile [BANK_POOL];
  logic [2:0]           bank_pool_slot [BANK_POOL];
  logic [9:0]           bank_pool_link [BANK_POOL];
  logic [2:0][8:0]      bank_pool_bank [BANK_POOL];
  logic [HALO_POOL-1:0] halo_pool_valid;
  logic [TILE_BITS-1:0] halo_pool_tile   [HALO_POOL];
  logic [2:0]           halo_pool_slot   [HALO_POOL];
  logic [16:0]          halo_pool_fields [HALO_POOL];

  // Pipeline stage A: pick a tile with a free slot, counting a slot freed in this cycle. The round
  // robin starts above the last pick and wraps to the lowest eligible tile.
  logic [TILES-1:0]     eligible;
  logic [TILES-1:0]     pick_above;
  logic [TILES-1:0]     pick_upper;
  logic [TILES-1:0]     pick_onehot;
  logic [TILES-1:0]     pick_after;
  logic                 pick_found;
  logic                 a_valid;
  logic [TILES-1:0]     a_select;
  logic                 b_valid;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      eligible[t] = active[t] && !queued[t] && (cursor[t] != LAST_CURSOR)
                    && ((credit[t] != 3'd0) || (free_valid[t % 4] && free_row[t % 4] == 2'(t / 4)));
    end
    pick_upper = eligible & pick_above;
    pick_found = (eligible != '0);
    pick_onehot = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if ((pick_upper != '0) ? pick_upper[t] : eligible[t]) begin
        pick_onehot = TILES'(1) << t;
      end
    end
    begin
      logic below;
      below = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        pick_after[t] = below;
        below = below || pick_onehot[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_above <= '0;
      a_valid <= 1'b0;
    end else begin
      a_valid <= pick_found;
      if (pick_found) begin
        pick_above <= pick_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    a_select <= pick_onehot;
  end

  // Stage B: the picked tile's link and cursor, and the chunk list. Neither changes while the tile
  // is queued, so they are read here rather than in the pick cycle.
  logic [TILE_BITS-1:0] a_tile;
  logic [7:0]           a_link;
  logic [5:0]           a_cursor;
  logic [TILE_BITS-1:0] b_tile;
  logic [7:0]           b_site;
  logic [2:0]           b_slot;
  logic [12:0]          b_entry;

  always_comb begin
    a_tile = '0;
    a_link = '0;
    a_cursor = '0;
    for (int t = 0; t < TILES; t++) begin
      if (a_select[t]) begin
        a_tile = a_tile | TILE_BITS'(t);
        a_link = a_link | link_n[t];
        a_cursor = a_cursor | cursor[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_tile <= a_tile;
    b_site <= site_of(a_link[6:0], parity);
    b_slot <= 3'(a_cursor % 6'd5);
    b_entry <= chunk_entry(mu, a_cursor);
  end

  // Stage C: target link, halo test and banks, into the first free entry of its pool
  logic [11:0]     c_coords;
  logic            c_halo;
  logic [7:0]      c_site;
  logic [1:0]      c_rotation;
  logic [2:0][8:0]      c_bank;
  logic [BANK_POOL-1:0] c_bank_place;
  logic [HALO_POOL-1:0] c_halo_place;
  logic                 c_drop;

  always_comb begin
    c_halo = 1'b0;
    for (int k = 0; k < 4; k++) begin
      c_coords[3 * k +: 3] = {1'b0, b_site[2 * k +: 2]} + {b_entry[10 - 2 * k], b_entry[10 - 2 * k -: 2]} + 3'd1;
      if (c_coords[3 * k +: 3] == 3'd0 || c_coords[3 * k +: 3] == 3'd5) begin
        c_halo = 1'b1;
      end
      c_site[2 * k +: 2] = 2'(c_coords[3 * k +: 3] - 3'd1);
    end
    c_rotation = rotation_of(c_site);
    for (int e = 0; e < 3; e++) begin
      if (b_entry[2]) begin
        c_bank[e] = bank_onehot(2'(e), b_entry[1:0], c_rotation);
      end else begin
        c_bank[e] = bank_onehot(b_entry[1:0], 2'(e), c_rotation);
      end
    end
    c_bank_place = '0;
    for (int p = BANK_POOL - 1; p >= 0; p--) begin
      if (!bank_pool_valid[p]) begin
        c_bank_place = BANK_POOL'(1) << p;
      end
    end
    c_halo_place = '0;
    for (int p = HALO_POOL - 1; p >= 0; p--) begin
      if (!halo_pool_valid[p]) begin
        c_halo_place = HALO_POOL'(1) << p;
      end
    end
    if (!b_valid || c_halo) begin
      c_bank_place = '0;
    end
    if (!b_valid || !c_halo) begin
      c_halo_place = '0;
    end
    c_drop = b_valid && (c_bank_place == '0) && (c_halo_place == '0);
  end

  // Issued reads, entry k issued k cycles ago. Element e reads its real word from its bank
  // while the chunk is in entry e and its imaginary word in entry e + 1.
  logic [3:0]           read_hist_valid;
  logic [3:0]           read_hist_row;
  logic [TILE_BITS-1:0] read_hist_tile [4];
  logic [2:0]           read_hist_slot [4];
  logic [9:0]           read_hist_link [4];
  logic [2:0][8:0]      read_hist_bank [4];
  logic [3:0][2:0][8:0] used_bank;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      used_bank[k] = read_hist_valid[k] ? read_hist_bank[k] : '0;
    end
  end

  // Bank use by cycle: now, and one to three cycles ahead
  logic [8:0] use_now;
  logic [8:0] use_next;
  logic [8:0] use_second;
  logic [8:0] use_third;

  assign use_now = used_bank[0][0] | used_bank[1][0] | used_bank[1][1] | used_bank[2][1] | used_bank[2][2]
                   | used_bank[3][2];
  assign use_next = used_bank[0][0] | used_bank[0][1] | used_bank[1][1] | used_bank[1][2] | used_bank[2][2];
  assign use_second = used_bank[0][1] | used_bank[0][2] | used_bank[1][2];
  assign use_third = used_bank[0][2];

  assign read_valid = read_hist_valid[3];
  assign read_row = read_hist_row[3];
  assign read_tile = read_hist_tile[3];
  assign read_slot = read_hist_slot[3];
  assign read_bank = read_hist_bank[3];

  // Write registers, holding encoded words. Write-back words use register 0, and a LOAD row goes
  // through both, two words a cycle.
  logic [1:0]  write_valid;
  logic [10:0] write_addr [2];
  logic [8:0]  write_bank [2];
  logic [38:0] write_word [2];
  logic [8:0]  write_mask;
  logic [1:0]  write_go;
  logic [1:0]  write_free;
  logic [8:0]  write_hit;
  logic [8:0]  write_second;

  // A write goes when no read holds its bank now, register 0 first on a shared bank
  always_comb begin
    write_mask = (write_valid[0] ? write_bank[0] : 9'd0) | (write_valid[1] ? write_bank[1] : 9'd0);
    write_go[0] = write_valid[0] && ((write_bank[0] & use_now) == '0);
    write_go[1] = write_valid[1] && ((write_bank[1] & use_now) == '0)
                  && !(write_valid[0] && ((write_bank[0] & write_bank[1]) != '0));
    write_free = ~write_valid | write_go;
    write_second = write_go[1] ? write_bank[1] : 9'd0;
    write_hit = (write_go[0] ? write_bank[0] : 9'd0) | write_second;
  end

  // Bank requests, registered in the banks
  logic [8:0][10:0] read_addr;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_addr[b] = '0;
      if (used_bank[0][0][b]) read_addr[b] = read_addr[b] | {read_hist_link[0], 1'b0};
      if (used_bank[1][0][b]) read_addr[b] = read_addr[b] | {read_hist_link[1], 1'b1};
      if (used_bank[1][1][b]) read_addr[b] = read_addr[b] | {read_hist_link[1], 1'b0};
      if (used_bank[2][1][b]) read_addr[b] = read_addr[b] | {read_hist_link[2], 1'b1};
      if (used_bank[2][2][b]) read_addr[b] = read_addr[b] | {read_hist_link[2], 1'b0};
      if (used_bank[3][2][b]) read_addr[b] = read_addr[b] | {read_hist_link[3], 1'b1};
    end
  end

  assign bank_req_valid = use_now | write_hit;
  assign bank_req_write = write_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_req_wdata[b] = write_second[b] ? write_word[1] : write_word[0];
      if (write_second[b]) begin
        bank_req_addr[b] = write_addr[1];
      end else if (write_hit[b]) begin
        bank_req_addr[b] = write_addr[0];
      end else begin
        bank_req_addr[b] = read_addr[b];
      end
    end
  end

  // Open halo requests
  logic [3:0]           open_tile_q [OPEN_DEPTH];
  logic [2:0]           open_slot_q [OPEN_DEPTH];
  logic [OPEN_BITS-1:0] open_head;
  logic [OPEN_BITS-1:0] open_tail;
  logic [OPEN_BITS:0]   open_count;

  // Issue checks for a read decided now. Reads keep off the banks of a waiting write, so that
  // it goes within four cycles.
  logic [2:0][8:0] read_block;
  logic [3:0]      column_block;
  logic [3:0][1:0] column_count;
  logic [1:0]      halo_count;
  logic [BANK_POOL-1:0] bank_ready;
  logic [HALO_POOL-1:0] halo_ready;
  logic            request_valid;

  assign read_block[0] = use_next | use_second | write_mask;
  assign read_block[1] = use_second | use_third | write_mask;
  assign read_block[2] = use_third | write_mask;

  function automatic logic banks_free(input logic [2:0][8:0] bank, input logic [2:0][8:0] block);
    return ((bank[0] & block[0]) == '0) && ((bank[1] & block[1]) == '0) && ((bank[2] & block[2]) == '0);
  endfunction

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_block[c] = (column_count[c] != 2'd0) || halo_busy[c] || cfg_valid[c];
    end
    for (int p = 0; p < BANK_POOL; p++) begin
      logic [1:0] column;
      column = 2'(bank_pool_tile[p]);
      bank_ready[p] = bank_pool_valid[p] && !column_block[column] && banks_free(bank_pool_bank[p], read_block);
    end
    for (int p = 0; p < HALO_POOL; p++) begin
      logic [1:0] column;
      column = 2'(halo_pool_tile[p]);
      halo_ready[p] = halo_pool_valid[p] && !cfg_valid[column] && ((halo_count + 2'(request_valid)) < 2'(HALO_DEPTH))
                      && ((open_count + (OPEN_BITS + 1)'(request_valid)) < (OPEN_BITS + 1)'(OPEN_DEPTH));
    end
  end

  // Row reads of the fabric unit go first. Their banks come worked out from the fabric unit.
  logic row_win;

  assign row_win = row_req_valid && banks_free(row_req_bank, read_block);

  assign row_req_taken = row_win;

  // Round-robin pick of one bank chunk and one halo request
  logic [POOL_BITS-1:0] bank_last;
  logic                 halo_last;
  logic                 bank_win;
  logic [POOL_BITS-1:0] bank_entry;
  logic                 halo_win;
  logic                 halo_entry;
  logic [TILE_BITS-1:0] bank_tile;
  logic [TILE_BITS-1:0] halo_tile;

  always_comb begin
    bank_win = 1'b0;
    bank_entry = '0;
    halo_win = 1'b0;
    halo_entry = '0;
    for (int k = 1; k <= BANK_POOL; k++) begin
      if (!bank_win && bank_ready[(int'(bank_last) + k) % BANK_POOL]) begin
        bank_win = 1'b1;
        bank_entry = POOL_BITS'((int'(bank_last) + k) % BANK_POOL);
      end
    end
    for (int k = 1; k <= HALO_POOL; k++) begin
      if (!halo_win && halo_ready[(int'(halo_last) + k) % HALO_POOL]) begin
        halo_win = 1'b1;
        halo_entry = 1'((int'(halo_last) + k) % HALO_POOL);
      end
    end
    if (row_win) begin
      bank_win = 1'b0;
    end
    bank_tile = bank_pool_tile[bank_entry];
    halo_tile = halo_pool_tile[halo_entry];
  end

  // Pool entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_pool_valid <= '0;
      halo_pool_valid <= '0;
      bank_last <= '0;
      halo_last <= '0;
    end else begin
      if (bank_win) begin
        bank_last <= bank_entry;
      end
      if (halo_win) begin
        halo_last <= halo_entry;
      end
      for (int p = 0; p < BANK_POOL; p++) begin
        if (bank_win && bank_entry == POOL_BITS'(p)) begin
          bank_pool_valid[p] <= 1'b0;
        end
        if (c_bank_place[p]) begin
          bank_pool_valid[p] <= 1'b1;
        end
      end
      for (int p = 0; p < HALO_POOL; p++) begin
        if (halo_win && halo_entry == 1'(p)) begin
          halo_pool_valid[p] <= 1'b0;
        end
        if (c_halo_place[p]) begin
          halo_pool_valid[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < BANK_POOL; p++) begin
      if (c_bank_place[p]) begin
        bank_pool_tile[p] <= b_tile;
        bank_pool_slot[p] <= b_slot;
        bank_pool_link[p] <= {c_site, b_entry[12:11]};
        bank_pool_bank[p] <= c_bank;
      end
    end
    for (int p = 0; p < HALO_POOL; p++) begin
      if (c_halo_place[p]) begin
        halo_pool_tile[p] <= b_tile;
        halo_pool_slot[p] <= b_slot;
        halo_pool_fields[p] <= {b_entry[1:0], b_entry[2], b_entry[12:11], c_coords};
      end
    end
  end

  // Issued reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hist_valid <= '0;
    end else begin
      read_hist_valid <= {read_hist_valid[2:0], row_win || bank_win};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      read_hist_row[k] <= read_hist_row[k - 1];
      read_hist_tile[k] <= read_hist_tile[k - 1];
      read_hist_slot[k] <= read_hist_slot[k - 1];
      read_hist_link[k] <= read_hist_link[k - 1];
      read_hist_bank[k] <= read_hist_bank[k - 1];
    end
    read_hist_row[0] <= row_win;
    read_hist_tile[0] <= bank_tile;
    read_hist_slot[0] <= bank_pool_slot[bank_entry];
    if (row_win) begin
      read_hist_link[0] <= row_req_link;
      read_hist_bank[0] <= row_req_bank;
    end else begin
      read_hist_link[0] <= bank_pool_link[bank_entry];
      read_hist_bank[0] <= bank_pool_bank[bank_entry];
    end
  end

  // Halo request decided last cycle
  logic [TILE_BITS-1:0] request_tile;
  logic [2:0]           request_slot;
  logic [16:0]          request_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= halo_win;
    end
  end

  always_ff @(posedge clk) begin
    request_tile <= halo_tile;
    request_slot <= halo_pool_slot[halo_entry];
    request_fields <= halo_pool_fields[halo_entry];
  end

  // Column bus use, three elements for each bank chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_count <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (bank_win && (bank_tile[1:0] == 2'(c))) begin
          column_count[c] <= 2'd2;
        end else if (column_count[c] != 2'd0) begin
          column_count[c] <= column_count[c] - 2'd1;
        end
      end
    end
  end

  // Halo request FIFO
  logic [32:0] halo_fifo [HALO_DEPTH];
  logic        halo_head;
  logic        halo_tail;
  logic [15:0] issue_seq;
  logic        halo_pop;

  assign halo_pop = halo_req_valid && halo_req_ready;
  assign halo_req_valid = (halo_count != 2'd0);
  assign {halo_req_seq, halo_req_index, halo_req_column, halo_req_dir, halo_req_coords} = halo_head ? halo_fifo[1] : halo_fifo[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_head <= '0;
      halo_tail <= '0;
      halo_count <= '0;
    end else begin
      if (request_valid) begin
        halo_tail <= !halo_tail;
      end
      if (halo_pop) begin
        halo_head <= !halo_head;
      end
      halo_count <= halo_count + 2'(request_valid) - 2'(halo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      if (halo_tail) begin
        halo_fifo[1] <= {issue_seq, request_fields};
      end else begin
        halo_fifo[0] <= {issue_seq, request_fields};
      end
    end
  end

  // Open halo requests, answered in order

  assign open_valid = (open_count != '0);
  assign open_tile = open_tile_q[open_head];
  assign open_slot = open_slot_q[open_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_head <= '0;
      open_tail <= '0;
      open_count <= '0;
      open_seq <= '0;
      issue_seq <= '0;
    end else begin
      if (request_valid) begin
        open_tail <= (open_tail == OPEN_BITS'(OPEN_DEPTH - 1)) ? '0 : open_tail + 1'b1;
        issue_seq <= issue_seq + 16'd1;
      end
      if (open_pop && open_valid) begin
        open_head <= (open_head == OPEN_BITS'(OPEN_DEPTH - 1)) ? '0 : open_head + 1'b1;
        open_seq <= open_seq + 16'd1;
      end
      open_count <= open_count + (OPEN_BITS + 1)'(request_valid) - (OPEN_BITS + 1)'(open_pop && open_valid);
      if (state == S_IDLE && cmd_start) begin
        issue_seq <= '0;
        open_seq <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      open_tile_q[open_tail] <= request_tile;
      open_slot_q[open_tail] <= request_slot;
    end
  end

  // Up words from the tiles, one column a cycle in round robin, into a register that the write
  // register and the DONE handling read in the next cycle. A DONE word waits in its column while the
  // fabric unit's link queue is full, and the round robin passes over it meanwhile.
  logic [3:0]           up_eligible;
  logic [3:0]           up_select;
  logic [3:0]           up_above;
  logic                 up_found;
  logic [1:0]           up_column;
  logic [1:0]           up_pick_row;
  logic [1:0]           up_pick_kind;
  logic [31:0]          up_pick_data;
  logic                 up_load;
  logic                 up_held;
  logic [TILE_BITS-1:0] up_tile;
  logic [1:0]           up_kind_q;
  logic [31:0]          up_data_q;
  logic                 up_poisoned;
  logic                 up_take;
  logic                 up_wb_write;
  logic                 up_done;
  logic [1:0]           up_wb_i;
  logic [1:0]           up_wb_j;
  logic                 up_wb_low;
  logic [7:0]           up_site;
  logic [TILE_BITS-1:0] done_tile;
  logic [16:0]          done_data;

  always_comb begin
    logic [3:0] upper;
    for (int c = 0; c < 4; c++) begin
      logic [TILE_BITS-1:0] tile;
      tile = {up_row[c], 2'(c)};
      up_eligible[c] = up_valid[c] && ((up_kind[c] != UP_DONE) || link_job_ready || poison[tile]);
    end
    upper = up_eligible & up_above;
    up_found = (up_eligible != '0);
    up_select = '0;
    up_column = '0;
    for (int c = 3; c >= 0; c--) begin
      if ((upper != '0) ? upper[c] : up_eligible[c]) begin
        up_select = 4'(1) << c;
        up_column = 2'(c);
      end
    end
    up_pick_row = '0;
    up_pick_kind = '0;
    up_pick_data = '0;
    for (int c = 0; c < 4; c++) begin
      if (up_select[c]) begin
        up_pick_row = up_pick_row | up_row[c];
        up_pick_kind = up_pick_kind | up_kind[c];
        up_pick_data = up_pick_data | up_data[c];
      end
    end
  end

  assign up_load = up_found && (!up_held || up_take);
  assign up_ready = up_load ? up_select : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_held <= 1'b0;
      up_above <= '0;
    end else begin
      if (up_load) begin
        up_held <= 1'b1;
        up_above <= {|up_select[2:0], |up_select[1:0], up_select[0], 1'b0};
      end else if (up_take) begin
        up_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (up_load) begin
      up_tile <= {up_pick_row, up_column};
      up_kind_q <= up_pick_kind;
      up_data_q <= up_pick_data;
    end
  end

  // Held word
  always_comb begin
    logic [4:0] count;
    logic [3:0] element;
    up_poisoned = poison[up_tile];
    count = wb_count[up_tile];
    element = count[4:1];
    up_wb_low = count[0];
    up_site = site_of(link_n[up_tile][6:0], parity);
    up_wb_i = (element >= 4'd6) ? 2'd2 : (element >= 4'd3) ? 2'd1 : 2'd0;
    up_wb_j = 2'(element - 4'(3 * up_wb_i));
    case (up_kind_q)
      UP_WB: up_take = up_held && (up_poisoned || write_free[0]);
      UP_DONE: up_take = up_held && (up_poisoned || link_job_ready);
      default: up_take = up_held;
    endcase
    up_wb_write = up_take && (up_kind_q == UP_WB) && !up_poisoned;
    up_done = up_take && (up_kind_q == UP_DONE);
    done_tile = up_tile;
    done_data = up_data_q[16:0];
  end

  assign link_job_valid = up_done && !poison[done_tile];
  assign link_job_link = {site_of(link_n[done_tile][6:0], parity), mu};

  // Next link of the tile that finished, n + TILES - 5 or n + 2 TILES - 5 by the assignment rule
  logic [7:0] done_next_n;
  logic [3:0] done_next_m;

  always_comb begin
    logic [7:0] n;
    logic [3:0] m;
    n = link_n[done_tile];
    m = link_m[done_tile];
    if (m >= 4'd5) begin
      done_next_n = n + 8'(TILES - 5);
      done_next_m = m - 4'd5;
    end else begin
      done_next_n = n + 8'(2 * TILES - 5);
      done_next_m = m + 4'(TILES - 5);
    end
  end

  // Write register loading, write-back words first. A LOAD row goes in three pairs of words from
  // different elements: real 0 and 1, real 2 and imaginary 0, imaginary 1 and 2.
  logic [1:0]  load_pair;
  logic        load_write;
  logic [1:0]  load_rotation;
  logic [1:0]  load_phase;
  logic [1:0][1:0] load_element;
  logic [1:0][31:0] load_word;

  assign load_rotation = rotation_of(load_link[9:2]);

  always_comb begin
    case (load_pair)
      2'd0: begin
        load_word[0] = load_data[31:0];
        load_word[1] = load_data[95:64];
        load_element[0] = 2'd0;
        load_element[1] = 2'd1;
        load_phase[0] = 1'b0;
        load_phase[1] = 1'b0;
      end
      2'd1: begin
        load_word[0] = load_data[159:128];
        load_word[1] = load_data[63:32];
        load_element[0] = 2'd2;
        load_element[1] = 2'd0;
        load_phase[0] = 1'b0;
        load_phase[1] = 1'b1;
      end
      default: begin
        load_word[0] = load_data[127:96];
        load_word[1] = load_data[191:160];
        load_element[0] = 2'd1;
        load_element[1] = 2'd2;
        load_phase[0] = 1'b1;
        load_phase[1] = 1'b1;
      end
    endcase
  end

  assign load_write = load_valid && !up_wb_write && (write_free == 2'b11);
  assign load_taken = load_write && (load_pair == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      load_pair <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (write_go[w]) begin
          write_valid[w] <= 1'b0;
        end
      end
      if (up_wb_write || load_write) begin
        write_valid[0] <= 1'b1;
      end
      if (load_write) begin
        write_valid[1] <= 1'b1;
        load_pair <= (load_pair == 2'd2) ? 2'd0 : load_pair + 2'd1;
      end
      if (!load_valid) begin
        load_pair <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (up_wb_write) begin
      write_addr[0] <= {up_site, mu, up_wb_low};
      write_bank[0] <= bank_onehot(up_wb_i, up_wb_j, rotation_of(up_site));
      write_word[0] <= {check_bits(up_data_q), up_data_q};
    end else if (load_write) begin
      write_addr[0] <= {load_link, load_phase[0]};
      write_bank[0] <= bank_onehot(load_row, load_element[0], load_rotation);
      write_word[0] <= {check_bits(load_word[0]), load_word[0]};
    end
    if (load_write) begin
      write_addr[1] <= {load_link, load_phase[1]};
      write_bank[1] <= bank_onehot(load_row, load_element[1], load_rotation);
      write_word[1] <= {check_bits(load_word[1]), load_word[1]};
    end
  end

  // Events from DONE words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_event <= 1'b0;
      zero_seed_event <= 1'b0;
    end else begin
      limit_event <= up_done && (done_data[15:0] != 16'd0);
      zero_seed_event <= up_done && done_data[16];
    end
  end

  always_ff @(posedge clk) begin
    limit_count_add <= done_data[15:0];
  end

  // Dispatch, one tile a cycle
  logic                 dispatch;
  logic [TILE_BITS-1:0] dispatch_tile;

  always_comb begin
    dispatch = 1'b0;
    dispatch_tile = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (dispatch_enable && !active[t] && !link_n[t][7] && !cfg_valid[t % 4]) begin
        dispatch = 1'b1;
        dispatch_tile = TILE_BITS'(t);
      end
    end
  end

  // Per-tile updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      poison <= '0;
      queued <= '0;
      for (int t = 0; t < TILES; t++) begin
        link_n[t] <= 8'h80;
        link_m[t] <= '0;
        cursor[t] <= '0;
        credit[t] <= 3'(SLOTS);
        wb_count[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        logic bank_issue;
        logic halo_issue;
        bank_issue = bank_win && (bank_tile == TILE_BITS'(t));
        halo_issue = halo_win && (halo_tile == TILE_BITS'(t));

        // Fixed link list of the sub-sweep
        if (state == S_WAIT_GO && go) begin
          link_n[t] <= 8'(t);
          link_m[t] <= 4'(t);
        end else if (up_done && done_tile == TILE_BITS'(t)) begin
          link_n[t] <= done_next_n;
          link_m[t] <= done_next_m;
        end

        if (dispatch && dispatch_tile == TILE_BITS'(t)) begin
          active[t] <= 1'b1;
          cursor[t] <= '0;
          wb_count[t] <= '0;
        end

        if (up_done && done_tile == TILE_BITS'(t)) begin
          active[t] <= 1'b0;
        end

        if (up_take && up_kind_q == UP_WB && up_tile == TILE_BITS'(t)) begin
          wb_count[t] <= wb_count[t] + 5'd1;
        end

        // Credits
        credit[t] <= credit[t] + 3'(free_valid[t % 4] && free_row[t % 4] == 2'(t / 4))
                     - 3'(bank_issue || halo_issue);

        // Cursor
        if (pick_onehot[t]) begin
          queued[t] <= 1'b1;
        end
        if (c_drop && b_tile == TILE_BITS'(t)) begin
          queued[t] <= 1'b0;
        end
        if (bank_issue || halo_issue) begin
          queued[t] <= 1'b0;
          cursor[t] <= cursor[t] + 6'd1;
        end

        // Poisoned tiles
        if (state == S_IDLE && cmd_start) begin
          poison[t] <= 1'b0;
        end else if (poison_tiles[t]) begin
          poison[t] <= 1'b1;
        end
      end
    end
  end

  // Configuration words to the columns
  // Only BETA and SEED words carry data, and never wait together, so the columns share one
  // data register.
  logic         seed_active;
  logic [1:0]   seed_index;
  logic [3:0]   seed_tile_q;
  logic [127:0] seed_words_q;
  logic         seed_write;
  logic         beta_write;

  assign beta_write = (state == S_BETA) && !seed_active && (cfg_valid == 4'd0);
  assign seed_write = seed_active && (cfg_valid == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      seed_active <= 1'b0;
      seed_index <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (cfg_taken[c]) begin
          cfg_valid[c] <= 1'b0;
        end
        if (beta_write || (seed_write && seed_tile_q[1:0] == 2'(c)) || (dispatch && dispatch_tile[1:0] == 2'(c))) begin
          cfg_valid[c] <= 1'b1;
        end
      end

      if (seed_commit && !seed_active) begin
        seed_active <= 1'b1;
        seed_index <= '0;
      end else if (seed_write) begin
        seed_index <= seed_index + 2'd1;
        if (seed_index == 2'd3) begin
          seed_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (beta_write) begin
        cfg_type[c] <= DN_BETA;
        cfg_rows[c] <= 4'b1111;
      end else if (seed_write && seed_tile_q[1:0] == 2'(c)) begin
        cfg_type[c] <= DN_SEED;
        cfg_rows[c] <= 4'(1) << seed_tile_q[3:2];
      end else if (dispatch && dispatch_tile[1:0] == 2'(c)) begin
        cfg_type[c] <= DN_START;
        cfg_rows[c] <= 4'(1) << dispatch_tile[3:2];
      end
    end
    if (beta_write) begin
      cfg_elem <= '0;
      cfg_data <= beta_q;
    end else if (seed_write) begin
      cfg_elem <= seed_index;
      cfg_data <= seed_words_q[32 * seed_index +: 32];
    end
    if (seed_commit && !seed_active) begin
      seed_tile_q <= seed_tile;
      seed_words_q <= seed_words;
    end
  end

  // Run sequence
  assign quiet = (active == '0) && link_idle && !open_valid && (write_valid == '0) && !halo_req_valid;
  assign waiting_go = (state == S_WAIT_GO);
  assign ctrl_valid = (state == S_READY) || (state == S_DONE);
  assign ctrl_done = (state == S_DONE);
  assign busy = (state != S_IDLE) || dump_active;

  logic last_subsweep;

  // The upper half of the cycle counter is incremented beside the lower half and selected by its
  // carry, so that the count stays inside one core cycle behind the GO decode.
  logic [16:0] cycles_low;
  logic [15:0] cycles_high;
  logic [31:0] cycles_next;

  assign cycles_low = 17'(cycles[15:0]) + 17'd1;
  assign cycles_high = cycles[31:16] + 16'd1;
  assign cycles_next = {cycles_low[16] ? cycles_high : cycles[31:16], cycles_low[15:0]};

  assign last_subsweep = (subsweep == 3'd7) && (sweep + 16'd1 == sweeps_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      run_q <= '0;
      beta_q <= '0;
      sweeps_q <= '0;
      sweep <= '0;
      subsweep <= '0;
      links_done <= '0;
      abort_q <= 1'b0;
      poison_row_q <= 1'b0;
      done_event <= 1'b0;
      dump_start <= 1'b0;
      cycles <= '0;
      cycles_valid <= 1'b0;
    end else begin
      done_event <= 1'b0;
      dump_start <= 1'b0;
      cycles_valid <= 1'b0;

      if (row_poison) begin
        poison_row_q <= 1'b1;
      end
      if (link_done) begin
        links_done <= links_done + 8'd1;
      end
      if (cmd_abort && state != S_IDLE) begin
        abort_q <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          abort_q <= 1'b0;
          if (cmd_start && !dump_active) begin
            if (cfg_sweeps == 16'd0) begin
              done_event <= 1'b1;
            end else begin
              state <= S_BETA;
              run_q <= cfg_run;
              beta_q <= cfg_beta;
              sweeps_q <= cfg_sweeps;
              sweep <= '0;
              subsweep <= '0;
              poison_row_q <= 1'b0;
            end
          end else if (cmd_dump && !dump_active) begin
            dump_start <= 1'b1;
          end
        end
        S_BETA: begin
          if (beta_write) begin
            state <= S_READY;
          end
        end
        S_READY: begin
          if (ctrl_taken) begin
            state <= state_t'((abort_q || cmd_abort) ? S_DRAIN : S_WAIT_GO);
          end
        end
        S_WAIT_GO: begin
          if (abort_q) begin
            state <= S_DRAIN;
          end else if (go) begin
            state <= S_RUN;
            links_done <= '0;
            cycles <= 32'd1;
          end
        end
        S_RUN: begin
          cycles <= cycles_next;
          if (abort_q) begin
            state <= S_DRAIN;
          end else if (links_done == 8'(LINKS_PER_SUBSWEEP) && !poison_any) begin
            state <= S_DONE;
          end
        end
        S_DONE: begin
          if (ctrl_taken) begin
            cycles_valid <= 1'b1;
            subsweep <= subsweep + 3'd1;
            if (subsweep == 3'd7) begin
              sweep <= sweep + 16'd1;
            end
            if (last_subsweep) begin
              state <= S_IDLE;
              done_event <= 1'b1;
            end else begin
              state <= state_t'((abort_q || cmd_abort) ? S_DRAIN : S_WAIT_GO);
            end
          end else begin
            cycles <= cycles_next;
          end
        end
        S_DRAIN: begin
          if (quiet) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
