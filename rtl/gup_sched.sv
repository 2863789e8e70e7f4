// Scheduler: sub-sweep order, link dispatch, chunk streaming, halo requests and barrier
//
// A start sends beta to every tile and a READY beat, and each sub-sweep (q = 2 mu + parity,
// even sites first) waits for the GO that names this run and sub-sweep. Every tile owns a
// fixed list of links, handed over one at a time when it is idle, and a cursor over the
// chunk list of the link. A shared pipeline computes each tile's next chunk, and an issue
// stage sends one bank chunk and one halo request a cycle, each only into a free receive
// slot. Bank use is planned a few cycles ahead in a reservation table, since the three
// reads of a chunk are staggered by one cycle so that its elements reach the column bus
// back to back. Write-back words come in from the four columns at once, one write register
// each, and LOAD rows use three of those registers. Writes take priority over new reads. The sub-sweep ends with a DONE beat once all 128 links are back
// in the banks and their LINK beats are accepted.
module gup_sched
  import gup_pkg::*;
  import gup_chunk_pkg::*;
#(
  parameter int TILES = 16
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

  // Bank requests and read tags
  output logic [8:0]         bank_req_valid,
  output logic [8:0]         bank_req_write,
  output logic [8:0][10:0]   bank_req_addr,
  output logic [8:0][31:0]   bank_req_wdata,
  output logic [8:0]         tag_valid,
  output logic [8:0]         tag_row_read,
  output logic [8:0][3:0]    tag_tile,
  output logic [8:0][2:0]    tag_slot,
  output logic [8:0][1:0]    tag_elem,
  output logic [8:0]         tag_im,

  // Crossbar
  output logic [3:0]         cfg_valid,
  output logic [3:0][2:0]    cfg_type,
  output logic [3:0][3:0]    cfg_rows,
  output logic [3:0][1:0]    cfg_elem,
  output logic [3:0][31:0]   cfg_data,
  input  logic [3:0]         cfg_taken,
  input  logic [3:0]         halo_busy,
  input  logic [15:0]        poison_tiles,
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
  input  logic [1:0]         row_req_row,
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
  localparam int OPEN_DEPTH = SLOTS * TILES;
  localparam int OPEN_BITS = $clog2(OPEN_DEPTH);
  localparam int HALO_DEPTH = 4;
  localparam int TILE_BITS = 4;
  localparam logic [5:0] LAST_CURSOR = 6'(CHUNKS_PER_LINK);

  typedef enum logic [2:0] {
    S_IDLE,
    S_BETA,
    S_READY,
    S_WAIT_GO,
    S_RUN,
    S_DONE,
    S_DRAIN
  } state_t;

  function automatic logic [8:0] bank_onehot(input logic [1:0] i, input logic [1:0] j, input logic [1:0] r);
    return 9'(1) << bank_of(i, j, r);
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
  logic [TILES-1:0] active;
  logic [TILES-1:0] poison;
  logic [7:0]       site        [TILES];
  logic [1:0]       rotation    [TILES];
  logic [5:0]       cursor      [TILES];
  logic [2:0]       slot        [TILES];
  logic [2:0]       credit      [TILES];
  logic [4:0]       wb_count    [TILES];
  logic [7:0]       next_n      [TILES];
  logic [3:0]       next_m      [TILES];

  // Next chunk of each tile
  logic [TILES-1:0] desc_valid;
  logic [TILES-1:0] desc_busy;
  logic [TILES-1:0] desc_halo;
  logic [11:0]      desc_coords [TILES];
  logic [1:0]       desc_dir    [TILES];
  logic             desc_column [TILES];
  logic [1:0]       desc_index  [TILES];
  logic [9:0]       desc_link   [TILES];
  logic [8:0]       desc_bank   [TILES][3];

  assign poison_any = (|poison) || poison_row_q;
  assign dispatch_enable = (state == S_RUN) && !abort_q && !poison_any;

  // Descriptor pipeline, stage A: pick a tile
  logic [TILES-1:0]     need_desc;
  logic [TILE_BITS-1:0] desc_last;
  logic                 pick_found;
  logic [TILE_BITS-1:0] pick_tile;
  logic                 a_valid;
  logic [TILE_BITS-1:0] a_tile;
  logic [7:0]           a_site;
  logic [5:0]           a_cursor;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      need_desc[t] = active[t] && !desc_valid[t] && !desc_busy[t] && (cursor[t] != LAST_CURSOR);
    end
    pick_found = 1'b0;
    pick_tile = '0;
    for (int k = 1; k <= TILES; k++) begin
      if (!pick_found && need_desc[(int'(desc_last) + k) % TILES]) begin
        pick_found = 1'b1;
        pick_tile = TILE_BITS'((int'(desc_last) + k) % TILES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_last <= '0;
      a_valid <= 1'b0;
      a_tile <= '0;
      a_site <= '0;
      a_cursor <= '0;
    end else begin
      a_valid <= pick_found;
      if (pick_found) begin
        desc_last <= pick_tile;
        a_tile <= pick_tile;
        a_site <= site[pick_tile];
        a_cursor <= cursor[pick_tile];
      end
    end
  end

  // Stage B: chunk list
  logic                 b_valid;
  logic [TILE_BITS-1:0] b_tile;
  logic [7:0]           b_site;
  logic [12:0]          b_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_tile <= '0;
      b_site <= '0;
      b_entry <= '0;
    end else begin
      b_valid <= a_valid;
      b_tile <= a_tile;
      b_site <= a_site;
      b_entry <= chunk_entry(mu, a_cursor);
    end
  end

  // Stage C: target link, halo test and banks
  logic [11:0] c_coords;
  logic        c_halo;
  logic [7:0]  c_site;
  logic [1:0]  c_rotation;
  logic [8:0]  c_bank [3];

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
  end

  // Reservation table: pend[b][k] is the access presented to bank b k cycles from now
  logic [8:0]       pend_valid [4];
  logic [8:0][10:0] pend_addr  [4];
  logic [8:0]       pend_row   [4];
  logic [8:0][3:0]  pend_tile  [4];
  logic [8:0][2:0]  pend_slot  [4];
  logic [8:0][1:0]  pend_elem  [4];

  // Write registers, one for each column
  logic [3:0]       write_valid;
  logic [10:0]      write_addr [4];
  logic [8:0]       write_bank [4];
  logic [31:0]      write_data [4];
  logic [8:0]       write_mask;
  logic [3:0]       write_go;
  logic [3:0]       write_free;
  logic [8:0]       write_hit;
  logic [8:0][10:0] write_hit_addr;
  logic [8:0][31:0] write_hit_data;

  always_comb begin
    write_mask = '0;
    for (int w = 0; w < 4; w++) begin
      if (write_valid[w]) begin
        write_mask = write_mask | write_bank[w];
      end
    end
  end


  // Read decided last cycle and applied in this one
  logic                 issue_valid;
  logic                 issue_row;
  logic [TILE_BITS-1:0] issue_tile;
  logic [2:0]           issue_slot;
  logic [9:0]           issue_link;
  logic [8:0]           issue_bank [3];
  logic                 request_valid;
  logic [TILE_BITS-1:0] request_tile;
  logic [2:0]           request_slot;
  logic [16:0]          request_fields;
  logic [8:0]           issue_reserved [1:4];

  // Bank use of the read being applied, by cycle from now
  always_comb begin
    issue_reserved[1] = issue_valid ? issue_bank[0] : '0;
    issue_reserved[2] = issue_valid ? (issue_bank[0] | issue_bank[1]) : '0;
    issue_reserved[3] = issue_valid ? (issue_bank[1] | issue_bank[2]) : '0;
    issue_reserved[4] = issue_valid ? issue_bank[2] : '0;
  end

  // A write goes when no read holds its bank next cycle, lower columns first on a shared bank
  always_comb begin
    logic [8:0] bank_taken;
    bank_taken = pend_valid[1] | issue_reserved[1];
    write_hit = '0;
    write_hit_addr = '0;
    write_hit_data = '0;
    for (int w = 0; w < 4; w++) begin
      write_go[w] = write_valid[w] && ((write_bank[w] & bank_taken) == '0);
      write_free[w] = !write_valid[w] || write_go[w];
      if (write_go[w]) begin
        bank_taken = bank_taken | write_bank[w];
        write_hit = write_hit | write_bank[w];
        for (int b = 0; b < BANKS; b++) begin
          if (write_bank[w][b]) begin
            write_hit_addr[b] = write_addr[w];
            write_hit_data[b] = write_data[w];
          end
        end
      end
    end
  end

  // Issue checks for a read decided now, which reads element e at k = 2 + e and 3 + e
  logic [8:0] read_block [3];
  logic [3:0] column_block;
  logic [3:0][1:0] column_count;
  logic [2:0] halo_count;
  logic [TILES-1:0] bank_ready;
  logic [TILES-1:0] halo_ready;

  // Reads keep off the banks of a waiting write so that it goes within four cycles
  assign read_block[0] = pend_valid[2] | pend_valid[3] | issue_reserved[2] | issue_reserved[3] | write_mask;
  assign read_block[1] = pend_valid[3] | issue_reserved[3] | issue_reserved[4] | write_mask;
  assign read_block[2] = issue_reserved[4] | write_mask;

  function automatic logic banks_free(input logic [8:0] bank0, input logic [8:0] bank1, input logic [8:0] bank2,
                                      input logic [8:0] block0, input logic [8:0] block1, input logic [8:0] block2);
    return ((bank0 & block0) == '0) && ((bank1 & block1) == '0) && ((bank2 & block2) == '0);
  endfunction

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_block[c] = (column_count[c] != 2'd0) || halo_busy[c] || cfg_valid[c];
    end
    for (int t = 0; t < TILES; t++) begin
      bank_ready[t] = active[t] && desc_valid[t] && !desc_halo[t] && (credit[t] != 3'd0)
                      && !(issue_valid && !issue_row && issue_tile == TILE_BITS'(t))
                      && !column_block[t % 4]
                      && banks_free(desc_bank[t][0], desc_bank[t][1], desc_bank[t][2],
                                    read_block[0], read_block[1], read_block[2]);
      halo_ready[t] = active[t] && desc_valid[t] && desc_halo[t] && (credit[t] != 3'd0)
                      && !(request_valid && request_tile == TILE_BITS'(t))
                      && !cfg_valid[t % 4] && ((halo_count + 3'(request_valid)) < 3'(HALO_DEPTH));
    end
  end

  // Row reads of the fabric unit go first
  logic [1:0] row_rotation;
  logic [8:0] row_bank [3];
  logic       row_win;

  always_comb begin
    row_rotation = rotation_of(row_req_link[9:2]);
    for (int e = 0; e < 3; e++) begin
      row_bank[e] = bank_onehot(row_req_row, 2'(e), row_rotation);
    end
    row_win = row_req_valid && banks_free(row_bank[0], row_bank[1], row_bank[2],
                                          read_block[0], read_block[1], read_block[2]);
  end

  assign row_req_taken = row_win;

  // Round-robin pick of one bank chunk and one halo request
  logic [TILE_BITS-1:0] bank_last;
  logic [TILE_BITS-1:0] halo_last;
  logic                 bank_win;
  logic [TILE_BITS-1:0] bank_tile;
  logic                 halo_win;
  logic [TILE_BITS-1:0] halo_tile;

  always_comb begin
    bank_win = 1'b0;
    bank_tile = '0;
    halo_win = 1'b0;
    halo_tile = '0;
    for (int k = 1; k <= TILES; k++) begin
      if (!bank_win && bank_ready[(int'(bank_last) + k) % TILES]) begin
        bank_win = 1'b1;
        bank_tile = TILE_BITS'((int'(bank_last) + k) % TILES);
      end
      if (!halo_win && halo_ready[(int'(halo_last) + k) % TILES]) begin
        halo_win = 1'b1;
        halo_tile = TILE_BITS'((int'(halo_last) + k) % TILES);
      end
    end
    if (row_win) begin
      bank_win = 1'b0;
    end
  end

  // Decision registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_row <= 1'b0;
      issue_tile <= '0;
      issue_slot <= '0;
      issue_link <= '0;
      for (int e = 0; e < 3; e++) begin
        issue_bank[e] <= '0;
      end
      request_valid <= 1'b0;
      request_tile <= '0;
      request_slot <= '0;
      request_fields <= '0;
    end else begin
      issue_valid <= row_win || bank_win;
      issue_row <= row_win;
      issue_tile <= bank_tile;
      issue_slot <= slot[bank_tile];
      if (row_win) begin
        issue_link <= row_req_link;
        for (int e = 0; e < 3; e++) begin
          issue_bank[e] <= row_bank[e];
        end
      end else begin
        issue_link <= desc_link[bank_tile];
        for (int e = 0; e < 3; e++) begin
          issue_bank[e] <= desc_bank[bank_tile][e];
        end
      end
      request_valid <= halo_win;
      request_tile <= halo_tile;
      request_slot <= slot[halo_tile];
      request_fields <= {desc_index[halo_tile], desc_column[halo_tile], desc_dir[halo_tile], desc_coords[halo_tile]};
    end
  end

  logic issue_tile_read;

  assign issue_tile_read = issue_valid && !issue_row;

  // New reservations, element e reads its real word at k = 1 + e and its imaginary word at k = 2 + e
  logic [8:0] new_valid [5];
  logic [8:0] new_im    [5];
  logic [8:0][1:0] new_elem [5];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      new_valid[k] = '0;
      new_im[k] = '0;
      new_elem[k] = '0;
    end
    if (issue_valid) begin
      for (int e = 0; e < 3; e++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (issue_bank[e][b]) begin
            new_valid[1 + e][b] = 1'b1;
            new_elem[1 + e][b] = 2'(e);
            new_valid[2 + e][b] = 1'b1;
            new_im[2 + e][b] = 1'b1;
            new_elem[2 + e][b] = 2'(e);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        pend_valid[k] <= '0;
        pend_addr[k] <= '0;
        pend_row[k] <= '0;
        pend_tile[k] <= '0;
        pend_slot[k] <= '0;
        pend_elem[k] <= '0;
      end
    end else begin
      for (int k = 1; k < 4; k++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (new_valid[k + 1][b]) begin
            pend_valid[k][b] <= 1'b1;
            pend_addr[k][b] <= {issue_link, new_im[k + 1][b]};
            pend_row[k][b] <= issue_row;
            pend_tile[k][b] <= issue_tile;
            pend_slot[k][b] <= issue_slot;
            pend_elem[k][b] <= new_elem[k + 1][b];
          end else if (k < 3) begin
            pend_valid[k][b] <= pend_valid[k + 1][b];
            pend_addr[k][b] <= pend_addr[k + 1][b];
            pend_row[k][b] <= pend_row[k + 1][b];
            pend_tile[k][b] <= pend_tile[k + 1][b];
            pend_slot[k][b] <= pend_slot[k + 1][b];
            pend_elem[k][b] <= pend_elem[k + 1][b];
          end else begin
            pend_valid[k][b] <= 1'b0;
          end
        end
      end
    end
  end

  // Bank request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_req_valid <= '0;
      bank_req_write <= '0;
      bank_req_addr <= '0;
      bank_req_wdata <= '0;
      tag_valid <= '0;
      tag_row_read <= '0;
      tag_tile <= '0;
      tag_slot <= '0;
      tag_elem <= '0;
      tag_im <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_req_valid[b] <= 1'b0;
        bank_req_write[b] <= 1'b0;
        tag_valid[b] <= 1'b0;
        if (write_hit[b]) begin
          bank_req_valid[b] <= 1'b1;
          bank_req_write[b] <= 1'b1;
          bank_req_addr[b] <= write_hit_addr[b];
          bank_req_wdata[b] <= write_hit_data[b];
        end else if (pend_valid[1][b]) begin
          bank_req_valid[b] <= 1'b1;
          bank_req_addr[b] <= pend_addr[1][b];
          tag_valid[b] <= 1'b1;
          tag_row_read[b] <= pend_row[1][b];
          tag_tile[b] <= pend_tile[1][b];
          tag_slot[b] <= pend_slot[1][b];
          tag_elem[b] <= pend_elem[1][b];
          tag_im[b] <= pend_addr[1][b][0];
        end else if (new_valid[1][b]) begin
          bank_req_valid[b] <= 1'b1;
          bank_req_addr[b] <= {issue_link, 1'b0};
          tag_valid[b] <= 1'b1;
          tag_row_read[b] <= issue_row;
          tag_tile[b] <= issue_tile;
          tag_slot[b] <= issue_slot;
          tag_elem[b] <= new_elem[1][b];
          tag_im[b] <= 1'b0;
        end
      end
    end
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
  logic [1:0]  halo_head;
  logic [1:0]  halo_tail;
  logic [15:0] issue_seq;
  logic        halo_pop;

  assign halo_pop = halo_req_valid && halo_req_ready;
  assign halo_req_valid = (halo_count != 3'd0);
  assign {halo_req_seq, halo_req_index, halo_req_column, halo_req_dir, halo_req_coords} = halo_fifo[halo_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < HALO_DEPTH; e++) begin
        halo_fifo[e] <= '0;
      end
      halo_head <= '0;
      halo_tail <= '0;
      halo_count <= '0;
    end else begin
      if (request_valid) begin
        halo_fifo[halo_tail] <= {issue_seq, request_fields};
        halo_tail <= halo_tail + 2'd1;
      end
      if (halo_pop) begin
        halo_head <= halo_head + 2'd1;
      end
      halo_count <= halo_count + 3'(request_valid) - 3'(halo_pop);
    end
  end

  // Open halo requests, answered in order
  logic [3:0]           open_tile_q [OPEN_DEPTH];
  logic [2:0]           open_slot_q [OPEN_DEPTH];
  logic [OPEN_BITS-1:0] open_head;
  logic [OPEN_BITS-1:0] open_tail;
  logic [OPEN_BITS:0]   open_count;

  assign open_valid = (open_count != '0);
  assign open_tile = open_tile_q[open_head];
  assign open_slot = open_slot_q[open_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < OPEN_DEPTH; e++) begin
        open_tile_q[e] <= '0;
        open_slot_q[e] <= '0;
      end
      open_head <= '0;
      open_tail <= '0;
      open_count <= '0;
      open_seq <= '0;
      issue_seq <= '0;
    end else begin
      if (request_valid) begin
        open_tile_q[open_tail] <= request_tile;
        open_slot_q[open_tail] <= request_slot;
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

  // Up words from the tiles, one column each, and at most one DONE a cycle with column 0 first
  logic [3:0][3:0]  up_tile;
  logic [3:0][3:0]  up_wb_element;
  logic [3:0][1:0]  up_wb_i;
  logic [3:0][1:0]  up_wb_j;
  logic [3:0]       up_wb_write;
  logic [3:0]       up_take;
  logic             up_done;
  logic [3:0]       done_tile;
  logic [16:0]      done_data;

  always_comb begin
    up_done = 1'b0;
    done_tile = '0;
    done_data = '0;
    for (int c = 0; c < 4; c++) begin
      up_tile[c] = {up_row[c], 2'(c)};
      up_wb_element[c] = 4'(wb_count[up_tile[c]][4:1]);
      up_wb_i[c] = (up_wb_element[c] >= 4'd6) ? 2'd2 : (up_wb_element[c] >= 4'd3) ? 2'd1 : 2'd0;
      up_wb_j[c] = 2'(up_wb_element[c] - 4'(3 * up_wb_i[c]));
      up_wb_write[c] = 1'b0;
      up_ready[c] = 1'b1;
      case (up_kind[c])
        UP_WB: begin
          if (!poison[up_tile[c]]) begin
            up_ready[c] = write_free[c];
            up_wb_write[c] = up_valid[c] && write_free[c];
          end
        end
        UP_DONE: begin
          up_ready[c] = !up_done && (link_job_ready || poison[up_tile[c]]);
          if (up_valid[c] && up_ready[c]) begin
            up_done = 1'b1;
            done_tile = up_tile[c];
            done_data = up_data[c][16:0];
          end
        end
        default: begin
        end
      endcase
      up_take[c] = up_valid[c] && up_ready[c];
    end
  end

  assign link_job_valid = up_done && !poison[done_tile];
  assign link_job_link = {site[done_tile], mu};

  // Write register loading, write-back words first
  logic load_phase;
  logic load_write;
  logic [1:0] load_rotation;

  assign load_rotation = rotation_of(load_link[9:2]);
  assign load_write = load_valid && (up_wb_write == '0) && (write_free[2:0] == 3'b111);
  assign load_taken = load_write && load_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      for (int w = 0; w < 4; w++) begin
        write_addr[w] <= '0;
        write_bank[w] <= '0;
        write_data[w] <= '0;
      end
      load_phase <= 1'b0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (write_go[w]) begin
          write_valid[w] <= 1'b0;
        end
        if (up_wb_write[w]) begin
          write_valid[w] <= 1'b1;
          write_addr[w] <= {site[up_tile[w]], mu, wb_count[up_tile[w]][0]};
          write_bank[w] <= bank_onehot(up_wb_i[w], up_wb_j[w], rotation[up_tile[w]]);
          write_data[w] <= up_data[w];
        end else if (load_write && w < 3) begin
          write_valid[w] <= 1'b1;
          write_addr[w] <= {load_link, load_phase};
          write_bank[w] <= bank_onehot(load_row, 2'(w), load_rotation);
          write_data[w] <= load_data[64 * w + 32 * int'(load_phase) +: 32];
        end
      end
      if (load_write) begin
        load_phase <= !load_phase;
      end
      if (!load_valid) begin
        load_phase <= 1'b0;
      end
    end
  end

  // Events from DONE words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_event <= 1'b0;
      limit_count_add <= '0;
      zero_seed_event <= 1'b0;
    end else begin
      limit_event <= up_done && (done_data[15:0] != 16'd0);
      limit_count_add <= done_data[15:0];
      zero_seed_event <= up_done && done_data[16];
    end
  end

  // Dispatch, one tile a cycle
  logic                 dispatch;
  logic [TILE_BITS-1:0] dispatch_tile;
  logic [6:0]           dispatch_n;
  logic [7:0]           dispatch_site;

  always_comb begin
    dispatch = 1'b0;
    dispatch_tile = '0;
    for (int t = TILES - 1; t >= 0; t--) begin
      if (dispatch_enable && !active[t] && !next_n[t][7] && !cfg_valid[t % 4]) begin
        dispatch = 1'b1;
        dispatch_tile = TILE_BITS'(t);
      end
    end
    dispatch_n = next_n[dispatch_tile][6:0];
    dispatch_site = {dispatch_n, parity ^ dispatch_n[1] ^ dispatch_n[3] ^ dispatch_n[5]};
  end

  // Per-tile updates
  logic [15:0] poison_in;

  assign poison_in = poison_tiles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      poison <= '0;
      desc_valid <= '0;
      desc_busy <= '0;
      desc_halo <= '0;
      bank_last <= '0;
      halo_last <= '0;
      for (int t = 0; t < TILES; t++) begin
        site[t] <= '0;
        rotation[t] <= '0;
        cursor[t] <= '0;
        slot[t] <= '0;
        credit[t] <= 3'(SLOTS);
        wb_count[t] <= '0;
        next_n[t] <= 8'h80;
        next_m[t] <= '0;
        desc_coords[t] <= '0;
        desc_dir[t] <= '0;
        desc_column[t] <= '0;
        desc_index[t] <= '0;
        desc_link[t] <= '0;
        for (int e = 0; e < 3; e++) begin
          desc_bank[t][e] <= '0;
        end
      end
    end else begin
      if (bank_win) begin
        bank_last <= bank_tile;
      end
      if (halo_win) begin
        halo_last <= halo_tile;
      end

      for (int t = 0; t < TILES; t++) begin
        // Fixed link list of the sub-sweep
        if (state == S_WAIT_GO && go) begin
          next_n[t] <= 8'(t);
          next_m[t] <= 4'(t);
        end else if (dispatch && dispatch_tile == TILE_BITS'(t)) begin
          next_n[t] <= next_n[t] + ((next_m[t] >= 4'd5) ? 8'(TILES - 5) : 8'(2 * TILES - 5));
          next_m[t] <= (next_m[t] >= 4'd5) ? next_m[t] - 4'd5 : next_m[t] + 4'(TILES - 5);
        end

        if (dispatch && dispatch_tile == TILE_BITS'(t)) begin
          active[t] <= 1'b1;
          site[t] <= dispatch_site;
          cursor[t] <= '0;
          slot[t] <= '0;
          wb_count[t] <= '0;
        end

        if (up_done && done_tile == TILE_BITS'(t)) begin
          active[t] <= 1'b0;
        end

        if (up_take[t % 4] && up_kind[t % 4] == UP_WB && up_row[t % 4] == 2'(t / 4)) begin
          wb_count[t] <= wb_count[t] + 5'd1;
        end

        rotation[t] <= rotation_of(site[t]);

        // Credits
        credit[t] <= credit[t] + 3'(free_valid[t % 4] && free_row[t % 4] == 2'(t / 4))
                     - 3'((issue_tile_read && issue_tile == TILE_BITS'(t)) || (request_valid && request_tile == TILE_BITS'(t)));

        // Cursor and descriptor
        if (pick_found && pick_tile == TILE_BITS'(t)) begin
          desc_busy[t] <= 1'b1;
        end
        if (b_valid && b_tile == TILE_BITS'(t)) begin
          desc_busy[t] <= 1'b0;
          desc_valid[t] <= 1'b1;
          desc_halo[t] <= c_halo;
          desc_coords[t] <= c_coords;
          desc_dir[t] <= b_entry[12:11];
          desc_column[t] <= b_entry[2];
          desc_index[t] <= b_entry[1:0];
          desc_link[t] <= {c_site, b_entry[12:11]};
          for (int e = 0; e < 3; e++) begin
            desc_bank[t][e] <= c_bank[e];
          end
        end
        if ((issue_tile_read && issue_tile == TILE_BITS'(t)) || (request_valid && request_tile == TILE_BITS'(t))) begin
          desc_valid[t] <= 1'b0;
          cursor[t] <= cursor[t] + 6'd1;
          slot[t] <= (slot[t] == 3'(SLOTS - 1)) ? 3'd0 : slot[t] + 3'd1;
        end

        // Poisoned tiles
        if (state == S_IDLE && cmd_start) begin
          poison[t] <= 1'b0;
        end else if (poison_in[t]) begin
          poison[t] <= 1'b1;
        end
      end
    end
  end

  // Configuration words to the columns
  logic        seed_active;
  logic [1:0]  seed_index;
  logic [3:0]  seed_tile_q;
  logic [127:0] seed_words_q;
  logic        seed_write;
  logic        beta_write;

  assign beta_write = (state == S_BETA) && !seed_active && (cfg_valid == 4'd0);
  assign seed_write = seed_active && !cfg_valid[seed_tile_q[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_type <= '0;
      cfg_rows <= '0;
      cfg_elem <= '0;
      cfg_data <= '0;
      seed_active <= 1'b0;
      seed_index <= '0;
      seed_tile_q <= '0;
      seed_words_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (cfg_taken[c]) begin
          cfg_valid[c] <= 1'b0;
        end
        if (beta_write) begin
          cfg_valid[c] <= 1'b1;
          cfg_type[c] <= DN_BETA;
          cfg_rows[c] <= 4'b1111;
          cfg_elem[c] <= '0;
          cfg_data[c] <= beta_q;
        end else if (seed_write && seed_tile_q[1:0] == 2'(c)) begin
          cfg_valid[c] <= 1'b1;
          cfg_type[c] <= DN_SEED;
          cfg_rows[c] <= 4'(1) << seed_tile_q[3:2];
          cfg_elem[c] <= seed_index;
          cfg_data[c] <= seed_words_q[32 * seed_index +: 32];
        end else if (dispatch && dispatch_tile[1:0] == 2'(c)) begin
          cfg_valid[c] <= 1'b1;
          cfg_type[c] <= DN_START;
          cfg_rows[c] <= 4'(1) << dispatch_tile[3:2];
          cfg_elem[c] <= '0;
          cfg_data[c] <= '0;
        end
      end

      if (seed_commit && !seed_active) begin
        seed_active <= 1'b1;
        seed_index <= '0;
        seed_tile_q <= seed_tile;
        seed_words_q <= seed_words;
      end else if (seed_write) begin
        seed_index <= seed_index + 2'd1;
        if (seed_index == 2'd3) begin
          seed_active <= 1'b0;
        end
      end
    end
  end

  // Run sequence
  assign quiet = (active == '0) && link_idle && !open_valid && (write_valid == '0) && !halo_req_valid;
  assign waiting_go = (state == S_WAIT_GO);
  assign ctrl_valid = (state == S_READY) || (state == S_DONE);
  assign ctrl_done = (state == S_DONE);
  assign busy = (state != S_IDLE) || dump_active;

  logic last_subsweep;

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
            state <= (abort_q || cmd_abort) ? S_DRAIN : S_WAIT_GO;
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
          cycles <= cycles + 32'd1;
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
              state <= (abort_q || cmd_abort) ? S_DRAIN : S_WAIT_GO;
            end
          end else begin
            cycles <= cycles + 32'd1;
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
