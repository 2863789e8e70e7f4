// Tile testbench: one link update against the model, chunks in and out of order
`timescale 1ns/1ps

module gup_tile_tb;

  localparam realtime SKEW = 0.05;
  localparam int CHUNKS = 57;
  localparam logic [31:0] FILLER = 32'hdead_0bad;

  // Down word types and up word kinds
  localparam logic [2:0] CHUNK = 3'd0;
  localparam logic [2:0] BETA  = 3'd1;
  localparam logic [2:0] SEED  = 3'd2;
  localparam logic [2:0] START = 3'd3;
  localparam logic [1:0] WB    = 2'd0;
  localparam logic [1:0] FREE  = 2'd1;
  localparam logic [1:0] DONE  = 2'd2;

  real    period_ns = 1.111;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  string  test;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle++;

  logic        dn_valid = 1'b0;
  logic [2:0]  dn_type = '0;
  logic [2:0]  dn_slot = '0;
  logic [1:0]  dn_elem = '0;
  logic [63:0] dn_data = '0;
  logic        up_valid;
  logic        up_ready = 1'b1;
  logic [1:0]  up_kind;
  logic [31:0] up_data;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  gup_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .dn_valid (dn_valid),
    .dn_type  (dn_type),
    .dn_slot  (dn_slot),
    .dn_elem  (dn_elem),
    .dn_data  (dn_data),
    .up_valid (up_valid),
    .up_ready (up_ready),
    .up_kind  (up_kind),
    .up_data  (up_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Case file: 342 chunk words in list order, beta, seed x, y, z, w, 18 write-back words, DONE word
  localparam int CASE_WORDS = 6 * CHUNKS + 5 + 19;
  logic [31:0] case_words [CASE_WORDS];
  logic [31:0] parameters [5];
  logic [31:0] chunks [CHUNKS * 6];
  logic [31:0] expected [19];

  int errors = 0;
  int checks = 0;
  int result_words = 0;
  int freed = 0;
  bit done_seen = 0;
  int late_words = 0;
  bit random_ready = 0;
  bit ready_before [2] = '{1'b1, 1'b1};
  int reset_edges = 0;
  int links_checked = 0;
  int words_seen = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0d: cycle %0d: %s", errors, cycle, message);
  endfunction

  task automatic read_case(input string name);
    case_words[CASE_WORDS - 1] = FILLER;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[CASE_WORDS - 1] == FILLER) fail({"case file missing or short: ", name});
    for (int n = 0; n < 6 * CHUNKS; n++) chunks[n] = case_words[n];
    for (int n = 0; n < 5; n++) parameters[n] = case_words[6 * CHUNKS + n];
    for (int n = 0; n < 19; n++) expected[n] = case_words[6 * CHUNKS + 5 + n];
  endtask

  // Up words, sampled mid-cycle. The rst_n input is registered in the tile, so words may still
  // leave at the first two edges of a reset.
  always @(posedge clk) begin
    if (!rst_n) reset_edges++;
    else reset_edges = 0;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      if (up_valid === 1'b1 && reset_edges >= 2) fail("up word during reset");
    end else if (up_valid === 1'b1) begin
      if (!ready_before[1]) fail("up word two cycles after up_ready was low");
      words_seen++;
      case (up_kind)
        WB: begin
          if (done_seen || result_words >= 18) fail("write-back word after the link");
          else if (up_data !== expected[result_words])
            fail($sformatf("write-back word %0d is %h, expected %h", result_words, up_data, expected[result_words]));
          else checks++;
          result_words++;
        end
        FREE: begin
          if (up_data[2:0] !== freed % 5) fail($sformatf("FREE of slot %0d, expected %0d", up_data[2:0], freed % 5));
          else checks++;
          freed++;
        end
        DONE: begin
          if (done_seen) fail("second DONE");
          if (result_words != 18) fail($sformatf("DONE after %0d write-back words", result_words));
          if (freed != CHUNKS) fail($sformatf("DONE after %0d of %0d slots freed", freed, CHUNKS));
          if (up_data[16:0] !== expected[18][16:0])
            fail($sformatf("DONE word %h, expected %h", up_data[16:0], expected[18][16:0]));
          else checks++;
          done_seen = 1'b1;
        end
        default: fail("up word of reserved kind");
      endcase
      if (done_seen && up_kind != DONE) late_words++;
    end
    ready_before[1] = ready_before[0];
    ready_before[0] = up_ready;
  end

  always @(posedge clk) begin
    #(SKEW);
    if (random_ready) up_ready = $urandom_range(3) != 0;
  end

  task automatic send(input logic [2:0] kind, input int slot, input int element, input logic [63:0] data);
    dn_valid = 1'b1;
    dn_type  = kind;
    dn_slot  = slot[2:0];
    dn_elem  = element[1:0];
    dn_data  = data;
    @(posedge clk);
    #(SKEW);
    dn_valid = 1'b0;
    dn_data  = {$urandom, $urandom};
  endtask

  task automatic idle(input int count);
    repeat (count) @(posedge clk);
    #(SKEW);
  endtask

  function automatic logic [63:0] element_word(input int chunk, input int element);
    return {chunks[6 * chunk + 2 * element + 1], chunks[6 * chunk + 2 * element]};
  endfunction

  task automatic configure();
    send(BETA, 0, 0, {32'h0, parameters[0]});
    for (int w = 0; w < 4; w++) send(SEED, 0, w, {32'h0, parameters[1 + w]});
    send(START, 0, 0, 64'h0);
  endtask

  // Chunk i may go once the slot that it shares with chunk i - 5 has been freed
  task automatic stream_in_order();
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      while (chunk >= freed + 5) idle(1);
      for (int element = 0; element < 3; element++) send(CHUNK, chunk % 5, element, element_word(chunk, element));
    end
  endtask

  task automatic stream_shuffled();
    bit sent [CHUNKS][3];
    int pending = 0;
    int guard = 0;
    foreach (sent[chunk, element]) sent[chunk][element] = 1'b0;
    pending = 3 * CHUNKS;
    guard = 0;
    while (pending > 0 && guard < 200000) begin
      int chunk = 0;
      int element = 0;
      int open_chunks = 0;
      guard++;
      open_chunks = freed + 5 > CHUNKS ? CHUNKS : freed + 5;
      chunk = $urandom_range(open_chunks - 1);
      element = $urandom_range(2);
      if (sent[chunk][element] || $urandom_range(4) == 0) begin
        idle(1);
        continue;
      end
      send(CHUNK, chunk % 5, element, element_word(chunk, element));
      sent[chunk][element] = 1'b1;
      pending--;
    end
    if (pending != 0) fail("chunks could not be sent");
  endtask

  task automatic wait_done(input int limit);
    int waited = 0;
    while (!done_seen && waited < limit) begin
      idle(1);
      waited++;
    end
    idle(64);
    if (!done_seen) fail("no DONE from the tile");
    if (late_words != 0) fail("up words after DONE");
  endtask

  task automatic check_link(input string name, input bit shuffled, input int limit);
    result_words = 0;
    freed = 0;
    done_seen = 1'b0;
    late_words = 0;
    read_case(name);
    configure();
    if (shuffled) stream_shuffled();
    else stream_in_order();
    wait_done(limit);
    links_checked++;
  endtask

  // Synchronous reset in the middle of a link: no word may come out of the old link afterwards
  task automatic reset_in_link();
    int words_before = 0;
    result_words = 0;
    freed = 0;
    done_seen = 1'b0;
    read_case("tile_link");
    configure();
    for (int chunk = 0; chunk < 30; chunk++) begin
      while (chunk >= freed + 5) idle(1);
      for (int element = 0; element < 3; element++) send(CHUNK, chunk % 5, element, element_word(chunk, element));
    end
    idle(300);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    words_before = words_seen;
    idle(40);
    if (freed == 0) fail("no slot freed before the reset");
    if (words_seen != words_before) fail("up words of the old link after the reset");
  endtask

  initial begin
    #(period_ns * 120000);
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

  initial begin
    int expected_links = 1;
    if (!$value$plusargs("test=%s", test)) test = "link";
    idle(8);
    rst_n = 1'b1;
    idle(4);
    case (test)
      "link":  check_link("tile_link", 1'b0, 40000);
      "slots": begin
        random_ready = 1'b1;
        check_link("tile_link", 1'b1, 40000);
      end
      "beta0": check_link("tile_beta0", 1'b0, 40000);
      "limit": begin
        random_ready = 1'b1;
        check_link("tile_limit", 1'b0, 40000);
      end
      "huge":  check_link("tile_huge", 1'b0, 40000);
      "tiny":  check_link("tile_tiny", 1'b1, 40000);
      "zeros": check_link("tile_zeros", 1'b0, 40000);
      "inf":   check_link("tile_inf", 1'b0, 40000);
      "reset": begin
        random_ready = 1'b1;
        reset_in_link();
        check_link("tile_link", 1'b0, 40000);
      end
      "relink": begin
        check_link("tile_beta0", 1'b0, 40000);
        check_link("tile_link", 1'b1, 40000);
        expected_links = 2;
      end
      "extremes": begin
        check_link("tile_cancel", 1'b0, 40000);
        check_link("tile_overflow", 1'b1, 40000);
        random_ready = 1'b1;
        check_link("tile_zero_product", 1'b0, 40000);
        expected_links = 3;
      end
      default: fail({"unknown test ", test});
    endcase
    $display("%s: %0d links, %0d checks, %0d errors, %0d cycles", test, links_checked, checks, errors, cycle);
    if (errors != 0) $display("BENCH FAIL %0d errors", errors);
    else if (links_checked != expected_links || checks < expected_links * (18 + CHUNKS + 1))
      $display("BENCH FAIL only %0d of %0d checks ran", checks, expected_links * (18 + CHUNKS + 1));
    else $display("BENCH PASS");
    $finish;
  end

endmodule
