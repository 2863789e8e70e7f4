// HBM fabric model for the cluster bench: fill and drain beats, halo answers, GO grants
`timescale 1ns/1ps

module gup_fabric_model (
  input  logic         clk,
  input  logic         rst_n,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [255:0] drain_data
);

  // Beat types
  localparam logic [3:0] LOAD     = 4'd1;
  localparam logic [3:0] HALO     = 4'd2;
  localparam logic [3:0] GO       = 4'd3;
  localparam logic [3:0] LINK     = 4'd8;
  localparam logic [3:0] HALO_REQ = 4'd9;
  localparam logic [3:0] DONE     = 4'd10;
  localparam logic [3:0] DUMP     = 4'd11;
  localparam logic [3:0] READY    = 4'd12;

  localparam int LINKS      = 1024;
  localparam int ROWS       = 3 * LINKS;
  localparam int HALO_LINKS = 4096;
  localparam int REQUESTS   = 8 * 4096;

  // Drives change this long after the rising edge, and outputs are sampled at the falling
  // edge, so that no process of the bench races the design's own clock tree.
  localparam realtime SKEW = 0.05;

  // Case data: the sublattice, the fixed halo links around it with their key words, the sorted
  // HALO_REQ keys of every sub-sweep, and every link after its update in one or two sweeps
  logic [31:0] sublattice [LINKS * 18];
  logic [31:0] halo_links [HALO_LINKS * 19];
  logic [31:0] request_list [REQUESTS];
  logic [31:0] tile_list [REQUESTS];
  logic [31:0] expected_list [16 * 128 * 19];
  logic [31:0] updated [LINKS * 18];
  logic [31:0] shadow  [LINKS * 18];
  int          halo_entry [int];
  int          request_tile [int];
  int          request_start [8];
  int          request_count [8];

  // Settings from the test
  logic [7:0] run_number;
  int         answer_min = 44;
  int         answer_max = 60;
  bit         answer_burst = 0;
  bit         drain_random = 0;
  int         drain_busy_percent = 40;
  bit         drain_hold = 0;
  bit         auto_go = 0;
  int         go_delay_min = 0;
  int         go_delay_max = 0;
  int         go_limit = 0;
  bit         expect_poison = 0;
  bit         online = 0;
  int         tolerated_link = -1;
  logic [31:0] corrupt_mask = '0;
  bit         log_kinds = 0;
  bit         dump_record = 0;

  // Progress
  longint     cycle = 0;
  int         errors = 0;
  int         checks = 0;
  int         current_sub = -1;
  int         granted_subs = 0;
  int         done_subs = 0;
  bit         ready_seen = 0;
  bit         run_open = 0;
  int         next_sequence = 0;
  longint     go_cycle [256];
  longint     done_cycle [256];
  longint     longest_subsweep = 0;
  bit         row_seen [ROWS];
  int         rows_in_sub = 0;
  int         link_rows_total = 0;
  bit         dump_seen [ROWS];
  int         dump_rows = 0;
  int         dump_skip = -1;
  int         halo_expect [int];
  int         halo_requests = 0;
  int         halo_answers = 0;
  int         expected_subs = 0;
  int         halo_open = 0;
  int         drain_beats = 0;
  longint     last_drain_cycle = 0;
  longint     last_link_cycle = 0;
  int         dropped_sent = 0;
  int         stale_sent = 0;
  int         longest_burst = 0;
  int         burst_run = 0;
  int         column_run = 0;
  int         run_column = -1;
  int         longest_column_run = 0;
  int         longest_column = -1;
  longint     first_column_eight = -1;
  longint     column_run_start = 0;
  int         column_eight_span = 0;
  int         fastest_column_eight = -1;
  longint     column_accepts [8];
  int         unknown_tiles = 0;
  int         longest_fill_stall = 0;
  int         fill_stall = 0;
  int         latest_answer = 0;
  longint     go_at = -1;
  int         go_sub = 0;
  int         tolerated_rows = 0;
  int         corrupt_words = 0;
  int         corrupt_link = -1;
  int         corrupt_row = -1;
  int         corrupt_word = -1;
  int         links_after_corrupt = 0;
  int         first_request_tile = -1;
  logic [255:0] first_answer;
  bit         first_answer_valid = 0;
  int         kinds [$];
  longint     first_dump_cycle = 0;
  longint     second_dump_cycle = 0;
  longint     last_dump_cycle = 0;
  // DUMP words that differ from the shadow, by word index 18 link + 6 row + word, with their flipped bits
  logic [31:0] dump_flips [int];

  // Fill queues: halo answers have their own due cycle and go ahead of other beats
  logic [255:0] answer_beat [$];
  longint       answer_due [$];
  longint       answer_asked [$];
  int           answer_tile [$];
  logic [255:0] other_beat [$];
  bit           other_real_go [$];
  logic [255:0] stale_beat [$];
  logic [255:0] answered_beat [$];
  logic [255:0] held_beat;
  bit           held_is_answer = 0;
  bit           held_real_go = 0;
  int           held_tile = -1;
  longint       held_asked = 0;
  longint       held_since = 0;
  longint       burst_window = -1;

  // Sampled at the falling edge
  bit           hold_fill = 0;
  bit           fill_take = 0;
  bit           drain_take = 0;
  logic [255:0] drain_seen;
  bit           drain_waiting = 0;
  int           link_next = -1;
  int           link_next_row = 0;
  int           dump_next = 0;

  initial begin
    fill_valid  = 1'b0;
    fill_data   = '0;
    drain_ready = 1'b0;
  end

  // Reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0d: cycle %0d: %s", errors, cycle, message);
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  // Lattice addressing
  function automatic int element_of(input bit column, input int index, input int position);
    return column ? 3 * position + index : 3 * index + position;
  endfunction

  function automatic logic [255:0] halo_chunk(input int entry, input bit column, input int index);
    logic [255:0] beat = '0;
    for (int e = 0; e < 3; e++) begin
      int k = element_of(column, index, e);
      beat[64 * e +: 32]      = halo_links[entry * 19 + 1 + 2 * k];
      beat[64 * e + 32 +: 32] = halo_links[entry * 19 + 2 + 2 * k];
    end
    return beat;
  endfunction

  function automatic logic [255:0] row_of(input bit from_shadow, input int link, input int row);
    logic [255:0] beat = '0;
    for (int w = 0; w < 6; w++) beat[32 * w +: 32] = from_shadow ? shadow[link * 18 + 6 * row + w] : updated[link * 18 + 6 * row + w];
    return beat;
  endfunction

  // Header words
  function automatic logic [31:0] header(input logic [3:0] kind, input int row, input int link,
                                         input int run, input int sub);
    logic [31:0] word = '0;
    word[3:0]   = kind;
    word[5:4]   = row[1:0];
    word[15:6]  = link[9:0];
    word[23:16] = run[7:0];
    word[31:24] = sub[7:0];
    return word;
  endfunction

  function automatic logic [255:0] load_beat(input int link, input int row);
    logic [255:0] beat = '0;
    for (int e = 0; e < 3; e++) begin
      int k = 3 * row + e;
      beat[64 * e +: 32]      = sublattice[link * 18 + 2 * k];
      beat[64 * e + 32 +: 32] = sublattice[link * 18 + 2 * k + 1];
    end
    beat[255:224] = header(LOAD, row, link, 0, 0);
    return beat;
  endfunction

  function automatic logic [255:0] go_beat(input int run, input int sub);
    logic [255:0] beat = '0;
    beat[255:224] = header(GO, 0, 0, run, sub);
    return beat;
  endfunction

  // Request keys: header bits 20:4 (mu, coordinates, chunk index, column)
  function automatic void expect_halo(input int sub);
    int q = sub % 8;
    halo_expect.delete();
    request_tile.delete();
    for (int n = 0; n < request_count[q]; n++) begin
      int key = request_list[request_start[q] + n];
      if (halo_expect.exists(key)) halo_expect[key] = halo_expect[key] + 1;
      else halo_expect[key] = 1;
    end
    for (int n = 0; n < request_count[q]; n++) begin
      logic [31:0] word = tile_list[request_start[q] + n];
      request_tile[int'(word & 32'h001f_fff0)] = int'(word[27:24]);
    end
  endfunction

  function automatic int halo_left();
    int total = 0;
    foreach (halo_expect[key]) total += halo_expect[key];
    return total;
  endfunction

  function automatic bit link_in_sub(input int link, input int sub);
    int site = link >> 2;
    int sum = (site & 3) + ((site >> 2) & 3) + ((site >> 4) & 3) + ((site >> 6) & 3);
    return (link & 3) == (sub % 8) / 2 && sum % 2 == sub % 2;
  endfunction

  // Case files
  // A short or missing file leaves the filler in place, since Verilator has no unknown value
  localparam logic [31:0] FILLER = 32'hdead_0bad;

  task automatic load_case(input string prefix, input string expected_prefix);
    int position = 0;
    int links = 0;
    foreach (halo_links[n]) halo_links[n] = FILLER;
    foreach (request_list[n]) request_list[n] = FILLER;
    foreach (tile_list[n]) tile_list[n] = FILLER;
    sublattice[LINKS * 18 - 1] = FILLER;
    foreach (expected_list[n]) expected_list[n] = FILLER;
    $readmemh({prefix, "_sublattice.hex"}, sublattice);
    $readmemh({prefix, "_halo.hex"}, halo_links);
    $readmemh({prefix, "_halo_requests.hex"}, request_list);
    $readmemh({prefix, "_request_tiles.hex"}, tile_list);
    $readmemh({expected_prefix, "_expected.hex"}, expected_list);
    if (sublattice[LINKS * 18 - 1] == FILLER) fail({"sublattice missing or short: ", prefix});

    // halo links by key
    halo_entry.delete();
    links = 0;
    while (links < HALO_LINKS && halo_links[links * 19] != FILLER) begin
      halo_entry[halo_links[links * 19] & 32'h001f_ff80] = links;
      links++;
    end
    if (links == 0 || halo_links[links * 19 - 1] == FILLER) fail({"halo links missing or short: ", prefix});

    // requests of each sub-sweep
    position = 0;
    for (int q = 0; q < 8; q++) begin
      request_count[q] = request_list[position] == FILLER ? 0 : request_list[position];
      request_start[q] = position + 1;
      position += 1 + request_count[q];
      if (request_count[q] == 0 || position > REQUESTS || request_list[position - 1] == FILLER)
        fail($sformatf("halo request list of sub-sweep %0d missing or short", q));
      if (tile_list[request_start[q] - 1] != request_list[request_start[q] - 1] || tile_list[position - 1] == FILLER)
        fail($sformatf("requesting tiles of sub-sweep %0d missing or short", q));
    end

    // expected links; a case may cover fewer sub-sweeps than eight
    foreach (updated[n]) updated[n] = FILLER;
    expected_subs = 0;
    for (int q = 0; q < 8; q++) begin
      if (expected_list[q * 128 * 19] == FILLER) break;
      set_expected(q);
      expected_subs++;
    end
    if (expected_subs == 0) fail({"expected links missing: ", expected_prefix});
    $display("case %s: %0d halo links, %0d halo requests in sub-sweep 0, %0d sub-sweeps expected",
             expected_prefix, links, request_count[0], expected_subs);
    for (int n = 0; n < LINKS * 18; n++) shadow[n] = sublattice[n];
  endtask

  // Links of sub-sweep q as the model leaves them
  function automatic void set_expected(input int q);
    for (int n = 0; n < 128; n++) begin
      int link = expected_list[(q * 128 + n) * 19];
      if (!link_in_sub(link, q)) fail($sformatf("expected link %0d listed in sub-sweep %0d", link, q));
      for (int w = 0; w < 18; w++) updated[link * 18 + w] = expected_list[(q * 128 + n) * 19 + 1 + w];
    end
  endfunction

  // The second sweep of a run, sub-sweeps 8 to 15, whose links are expected from its GO on
  task automatic load_second_sweep(input string name);
    int first = 8 * 128 * 19;
    for (int n = first; n < 16 * 128 * 19; n++) expected_list[n] = FILLER;
    $readmemh({name, "_expected.hex"}, expected_list, first);
    if (expected_subs != 8 || expected_list[16 * 128 * 19 - 1] == FILLER) fail({"second sweep missing or short: ", name});
    else expected_subs = 16;
  endtask

  // Test controls
  task automatic queue_beat(input logic [255:0] beat, input bit real_go = 1'b0);
    other_beat.push_back(beat);
    other_real_go.push_back(real_go);
  endtask

  task automatic queue_load_all();
    for (int link = 0; link < LINKS; link++)
      for (int row = 0; row < 3; row++)
        queue_beat(load_beat(link, row));
  endtask

  task automatic queue_dropped(input logic [255:0] beat);
    dropped_sent++;
    queue_beat(beat);
  endtask

  task automatic wait_fill_idle(input int limit);
    int waited = 0;
    while ((other_beat.size() != 0 || fill_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("fill beats not accepted in time");
  endtask

  task automatic begin_run(input int run);
    run_number    = run[7:0];
    next_sequence = 0;
    ready_seen    = 1'b0;
    run_open      = 1'b1;
    current_sub   = -1;
    granted_subs  = 0;
    done_subs     = 0;
    go_at         = -1;
    first_request_tile = -1;
    first_answer_valid = 1'b0;
  endtask

  task automatic grant(input int sub);
    queue_beat(go_beat(run_number, sub), 1'b1);
  endtask

  // Requests that the cluster forgot in a reset become stale answers for a later replay
  task automatic forget_requests();
    while (answer_beat.size() != 0) begin
      stale_beat.push_back(answer_beat.pop_front());
      void'(answer_due.pop_front());
      void'(answer_asked.pop_front());
      void'(answer_tile.pop_front());
    end
    while (answered_beat.size() != 0) stale_beat.push_back(answered_beat.pop_front());
    run_open    = 1'b0;
    current_sub = -1;
    go_at       = -1;
    halo_open   = 0;
    burst_window = -1;
  endtask

  task automatic replay_stale(input int count);
    for (int n = 0; n < count && stale_beat.size() != 0; n++) begin
      stale_sent++;
      queue_dropped(stale_beat.pop_front());
    end
  endtask

  task automatic start_dump();
    dump_rows = 0;
    dump_next = 0;
    foreach (dump_seen[row]) dump_seen[row] = 1'b0;
  endtask

  // Drain beats
  task automatic take_link(input logic [255:0] beat);
    logic [31:0] word = beat[255:224];
    int row  = word[5:4];
    int link = word[15:6];
    if (word[23:16] != run_number) fail($sformatf("LINK run %0d, expected %0d", word[23:16], run_number));
    if (current_sub < 0) begin
      fail($sformatf("LINK %0d row %0d outside a sub-sweep", link, row));
      return;
    end
    if (word[31:24] != current_sub[7:0]) fail($sformatf("LINK sub-sweep %0d, expected %0d", word[31:24], current_sub));
    if (!link_in_sub(link, current_sub)) fail($sformatf("LINK %0d does not belong to sub-sweep %0d", link, current_sub));
    if (row > 2) begin
      fail($sformatf("LINK %0d with row %0d", link, row));
      return;
    end
    if (link_next >= 0 && (link != link_next || row != link_next_row))
      fail($sformatf("LINK %0d row %0d while row %0d of link %0d is due", link, row, link_next_row, link_next));
    else if (link_next < 0 && row != 0) fail($sformatf("LINK %0d starts with row %0d", link, row));
    link_next = row == 2 ? -1 : link;
    link_next_row = row + 1;
    if (row_seen[3 * link + row]) fail($sformatf("LINK %0d row %0d twice", link, row));
    row_seen[3 * link + row] = 1'b1;
    rows_in_sub++;
    link_rows_total++;
    last_link_cycle = cycle;
    if (corrupt_words != 0 && row == 0) links_after_corrupt++;
    if (beat[223:192] !== 32'h0) fail($sformatf("LINK %0d row %0d tag %h", link, row, beat[223:192]));
    else if (beat[191:0] !== row_of(1'b0, link, row)[191:0]) begin
      if (link == tolerated_link) tolerated_rows++;
      else if (!take_corrupt(beat[191:0] ^ row_of(1'b0, link, row)[191:0], link, row))
        fail($sformatf("LINK %0d row %0d data %h, expected %h", link, row, beat[223:0], row_of(1'b0, link, row)[223:0]));
    end else pass_check();
    for (int w = 0; w < 6; w++) shadow[link * 18 + 6 * row + w] = beat[32 * w +: 32];
  endtask

  // One word that differs from the model by exactly the injected flips, once
  function automatic bit take_corrupt(input logic [191:0] difference, input int link, input int row);
    int words = 0;
    int found = -1;
    if (corrupt_mask == '0) return 1'b0;
    for (int w = 0; w < 6; w++)
      if (difference[32 * w +: 32] != 32'h0) begin
        words++;
        found = w;
      end
    if (words != 1 || difference[32 * found +: 32] != corrupt_mask || corrupt_words != 0) return 1'b0;
    corrupt_words++;
    corrupt_link = link;
    corrupt_row = row;
    corrupt_word = found;
    return 1'b1;
  endfunction

  task automatic take_halo_request(input logic [255:0] beat);
    logic [31:0] word = beat[255:224];
    logic [31:0] tag  = beat[223:192];
    bit column = word[4];
    int index = word[6:5];
    int x0 = int'(word[9:7]) - 1;
    int x1 = int'(word[12:10]) - 1;
    int x2 = int'(word[15:13]) - 1;
    int x3 = int'(word[18:16]) - 1;
    int dir = word[20:19];
    int key = 0;
    logic [255:0] answer;
    longint due = 0;
    halo_requests++;
    if (current_sub < 0) fail("HALO_REQ outside a sub-sweep");
    else if (word[31:24] != current_sub[7:0]) fail($sformatf("HALO_REQ sub-sweep %0d, expected %0d", word[31:24], current_sub));
    if (tag[7:0] != run_number) fail($sformatf("HALO_REQ tag run %0d, expected %0d", tag[7:0], run_number));
    if (tag[23:8] != next_sequence[15:0]) fail($sformatf("HALO_REQ sequence %0d, expected %0d", tag[23:8], next_sequence));
    next_sequence++;
    if (word[23:21] != 3'd0) fail("HALO_REQ header bits 23:21 not zero");
    if (tag[31:24] != 8'd0 || beat[191:0] != '0) fail("HALO_REQ tag bits 31:24 or data words not zero");
    key = word & 32'h001f_fff0;
    if (!halo_expect.exists(key) || halo_expect[key] == 0)
      fail($sformatf("HALO_REQ not in the staple list: x %0d %0d %0d %0d dir %0d %s %0d",
                     x0, x1, x2, x3, dir, column ? "column" : "row", index));
    else begin
      halo_expect[key] = halo_expect[key] - 1;
      pass_check();
    end

    if (halo_entry.exists(key & 32'h001f_ff80)) answer = halo_chunk(halo_entry[key & 32'h001f_ff80], column, index);
    else answer = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    answer[223:192] = tag;
    answer[255:224] = {word[31:4], HALO};
    if (answer_burst) begin
      if (burst_window < 0 || cycle >= burst_window) burst_window = cycle + answer_max;
      due = burst_window;
    end else begin
      due = cycle + answer_min + $urandom_range(answer_max - answer_min);
    end
    if (answer_due.size() != 0 && due < answer_due[answer_due.size() - 1]) due = answer_due[answer_due.size() - 1];
    answer_beat.push_back(answer);
    answer_due.push_back(due);
    answer_asked.push_back(cycle);
    if (tag[23:8] == 16'd0) begin
      first_request_tile = request_tile.exists(key) ? request_tile[key] : -1;
      first_answer = answer;
      first_answer_valid = 1'b1;
    end
    if (request_tile.exists(key)) answer_tile.push_back(request_tile[key]);
    else begin
      answer_tile.push_back(-1);
      unknown_tiles++;
    end
    halo_open++;
  endtask

  task automatic take_done(input logic [255:0] beat);
    logic [31:0] word = beat[255:224];
    if (expect_poison) fail("DONE while dispatch is stopped by an uncorrectable read");
    if (current_sub < 0) begin
      fail("DONE outside a sub-sweep");
      return;
    end
    if (word[23:16] != run_number) fail($sformatf("DONE run %0d, expected %0d", word[23:16], run_number));
    if (word[31:24] != current_sub[7:0]) fail($sformatf("DONE sub-sweep %0d, expected %0d", word[31:24], current_sub));
    if (beat[223:0] != '0 || word[15:4] != 12'h0) fail($sformatf("DONE beat with nonzero fields %h", beat));
    if (rows_in_sub != 384) fail($sformatf("DONE after %0d of 384 LINK beats", rows_in_sub));
    else pass_check();
    if (halo_left() != 0) fail($sformatf("DONE with %0d expected halo chunks never requested", halo_left()));
    else pass_check();
    if (halo_open != 0) fail("DONE with halo requests open");
    done_cycle[current_sub] = cycle;
    if (cycle - go_cycle[current_sub] > longest_subsweep) longest_subsweep = cycle - go_cycle[current_sub];
    $display("sub-sweep %0d: GO to DONE %0d cycles, %0d halo requests", current_sub,
             cycle - go_cycle[current_sub], halo_requests);
    done_subs++;
    if (auto_go && current_sub + 1 < go_limit) begin
      go_at  = cycle + go_delay_min + $urandom_range(go_delay_max - go_delay_min);
      go_sub = current_sub + 1;
    end
  endtask

  task automatic take_ready(input logic [255:0] beat);
    logic [31:0] word = beat[255:224];
    if (!run_open || ready_seen) fail("READY without a start");
    if (word[23:16] != run_number) fail($sformatf("READY run %0d, expected %0d", word[23:16], run_number));
    if (word[31:24] != 8'd0) fail($sformatf("READY sub-sweep %0d", word[31:24]));
    if (beat[223:0] != '0 || word[15:4] != 12'h0) fail($sformatf("READY beat with nonzero fields %h", beat));
    ready_seen = 1'b1;
    pass_check();
    if (auto_go && go_limit > 0) begin
      go_at  = cycle + go_delay_min + $urandom_range(go_delay_max - go_delay_min);
      go_sub = 0;
    end
  endtask

  task automatic take_dump(input logic [255:0] beat);
    logic [31:0] word = beat[255:224];
    int row  = word[5:4];
    int link = word[15:6];
    if (row > 2 || word[31:16] != 16'h0) begin
      fail($sformatf("DUMP header %h", word));
      return;
    end
    if (link_next >= 0) fail($sformatf("DUMP %0d row %0d while LINK %0d row %0d is due", link, row, link_next, link_next_row));
    if (3 * link + row != dump_next) fail($sformatf("DUMP %0d row %0d out of order", link, row));
    dump_next = 3 * link + row + 1;
    if (beat[223:192] != 32'h0) fail("DUMP tag not zero");
    if (3 * link + row == dump_skip) return;
    if (dump_seen[3 * link + row]) fail($sformatf("DUMP %0d row %0d twice", link, row));
    dump_seen[3 * link + row] = 1'b1;
    if (dump_rows == 0) first_dump_cycle = cycle;
    if (dump_rows == 1) second_dump_cycle = cycle;
    last_dump_cycle = cycle;
    dump_rows++;
    if (beat[191:0] === row_of(1'b1, link, row)[191:0]) pass_check();
    else if (dump_record) begin
      for (int w = 0; w < 6; w++)
        if (beat[32 * w +: 32] !== shadow[link * 18 + 6 * row + w])
          dump_flips[link * 18 + 6 * row + w] = beat[32 * w +: 32] ^ shadow[link * 18 + 6 * row + w];
    end else
      fail($sformatf("DUMP %0d row %0d data %h, expected %h", link, row, beat[191:0], row_of(1'b1, link, row)[191:0]));
  endtask

  task automatic take_drain(input logic [255:0] beat);
    drain_beats++;
    if (log_kinds) kinds.push_back(int'(beat[227:224]));
    last_drain_cycle = cycle;
    case (beat[227:224])
      LINK:     take_link(beat);
      HALO_REQ: take_halo_request(beat);
      DONE:     take_done(beat);
      DUMP:     take_dump(beat);
      READY:    take_ready(beat);
      default:  fail($sformatf("drain beat of unknown type %0d", beat[227:224]));
    endcase
  endtask

  // Fill beat accepted
  task automatic took_fill();
    if (held_is_answer) begin
      halo_answers++;
      halo_open--;
      answered_beat.push_back(held_beat);
      if (answered_beat.size() > 8) void'(answered_beat.pop_front());
    end
    if (held_real_go) begin
      int sub = held_beat[255:248];
      current_sub = sub;
      go_cycle[sub] = cycle;
      granted_subs++;
      rows_in_sub = 0;
      foreach (row_seen[row]) row_seen[row] = 1'b0;
      if (sub >= 8 && sub < expected_subs) set_expected(sub);
      expect_halo(sub);
    end
  endtask

  // Falling edge: what the next rising edge transfers. Fill takes at most every other cycle, and a
  // drain beat stays with its data until it is taken.
  always @(negedge clk) begin
    if (rst_n && online) begin
      if (fill_take && fill_ready === 1'b1) fail("fill_ready high in the cycle after a taken beat");
      if (drain_waiting && (drain_valid !== 1'b1 || drain_data !== drain_seen))
        fail("drain beat withdrawn or changed before it was taken");
    end
    fill_take     = fill_valid && fill_ready;
    drain_take    = drain_valid && drain_ready;
    drain_waiting = rst_n && drain_valid === 1'b1 && !drain_ready;
    drain_seen    = drain_data;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      drain_waiting = 1'b0;
      link_next = -1;
    end
    #(SKEW);

    if (drain_take) take_drain(drain_seen);

    if (fill_valid && !fill_take) fill_stall++;
    else fill_stall = 0;
    if (fill_stall > longest_fill_stall) longest_fill_stall = fill_stall;

    if (fill_take) begin
      // answers to tiles of one column, each offered in the cycle after the last was taken
      if (held_is_answer && held_tile >= 0 && burst_run > 0 && held_tile % 4 == run_column) column_run++;
      else if (held_is_answer && held_tile >= 0) begin
        column_run = 1;
        run_column = held_tile % 4;
        column_run_start = cycle;
      end else column_run = 0;
      if (column_run > longest_column_run) begin
        longest_column_run = column_run;
        longest_column = run_column;
      end
      if (column_run == 8 && first_column_eight < 0) begin
        first_column_eight = cycle;
        column_eight_span = int'(cycle - column_run_start);
      end

      // shortest time for eight answers in a row to one column, over every such run
      if (column_run > 0) column_accepts[(column_run - 1) % 8] = cycle;
      if (column_run >= 8 && (fastest_column_eight < 0 || cycle - column_accepts[column_run % 8] < fastest_column_eight))
        fastest_column_eight = int'(cycle - column_accepts[column_run % 8]);
      if (held_is_answer) burst_run++;
      else burst_run = 0;
      if (burst_run > longest_burst) longest_burst = burst_run;
      took_fill();
      fill_valid = 1'b0;
    end else if (!fill_valid) begin
      burst_run = 0;
      column_run = 0;
    end

    if (go_at >= 0 && cycle >= go_at) begin
      go_at = -1;
      grant(go_sub);
    end

    if (!fill_valid && !hold_fill) begin
      if (answer_beat.size() != 0 && answer_due[0] <= cycle) begin
        held_beat      = answer_beat.pop_front();
        void'(answer_due.pop_front());
        held_asked     = answer_asked.pop_front();
        held_tile      = answer_tile.pop_front();
        held_is_answer = 1'b1;
        held_real_go   = 1'b0;
        if (cycle - held_asked > latest_answer) latest_answer = int'(cycle - held_asked);
        fill_valid     = 1'b1;
      end else if (other_beat.size() != 0) begin
        held_beat      = other_beat.pop_front();
        held_real_go   = other_real_go.pop_front();
        held_is_answer = 1'b0;
        held_tile      = -1;
        fill_valid     = 1'b1;
      end
      fill_data = held_beat;
    end

    if (drain_hold || !online) drain_ready = 1'b0;
    else if (drain_random) drain_ready = $urandom_range(99) >= drain_busy_percent;
    else drain_ready = 1'b1;
  end

endmodule
