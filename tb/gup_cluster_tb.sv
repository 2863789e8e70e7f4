// Cluster testbench: plays the fabric, the host and the pass-through neighbours
`timescale 1ns/1ps

module gup_cluster_tb;

  // Registers
  localparam logic [7:0] CTRL        = 8'h00;
  localparam logic [7:0] STATUS      = 8'h04;
  localparam logic [7:0] IRQ_ENABLE  = 8'h08;
  localparam logic [7:0] IRQ_STATUS  = 8'h0C;
  localparam logic [7:0] BETA        = 8'h10;
  localparam logic [7:0] SWEEPS      = 8'h14;
  localparam logic [7:0] RUN         = 8'h18;
  localparam logic [7:0] TILES       = 8'h1C;
  localparam logic [7:0] SEED_TILE   = 8'h20;
  localparam logic [7:0] SEED0       = 8'h24;
  localparam logic [7:0] SEED_COMMIT = 8'h34;
  localparam logic [7:0] CYCLES      = 8'h38;
  localparam logic [7:0] DROP_COUNT  = 8'h3C;
  localparam logic [7:0] ECC_COUNT0  = 8'h40;
  localparam logic [7:0] INJ_MASK    = 8'h64;
  localparam logic [7:0] INJ_CTRL    = 8'h68;
  localparam logic [7:0] LIMIT_COUNT = 8'h6C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam realtime SKEW = 0.05;
  localparam int SUBSWEEP_LIMIT = 90000;
  localparam int TILE_COUNT = 12;

  // Clocks, resets and quiet inputs
  real     period_ns = 1.111;
  logic    clk = 1'b0;
  // Both resets start high and fall in power_on, so that the asynchronous clears see an edge
  logic    rst_n = 1'b1;
  logic    s_axi_aresetn = 1'b1;
  logic    scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  longint  cycle = 0;
  string   test;
  string   case_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle++;

  // Design
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         drain_valid;
  logic         drain_ready;
  logic [255:0] drain_data;
  logic         pass_in_valid;
  logic [255:0] pass_in_data;
  logic         pass_out_valid;
  logic [255:0] pass_out_data;
  logic         s_axi_aclk;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [3:0]   status;
  logic         irq;
  logic [9:0]   scan_out;

  gup_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .s_axi_aclk     (s_axi_aclk),
    .s_axi_aresetn  (s_axi_aresetn),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .status         (status),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  gup_fabric_model fabric (
    .clk         (clk),
    .rst_n       (rst_n),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_data  (drain_data)
  );

  gup_axi_host host (
    .aclk    (s_axi_aclk),
    .aresetn (s_axi_aresetn),
    .awaddr  (s_axi_awaddr),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .araddr  (s_axi_araddr),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  gup_pass_neighbour neighbours (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data)
  );

  // Run parameters: beta, tile count, then four seed words for each tile
  logic [31:0] parameters [2 + 4 * TILE_COUNT];

  int errors = 0;
  int checks = 0;
  int expected_checks = 0;
  bit powered = 0;
  bit link_needs_busy = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR bench %0d: cycle %0d: %s", errors, cycle, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) checks++;
    else fail(message);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(SKEW);
  endtask

  // Register access
  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] response;
    bit abandoned = 0;
    host.write(address, value, response, abandoned);
    check(!abandoned && response == OKAY, $sformatf("write %h to %h answered %b", value, address, response));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit abandoned = 0;
    host.read(address, value, response, abandoned);
    check(!abandoned && response == OKAY, $sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    check((seen & mask) === (value & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h",
                                                      what, address, seen, value, mask));
  endtask

  // Flow steps
  // The resets fall before the first clock edge. A synchronizer's asynchronous clear acts on that falling
  // edge; a reset held low from time 0 gives no edge, and a synchronizer whose clock does not run during
  // the reset (the AXI domain's, behind the stopped divider) then kept its random start. From such a
  // start the AXI domain was never reset and its first write was not answered, or answered twice, in
  // about one random start in five (simulator seeds 5, 7, 9 and 14 of the RTL bench).
  task automatic power_on();
    #(SKEW);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(24);
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
    wait_cycles(16);
    fabric.online = 1'b1;
    powered = 1'b1;
  endtask

  // Halo data and request lists are shared by every case; parameters and results are the case's own
  task automatic read_case(input string name);
    case_name = name;
    parameters[1 + 4 * TILE_COUNT] = 32'hdead_0bad;
    $readmemh({"tests/cases/", name, "_params.hex"}, parameters);
    if (parameters[1 + 4 * TILE_COUNT] == 32'hdead_0bad) fail({"run parameters missing for ", name});
    check(parameters[1] == TILE_COUNT, $sformatf("case made for %0d tiles", parameters[1]));
    fabric.load_case("tests/cases/sweep", {"tests/cases/", name});
  endtask

  task automatic commit_seed(input int tile);
    reg_write(SEED_TILE, tile);
    for (int w = 0; w < 4; w++) reg_write(SEED0 + 4 * w, parameters[2 + 4 * tile + w]);
    reg_write(SEED_COMMIT, 32'h1);
  endtask

  // With keep_run set the host leaves RUN as it stands, which must then read run
  task automatic configure(input int run, input int sweeps = 1, input bit keep_run = 1'b0);
    reg_write(BETA, parameters[0]);
    reg_write(SWEEPS, sweeps);
    if (!keep_run) reg_write(RUN, run);
    for (int tile = 0; tile < TILE_COUNT; tile++) commit_seed(tile);
    expect_reg(BETA, 32'hffffffff, parameters[0], "beta");
    expect_reg(RUN, 32'hff, run, "run number");
    expect_reg(TILES, 32'hffffffff, TILE_COUNT, "tile count");
  endtask

  task automatic load_lattice();
    fabric.queue_load_all();
    fabric.wait_fill_idle(20000);
    wait_cycles(32);
  endtask

  task automatic start_run(input int run, input int subsweeps, input logic [31:0] command = 32'h1);
    fabric.begin_run(run);
    fabric.go_limit = subsweeps;
    fabric.longest_fill_stall = 0;
    fabric.longest_burst = 0;
    reg_write(CTRL, command);
  endtask

  task automatic wait_done_subs(input int count);
    int waited = 0;
    while (fabric.done_subs < count && waited < count * SUBSWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #(SKEW);
    check(fabric.done_subs >= count, $sformatf("%0d of %0d sub-sweeps ended", fabric.done_subs, count));
  endtask

  // Partial runs: enough links drained to show that the sub-sweep goes on
  task automatic wait_link_rows(input int rows);
    int waited = 0;
    while (fabric.link_rows_total < rows && waited < SUBSWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #(SKEW);
    check(fabric.link_rows_total >= rows, $sformatf("%0d of %0d LINK rows drained", fabric.link_rows_total, rows));
  endtask

  task automatic wait_idle(input int limit, input string what);
    int waited = 0;
    while (status[0] !== 1'b0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    #(SKEW);
    check(status[0] === 1'b0, {what, ": busy still high"});
  endtask

  task automatic wait_running(input int after_go);
    int waited = 0;
    while (fabric.current_sub < 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(fabric.current_sub >= 0, "sub-sweep never granted");
    wait_cycles(after_go);
  endtask

  task automatic abort_run(input string what);
    reg_write(CTRL, 32'h2);
    wait_idle(SUBSWEEP_LIMIT, what);
  endtask

  // Two row reads are open at once, three cycles apart, and the crossbar returns one row element a
  // cycle, so with drain always ready the first two DUMP beats leave three cycles apart
  task automatic dump_check(input bit timed = 1'b0);
    int waited = 0;
    fabric.start_dump();
    reg_write(CTRL, 32'h4);
    while (fabric.dump_rows < 3072 && waited < 60000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(64);
    check(fabric.dump_rows == 3072, $sformatf("DUMP gave %0d of 3072 rows", fabric.dump_rows));
    $display("DUMP of %0d rows in %0d cycles from the first beat to the last, the first two %0d cycles apart",
             fabric.dump_rows, fabric.last_dump_cycle - fabric.first_dump_cycle, fabric.second_dump_cycle - fabric.first_dump_cycle);
    if (timed)
      check(fabric.second_dump_cycle - fabric.first_dump_cycle == 3,
            $sformatf("first two DUMP beats %0d cycles apart", fabric.second_dump_cycle - fabric.first_dump_cycle));
  endtask

  // Transfers while a domain is in reset: the first edge after the asynchronous assertion is
  // allowed, since the port flops take the reset at that edge. The AXI front end registers the
  // core reset once before it decides, so a ready it raises at the first AXI edge of a core reset
  // still completes at the second.
  int core_reset_edges = 0;
  int core_reset_axi_edges = 0;
  int axi_reset_edges = 0;

  always @(negedge clk) begin
    if (!rst_n && powered) begin
      if (core_reset_edges >= 1) begin
        if (fill_valid && fill_ready === 1'b1) fail("fill beat accepted while the core is in reset");
        if (drain_valid === 1'b1 && drain_ready) fail("drain beat sent while the core is in reset");
      end
      // The drain data register is cleared by the core reset (interface: zero until the first beat)
      if (core_reset_edges >= 2 && drain_data !== 256'd0) fail("drain_data not zero while the core is in reset");
    end
  end

  always @(posedge clk) begin
    if (!rst_n) core_reset_edges++;
    else core_reset_edges = 0;
  end

  always @(negedge s_axi_aclk) begin
    if (!rst_n && powered && core_reset_axi_edges >= 2) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) fail("AXI write address accepted while the core is in reset");
      if (s_axi_wvalid && s_axi_wready === 1'b1) fail("AXI write data accepted while the core is in reset");
      if (s_axi_arvalid && s_axi_arready === 1'b1) fail("AXI read address accepted while the core is in reset");
    end
    if (!s_axi_aresetn && powered && axi_reset_edges >= 1) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) fail("AXI response valid while the AXI domain is in reset");
    end
  end

  always @(posedge s_axi_aclk) begin
    if (!s_axi_aresetn) axi_reset_edges++;
    else axi_reset_edges = 0;
    if (!rst_n) core_reset_axi_edges++;
    else core_reset_axi_edges = 0;
  end

  // Busy must cover every LINK beat still waiting on drain
  always @(negedge clk) begin
    if (link_needs_busy && rst_n && drain_valid === 1'b1 && drain_data[227:224] == 4'd8 && status[0] !== 1'b1)
      fail("LINK beat pending with busy low");
  end

  // Longest sub-sweep of one sweep of a run, GO to DONE
  function automatic longint longest_of_sweep(input int sweep);
    longint longest = 0;
    for (int q = 8 * sweep; q < 8 * sweep + 8; q++)
      if (fabric.done_cycle[q] - fabric.go_cycle[q] > longest) longest = fabric.done_cycle[q] - fabric.go_cycle[q];
    return longest;
  endfunction

  // Workload: two full sweeps in one run with GO at once, the second from the first's links
  task automatic run_workload();
    logic [31:0] value;
    read_case("sweep");
    fabric.load_second_sweep("tests/cases/sweep2");
    configure(1, 2);
    reg_write(IRQ_ENABLE, 32'h2);
    load_lattice();
    fabric.auto_go = 1'b1;
    start_run(1, 16);
    wait_done_subs(16);
    wait_idle(2000, "end of the second sweep");
    check(fabric.ready_seen, "no READY beat");
    expect_reg(STATUS, 32'h15f, 32'h002, "status after the sweeps");
    reg_read(LIMIT_COUNT, value);
    $display("rejection-limit events in the two sweeps %0d", value);
    check(irq === 1'b1, "done interrupt missing");
    reg_read(CYCLES, value);
    check(value + 64 >= fabric.done_cycle[15] - fabric.go_cycle[15] && value <= fabric.done_cycle[15] - fabric.go_cycle[15] + 64,
          $sformatf("CYCLES %0d against %0d seen at the ports", value, fabric.done_cycle[15] - fabric.go_cycle[15]));
    reg_read(TILES, value);
    $display("longest sub-sweep of the first sweep %0d cycles, of the second %0d", longest_of_sweep(0),
             longest_of_sweep(1));
    $display("FIGURE subsweep_cycles %0d", fabric.longest_subsweep);
    $display("FIGURE tiles %0d", value);
    expect_reg(DROP_COUNT, 32'hffffffff, 32'h0, "no dropped beats");
    reg_write(STATUS, 32'h2);
    wait_cycles(8);
    check(irq === 1'b0, "interrupt stays high after clearing done");
    $display("halo answers offered up to %0d cycles after their request, fill held a beat up to %0d cycles, longest back-to-back answers to one column %0d",
             fabric.latest_answer, fabric.longest_fill_stall, fabric.longest_column_run);
    check(fabric.longest_fill_stall <= 32, $sformatf("fill held a beat for %0d cycles", fabric.longest_fill_stall));
    dump_check(1'b1);
    expected_checks = 16 * 384 + 16 * fabric.request_count[0] + 3072;
  endtask

  // GO withheld, stray grants dropped and counted
  task automatic run_go_delay();
    int waited = 0;
    int beats = 0;
    read_case("sweep");
    configure(12);
    load_lattice();
    fabric.queue_dropped(fabric.go_beat(12, 0));
    fabric.wait_fill_idle(100);
    fabric.auto_go = 1'b0;
    start_run(12, 2);
    waited = 0;
    while (!fabric.ready_seen && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(fabric.ready_seen, "no READY beat");
    fabric.queue_dropped(fabric.go_beat(11, 0));
    fabric.queue_dropped(fabric.go_beat(13, 0));
    fabric.queue_dropped(fabric.go_beat(12, 1));
    wait_cycles(200);
    expect_reg(STATUS, 32'h11, 32'h11, "busy and waiting for GO");
    check(status[0] === 1'b1, "busy output low while waiting for GO");
    check(fabric.drain_beats == 1, "drain traffic before GO");
    fabric.grant(0);
    wait_done_subs(1);
    wait_cycles(100);
    expect_reg(STATUS, 32'h11, 32'h11, "waiting for the second GO");
    reg_write(SEED_COMMIT, 32'h1);
    expect_reg(STATUS, 32'h100, 32'h100, "seed commit refused while busy");
    fabric.queue_dropped(fabric.go_beat(12, 0));
    wait_cycles(300 + $urandom_range(300));
    fabric.grant(1);
    wait_link_rows(384 + 48);
    abort_run("abort in sub-sweep 1");
    beats = fabric.drain_beats;
    fabric.queue_dropped(fabric.go_beat(12, 2));
    fabric.wait_fill_idle(100);
    wait_cycles(300);
    check(fabric.drain_beats == beats && status[0] === 1'b0, "GO of the aborted run was taken");
    expect_reg(DROP_COUNT, 32'hffffffff, fabric.dropped_sent, "dropped GO beats");
    expect_reg(STATUS, 32'h40, 32'h40, "dropped beat flag");
    expected_checks = 384 + 48 + fabric.request_count[0];
  endtask

  // Drain held back at random and in long stalls
  task automatic run_drain_stall();
    int waited = 0;
    string order;
    read_case("sweep");
    configure(2);
    load_lattice();
    fabric.auto_go = 1'b1;
    fabric.drain_random = 1'b1;
    link_needs_busy = 1'b1;
    start_run(2, 1);

    // register writes and commands while busy: the run keeps the values copied at START
    wait_running(500);
    reg_write(BETA, 32'h0);
    reg_write(RUN, 32'h66);
    reg_write(CTRL, 32'h1);
    reg_write(CTRL, 32'h4);
    expect_reg(BETA, 32'hffffffff, 32'h0, "BETA written during the run");
    expect_reg(RUN, 32'hffffffff, 32'h66, "RUN written during the run");

    // Drain held from the first LINK row while the first links finish and the tiles ask for halo
    // chunks. Both sources then have beats waiting, and the round robin sends them in turn.
    waited = 0;
    while (fabric.link_rows_total == 0 && waited < SUBSWEEP_LIMIT) begin
      wait_cycles(1);
      waited++;
    end
    fabric.drain_random = 1'b0;
    fabric.drain_hold = 1'b1;
    wait_cycles(600);
    fabric.kinds.delete();
    fabric.log_kinds = 1'b1;
    fabric.drain_hold = 1'b0;
    wait_cycles(40);
    fabric.log_kinds = 1'b0;
    fabric.drain_random = 1'b1;
    order = "";
    foreach (fabric.kinds[n]) order = {order, fabric.kinds[n] == 8 ? "L" : fabric.kinds[n] == 9 ? "H" : "?"};
    $display("drain beats after a hold of 600 cycles: %s", order);
    // The check reads the round robin where the bench can see both sources waiting. LINK beats wait from the
    // hold on, several links' worth, so the first HALO_REQ beat that follows a LINK beat shows a halo request
    // waiting beside LINK beats, and the next beat must be a LINK beat. Up to commit 885d239 the check
    // wanted the first four beats in turn, which assumed a halo request waiting when the hold ended; at
    // simulator seed 3 of the gate-level run the bench's random stalls left none, the beats read
    // LLLHLHLH..., and the check failed with the arbiter taking what was waiting.
    check(fabric.kinds.size() >= 4, "fewer than four drain beats after the hold");
    foreach (fabric.kinds[n])
      check(fabric.kinds[n] inside {8, 9}, $sformatf("drain beats after the hold in the order %s, not LINK or HALO_REQ", order));
    begin
      int first_switch = -1;
      for (int n = 1; n < fabric.kinds.size() && first_switch < 0; n++)
        if (fabric.kinds[n - 1] == 8 && fabric.kinds[n] == 9) first_switch = n;
      check(first_switch >= 1 && first_switch + 1 < fabric.kinds.size(),
            $sformatf("drain beats after the hold in the order %s: no HALO_REQ beat after a LINK beat with a beat behind it", order));
      if (first_switch >= 1 && first_switch + 1 < fabric.kinds.size())
        check(fabric.kinds[first_switch + 1] == 8,
              $sformatf("drain beats after the hold in the order %s, not in turn once both sources wait", order));
    end
    fork
      begin
        while (fabric.done_subs < 1) begin
          wait_cycles(1500 + $urandom_range(1500));
          fabric.drain_hold = 1'b1;
          wait_cycles(200 + $urandom_range(400));
          fabric.drain_hold = 1'b0;
        end
      end
      wait_done_subs(1);
    join
    fabric.drain_random = 1'b0;
    abort_run("abort after the sub-sweep");
    check(fabric.dump_rows == 0, "DUMP taken while busy");
    expected_checks = 384 + fabric.request_count[0] + 6;
  endtask

  // Stale answers replayed after a core reset
  task automatic run_stale_halo();
    int waited = 0;
    int stale = 0;
    logic [255:0] old_answer;
    read_case("sweep");
    configure(3);
    load_lattice();
    fabric.auto_go = 1'b1;
    fabric.answer_min = 60;
    fabric.answer_max = 60;
    start_run(3, 1);
    wait_running(2000);
    waited = 0;
    while (fabric.halo_open < 3 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(fabric.halo_open >= 3, "no halo requests open before the reset");
    fabric.hold_fill = 1'b1;
    while (fabric.fill_valid) @(posedge clk);
    #(SKEW);
    rst_n = 1'b0;
    @(posedge clk);
    #(SKEW);
    fabric.forget_requests();
    stale = fabric.stale_beat.size();
    $display("core reset with %0d stale answers", stale);
    wait_cycles(16);
    rst_n = 1'b1;
    fabric.hold_fill = 1'b0;
    fabric.answer_min = 44;
    wait_cycles(16);
    fabric.replay_stale(1);
    fabric.wait_fill_idle(200);
    configure(4);
    load_lattice();
    start_run(4, 1);
    wait_running(300);
    while (fabric.stale_beat.size() != 0 && fabric.done_subs == 0) begin
      fabric.replay_stale(1);
      wait_cycles(150 + $urandom_range(100));
    end
    repeat (2) begin
      fabric.stale_beat.push_back(fabric.answered_beat[0]);
      fabric.replay_stale(1);
      wait_cycles(400);
    end
    wait_link_rows(fabric.link_rows_total + 48);
    check(fabric.stale_sent >= 3, "too few stale answers replayed");
    expect_reg(DROP_COUNT, 32'hffffffff, fabric.dropped_sent, "stale answers counted");
    expect_reg(STATUS, 32'h40, 32'h40, "dropped beat flag");
    abort_run("abort of the second run");

    // Run number reused after a core reset: a host that never writes RUN runs run 0, is reset with
    // halo requests open, and starts run 0 again
    reload_updated_links();
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(16);
    fabric.dropped_sent = 0;
    configure(0, 1, 1'b1);
    fabric.auto_go = 1'b1;
    start_run(0, 1);
    wait_running(1000);
    waited = 0;
    while ((fabric.halo_open < 3 || !fabric.first_answer_valid) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(fabric.first_answer_valid && fabric.rows_in_sub == 0, "no halo request, or a link drained, before the reset");
    old_answer = fabric.first_answer;
    fabric.hold_fill = 1'b1;
    while (fabric.fill_valid) @(posedge clk);
    #(SKEW);
    rst_n = 1'b0;
    @(posedge clk);
    #(SKEW);
    fabric.forget_requests();
    fabric.stale_beat.delete();
    wait_cycles(16);
    rst_n = 1'b1;
    fabric.hold_fill = 1'b0;
    wait_cycles(16);
    configure(0, 1, 1'b1);
    restart_reused(0, old_answer, "a core reset");

    // the same replay after a START with a new run number
    reload_updated_links();
    configure(8'h42);
    restart_new_run(8'h42, 0, old_answer);
    expected_checks = 48 + 64 + 6 * TILE_COUNT;
  endtask

  // A stale answer carries the neighbour's link as it stood in the old run, which here differs
  // from this run's halo data in one bit
  function automatic logic [255:0] aged(input logic [255:0] answer);
    logic [255:0] beat = answer;
    beat[22] = !beat[22];
    return beat;
  endfunction

  // The first link of every tile in sub-sweep 0
  task automatic wait_first_links();
    int  link;
    int  waited = 0;
    bit  all_seen;
    do begin
      all_seen = 1'b1;
      for (int n = 0; n < TILE_COUNT; n++) begin
        link = first_subsweep_link(n);
        if (!(fabric.row_seen[3 * link] && fabric.row_seen[3 * link + 1] && fabric.row_seen[3 * link + 2]))
          all_seen = 1'b0;
      end
      if (!all_seen) begin
        wait_cycles(50);
        waited += 50;
      end
    end while (!all_seen && waited < SUBSWEEP_LIMIT);
    check(all_seen, "first links of the tiles not drained");
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!fabric.ready_seen && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    #(SKEW);
    check(fabric.ready_seen, "no READY beat");
  endtask

  task automatic wait_first_request();
    int waited = 0;
    while (!fabric.first_answer_valid && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    #(SKEW);
    check(fabric.first_answer_valid, "no halo request in the run");
  endtask

  // Start again with the old run number. The old run's GO (sub-sweep 0), sent after this READY,
  // and its answer to sequence 0 are taken as this run's, so the tile that asked for sequence 0
  // updates its link from the old data. The fabric's own GO and answer are then dropped.
  task automatic restart_reused(input int run, input logic [255:0] old_answer, input string after);
    int link;
    reg_write(DROP_COUNT, 32'h0);
    fabric.dropped_sent = 0;
    fabric.auto_go = 1'b0;
    start_run(run, 1);
    wait_ready();
    fabric.grant(0);
    wait_first_request();
    fabric.queue_beat(aged(old_answer));
    check(fabric.first_request_tile >= 0, "sequence 0 asked by no known tile");
    link = first_subsweep_link(fabric.first_request_tile);
    fabric.tolerated_link = link;
    fabric.tolerated_rows = 0;
    fabric.queue_dropped(fabric.go_beat(run, 0));
    wait_first_links();
    $display("run %0d reused after a %s: link %0d of tile %0d took the old answer and differs from the model in %0d rows",
             run, after, link, fabric.first_request_tile, fabric.tolerated_rows);
    check(fabric.tolerated_rows > 0, $sformatf("link %0d matches the model, so the old answer was not taken", link));
    expect_reg(DROP_COUNT, 32'hffffffff, fabric.dropped_sent + 1, "second GO and the answer to sequence 0 dropped");
    abort_run({"abort of the run after ", after});
    fabric.tolerated_link = -1;
  endtask

  // The same old GO and answer with a new run number are dropped, and every link matches the model
  task automatic restart_new_run(input int run, input int old_run, input logic [255:0] old_answer);
    reg_write(DROP_COUNT, 32'h0);
    fabric.dropped_sent = 0;
    fabric.auto_go = 1'b0;
    start_run(run, 1);
    wait_ready();
    fabric.queue_dropped(fabric.go_beat(old_run, 0));
    fabric.grant(0);
    wait_first_request();
    fabric.queue_dropped(aged(old_answer));
    wait_first_links();
    expect_reg(DROP_COUNT, 32'hffffffff, fabric.dropped_sent, "GO and answer of the old run dropped");
    abort_run("abort of the run with a new number");
  endtask

  // Link index of the n-th link of sub-sweep 0 (direction 0, even sites in site order)
  function automatic int first_subsweep_link(input int n);
    int count = 0;
    for (int site = 0; site < 256; site++) begin
      if ((((site & 3) + ((site >> 2) & 3) + ((site >> 4) & 3) + ((site >> 6) & 3)) % 2) == 0) begin
        if (count == n) return 4 * site;
        count++;
      end
    end
    return -1;
  endfunction

  // LOAD and unknown beats during a sweep. The refused LOADs carry altered rows of every tile's
  // second link, whose own link is read only after them, so a LOAD that got into the banks shows
  // up in that link's result.
  task automatic run_load_during_sweep();
    logic [255:0] beat;
    int link;
    int waited;
    bit all_seen;
    read_case("sweep");
    configure(6);
    load_lattice();
    fabric.auto_go = 1'b1;
    start_run(6, 1);
    wait_running(1000);
    for (int n = 16; n < 32; n++) begin
      for (int row = 0; row < 3; row++) begin
        beat = fabric.load_beat(first_subsweep_link(n), row);
        beat[31:0] = beat[31:0] ^ 32'h0080_0000;
        fabric.queue_dropped(beat);
      end
      if (n == 20) begin
        for (int kind = 4; kind < 16; kind += 3) begin
          beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          beat[227:224] = kind;
          fabric.queue_dropped(beat);
        end
        beat = '0;
        fabric.queue_dropped(beat);
        fabric.queue_dropped(fabric.go_beat(6, 1));
      end
    end
    fabric.wait_fill_idle(2000);

    // every tile's second link drained and checked
    waited = 0;
    do begin
      all_seen = 1'b1;
      for (int n = 16; n < 32; n++) begin
        link = first_subsweep_link(n);
        if (!(fabric.row_seen[3 * link] && fabric.row_seen[3 * link + 1] && fabric.row_seen[3 * link + 2])) all_seen = 1'b0;
      end
      wait_cycles(50);
      waited += 50;
    end while (!all_seen && waited < SUBSWEEP_LIMIT);
    check(all_seen, "second links of the tiles not drained");
    expect_reg(DROP_COUNT, 32'hffffffff, fabric.dropped_sent, "dropped beats counted");
    expect_reg(STATUS, 32'h40, 32'h40, "dropped beat flag");
    abort_run("abort in the sub-sweep");
    expected_checks = 96 + 3;
  endtask

  // Halo answers held and sent back to back. Within the round trip they come in long bursts, but the
  // scheduler interleaves the columns' requests, so eight in a row for one column need longer holds,
  // which let the tiles of a column fall into step.
  task automatic run_back_to_back_halo();
    int waited = 0;
    read_case("sweep");
    configure(7);
    load_lattice();
    fabric.auto_go = 1'b1;
    fabric.answer_burst = 1'b1;
    fabric.answer_max = 60;
    start_run(7, 1);
    wait_link_rows(48);
    check(fabric.longest_burst >= 8, $sformatf("halo answers came at most %0d back to back", fabric.longest_burst));

    fabric.answer_max = 700;
    while (fabric.first_column_eight < 0 && waited < 40000) begin
      wait_cycles(100);
      waited += 100;
    end
    fabric.answer_burst = 1'b0;
    $display("longest run of back-to-back halo answers %0d, %0d of them to column %0d; eight in %0d cycles at cycle %0d of the sub-sweep",
             fabric.longest_burst, fabric.longest_column_run, fabric.longest_column, fabric.column_eight_span,
             fabric.first_column_eight - fabric.go_cycle[0]);
    check(fabric.longest_column_run >= 8, $sformatf("at most %0d halo answers to one column back to back",
                                                    fabric.longest_column_run));
    check(fabric.column_eight_span <= 8 * 4, $sformatf("eight answers to one column took %0d cycles",
                                                       fabric.column_eight_span));

    // A column sends a staged chunk in three cycles, so with both staging registers in use the
    // answers to one column are taken one every three cycles at best.
    $display("fastest eight answers in a row to one column %0d cycles", fabric.fastest_column_eight);
    check(fabric.fastest_column_eight >= 0 && fabric.fastest_column_eight <= 7 * 3,
          $sformatf("eight answers in a row to one column took at best %0d cycles", fabric.fastest_column_eight));
    check(fabric.longest_fill_stall <= 32, $sformatf("fill held a beat for %0d cycles", fabric.longest_fill_stall));
    check(fabric.unknown_tiles == 0, $sformatf("%0d halo requests of no known tile", fabric.unknown_tiles));
    wait_link_rows(fabric.link_rows_total + 48);
    abort_run("abort in the sub-sweep");
    expected_checks = 96 + 64;
  endtask

  // Core reset that falls after the host raises VALID and before the slave raises READY, so the
  // handshake completes in the reset and must be answered SLVERR without data
  task automatic reset_before_ready(input bit write);
    logic [1:0]  response;
    logic [31:0] value;
    bit          abandoned = 0;
    bit          done = 0;
    int          waited = 0;
    int          taken = write ? host.aw_accepts : host.ar_accepts;
    fork
      begin
        if (write) host.write(BETA, 32'h3f80_0000, response, abandoned);
        else host.read(TILES, value, response, abandoned);
        done = 1'b1;
      end
    join_none
    while (!(write ? host.awvalid : host.arvalid)) #(period_ns / 4.0);
    #(period_ns * 1.3);
    rst_n = 1'b0;
    wait_cycles(16);
    check((write ? host.aw_accepts : host.ar_accepts) == taken + 1 && done,
          $sformatf("%s raised before the reset: handshake %0d, answered %0d in the reset", write ? "write" : "read",
                    (write ? host.aw_accepts : host.ar_accepts) - taken, done));
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    while (!done && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    check(done && !abandoned && response == SLVERR && (write || value == 32'h0),
          $sformatf("%s taken in the reset answered %b with %h", write ? "write" : "read", response, value));
    wait_cycles(32);
  endtask

  // Core reset alone in mid-traffic, outstanding AXI transactions answered with SLVERR
  task automatic run_core_reset();
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [31:0] read_value;
    bit          read_abandoned = 0;
    bit          write_abandoned = 0;
    bit          read_done = 0;
    bit          write_done = 0;
    bit          address_taken = 0;
    bit          data_taken = 0;
    logic [1:0]  late_write_response;
    logic [1:0]  late_read_response;
    logic [31:0] late_value;
    bit          late_write_abandoned = 0;
    bit          late_read_abandoned = 0;
    bit          late_write_done = 0;
    bit          late_read_done = 0;
    int          waited = 0;
    int          edges = 0;
    logic [255:0] first_beat;
    read_case("sweep");
    configure(5);
    load_lattice();
    fabric.auto_go = 1'b1;
    start_run(5, 1);

    // link 0 written back first, so that the LOAD after the reset is seen in its next update
    waited = 0;
    while (!(fabric.row_seen[0] && fabric.row_seen[1] && fabric.row_seen[2]) && waited < SUBSWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(200);
    while (fabric.halo_open == 0 && waited < SUBSWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(fabric.halo_open != 0 && fabric.row_seen[0], "no traffic before the reset");
    fabric.hold_fill = 1'b1;
    while (fabric.fill_valid) @(posedge clk);
    fork
      begin
        host.read(STATUS, read_value, read_response, read_abandoned);
        read_done = 1'b1;
      end
    join_none

    // first reset right after the read address is taken, with a LOAD waiting on fill
    do begin
      @(negedge s_axi_aclk);
      #(SKEW);
    end while (!host.ar_take);
    @(posedge s_axi_aclk);
    #(SKEW);
    rst_n = 1'b0;
    edges = host.clock_edges;
    first_beat = fabric.load_beat(0, 0);
    fabric.queue_beat(first_beat);
    fabric.hold_fill = 1'b0;

    // a drain beat may still pass at the first edge, before the port flops take the reset
    @(posedge clk);
    #(SKEW);
    fabric.forget_requests();
    fabric.stale_beat.delete();
    wait_cycles(16);
    check(fill_valid && neighbours.checks_in_core_reset >= 12, "fill or pass-through idle during the reset");
    check(host.clock_edges - edges >= 6, "AXI clock stopped during the core reset");
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    waited = 0;
    while (!read_done && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    check(read_done && read_response == SLVERR && !read_abandoned,
          $sformatf("read open across the core reset answered %b", read_response));
    fabric.wait_fill_idle(200);
    wait_cycles(32);

    // second reset right after a write is taken
    fork
      begin
        host.write(BETA, 32'h3f000000, write_response, write_abandoned);
        write_done = 1'b1;
      end
    join_none
    address_taken = 1'b0;
    data_taken = 1'b0;
    do begin
      @(negedge s_axi_aclk);
      #(SKEW);
      if (host.aw_take) address_taken = 1'b1;
      if (host.w_take) data_taken = 1'b1;
    end while (!(address_taken && data_taken));
    @(posedge s_axi_aclk);
    #(SKEW);
    rst_n = 1'b0;
    wait_cycles(16);
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    waited = 0;
    while (!write_done && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    check(write_done && write_response == SLVERR && !write_abandoned,
          $sformatf("write open across the core reset answered %b", write_response));
    wait_cycles(32);

    // third reset with AXI accesses waiting, taken in the first cycle after
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b0;
    fork
      begin
        host.write(RUN, 32'h21, late_write_response, late_write_abandoned);
        late_write_done = 1'b1;
      end
      begin
        host.read(TILES, late_value, late_read_response, late_read_abandoned);
        late_read_done = 1'b1;
      end
    join_none
    wait_cycles(16);
    check(!late_write_done && !late_read_done, "AXI access answered while the core is in reset");
    @(posedge clk);
    #(SKEW);
    rst_n = 1'b1;
    waited = 0;
    while (!(late_write_done && late_read_done) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    check(late_write_done && late_write_response == OKAY, $sformatf("write waiting in the reset answered %b", late_write_response));
    check(late_read_done && late_read_response == OKAY && late_value == TILE_COUNT,
          $sformatf("read waiting in the reset answered %b %h", late_read_response, late_value));
    expect_reg(RUN, 32'hff, 32'h21, "write taken after the reset");
    expect_reg(STATUS, 32'h1ff, 32'h0, "status after the core reset");
    expect_reg(DROP_COUNT, 32'hffffffff, 32'h0, "nothing dropped after the reset");
    check(neighbours.checks_in_core_reset >= 32, "pass-through not checked across the resets");

    // fourth and fifth resets between VALID and READY
    reset_before_ready(1'b0);
    reset_before_ready(1'b1);
    expect_reg(STATUS, 32'h1ff, 32'h0, "status after the resets at a handshake");

    // reload all but the row taken in the reset, then update link 0 again
    fabric.load_case("tests/cases/sweep", {"tests/cases/", case_name});
    for (int link = 0; link < 1024; link++)
      for (int row = 0; row < 3; row++)
        if (link != 0 || row != 0) fabric.queue_beat(fabric.load_beat(link, row));
    fabric.wait_fill_idle(20000);
    configure(6);
    start_run(6, 1);
    waited = 0;
    while (!(fabric.row_seen[0] && fabric.row_seen[1] && fabric.row_seen[2]) && waited < SUBSWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(fabric.row_seen[0] && fabric.row_seen[1] && fabric.row_seen[2], "link 0 not updated after the resets");
    abort_run("abort after the resets");
    expected_checks = 3 + 44;
  endtask

  // Pass-through across core resets
  task automatic reset_pulse(input int length, input real phase, input bit both);
    #(period_ns * phase);
    rst_n = 1'b0;
    if (both) s_axi_aresetn = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * (1.0 - phase) / 2.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    #(SKEW);
  endtask

  task automatic run_pass_reset();
    int waited = 0;
    read_case("sweep");

    // short pulses between clock edges while LOAD beats stream in
    fabric.queue_load_all();
    wait_cycles(200);
    reset_pulse(1, 0.3, 1'b0);
    wait_cycles(150);
    reset_pulse(2, 0.7, 1'b0);
    wait_cycles(150);
    neighbours.pattern = 1;
    reset_pulse(5, 0.45, 1'b0);
    wait_cycles(20);
    neighbours.pattern = 0;
    fabric.wait_fill_idle(20000);

    // a row taken just before a reset may be lost, so the rows of the pulses are loaded again
    for (int link = 0; link < 150; link++)
      for (int row = 0; row < 3; row++) fabric.queue_beat(fabric.load_beat(link, row));
    fabric.wait_fill_idle(2000);
    wait_cycles(32);

    // a longer one in the middle of a DUMP, then both resets together
    fabric.start_dump();
    reg_write(CTRL, 32'h4);
    wait_cycles(500);
    check(fabric.dump_rows > 20, "DUMP not under way before the reset");
    reset_pulse(40, 0.2, 1'b0);
    wait_cycles(200);
    neighbours.pattern = 1;
    reset_pulse(300, 0.6, 1'b1);
    neighbours.pattern = 0;
    wait_cycles(64);
    expect_reg(STATUS, 32'h1ff, 32'h0, "status after the resets");
    expect_reg(DROP_COUNT, 32'hffffffff, 32'h0, "nothing dropped across the resets");
    $display("pass-through: %0d words checked in core reset, %0d across a reset edge, %0d in AXI reset",
             neighbours.checks_in_core_reset, neighbours.checks_across_reset, neighbours.checks_in_axi_reset);
    check(neighbours.checks_in_core_reset >= 340, "too few pass-through words checked in core reset");
    check(neighbours.checks_across_reset >= 10, "too few pass-through words checked across reset edges");
    check(neighbours.checks_in_axi_reset >= 290, "too few pass-through words checked in AXI reset");

    // the cluster works on after the resets
    fabric.start_dump();
    reg_write(CTRL, 32'h4);
    waited = 0;
    while (fabric.dump_rows < 150 && waited < 5000) begin
      wait_cycles(10);
      waited += 10;
    end
    check(fabric.dump_rows >= 150, $sformatf("DUMP gave %0d rows after the resets", fabric.dump_rows));
    expected_checks = 150 + 8;
  endtask

  // Register map rules on an idle cluster
  task automatic register_checks();
    logic [7:0] unmapped [5] = '{8'h70, 8'h80, 8'hfc, 8'h12, 8'h3d};
    int beats = 0;

    // offsets off the map read zero and ignore writes
    reg_write(BETA, 32'h1122_3344);
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'hffff_ffff);
      expect_reg(unmapped[n], 32'hffffffff, 32'h0, "offset off the map");
    end
    expect_reg(BETA, 32'hffffffff, 32'h1122_3344, "BETA after writes off the map");

    // byte strobes
    host.strobe = 4'b0100;
    reg_write(BETA, 32'haabb_ccdd);
    host.strobe = 4'b1001;
    reg_write(RUN, 32'hffff_ff77);
    host.strobe = 4'b1111;
    expect_reg(BETA, 32'hffffffff, 32'h11bb_3344, "BETA written with one byte strobe");
    expect_reg(RUN, 32'hffffffff, 32'h77, "RUN written with byte strobes 0 and 3");
    host.strobe = 4'b1110;
    reg_write(CTRL, 32'h1);
    host.strobe = 4'b1111;
    expect_reg(STATUS, 32'h1ff, 32'h0, "START without byte strobe 0");

    // commands and enables
    expect_reg(CTRL, 32'hffffffff, 32'h0, "CTRL reads zero");
    expect_reg(SEED_COMMIT, 32'hffffffff, 32'h0, "SEED_COMMIT reads zero");
    expect_reg(TILES, 32'hffffffff, TILE_COUNT, "tile count");
    reg_write(IRQ_ENABLE, 32'hffff_ffff);
    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'h1ee, "IRQ_ENABLE bits");
    reg_write(CTRL, 32'h2);
    expect_reg(STATUS, 32'h1ff, 32'h0, "ABORT while idle");
    check(irq === 1'b0, "interrupt with nothing pending");

    // START with SWEEPS = 0: DONE at once and no beat
    beats = fabric.drain_beats;
    reg_write(SWEEPS, 32'h0);
    reg_write(CTRL, 32'h1);
    wait_cycles(8);
    expect_reg(STATUS, 32'h1ff, 32'h2, "DONE after a START with no sweeps");
    expect_reg(IRQ_STATUS, 32'hffffffff, 32'h2, "IRQ_STATUS");
    check(irq === 1'b1 && status === 4'b0010, "done interrupt and status output");
    check(fabric.drain_beats == beats, "beat sent for a START with no sweeps");
    reg_write(STATUS, 32'h0000_01fd);
    expect_reg(STATUS, 32'h1ff, 32'h2, "DONE kept by a write without its bit");
    reg_write(STATUS, 32'h2);
    wait_cycles(2);
    check(irq === 1'b0 && status === 4'b0000, "interrupt and status after clearing DONE");

    // dropped beat counted, flagged and cleared
    fabric.queue_dropped(fabric.go_beat(0, 0));
    fabric.wait_fill_idle(100);
    wait_cycles(8);
    expect_reg(DROP_COUNT, 32'hffffffff, 32'h1, "GO while idle");
    expect_reg(STATUS, 32'h1ff, 32'h40, "DROPPED");
    check(irq === 1'b1, "dropped-beat interrupt");
    reg_write(DROP_COUNT, 32'h0);
    reg_write(STATUS, 32'h40);
    expect_reg(DROP_COUNT, 32'hffffffff, 32'h0, "DROP_COUNT cleared");
    expect_reg(IRQ_STATUS, 32'hffffffff, 32'h0, "IRQ_STATUS after clearing");
    fabric.dropped_sent = 0;
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // AXI reset alone in mid-write: the sweep goes on and the registers keep their values
  task automatic run_axi_reset();
    logic [1:0]  response;
    logic [31:0] value;
    bit          abandoned = 0;
    bit          write_done = 0;
    int          edges = 0;
    logic [1:0]  first_response;
    logic [31:0] first_value;
    bit          first_abandoned = 0;
    logic [1:0]  second_response;
    bit          second_abandoned = 0;
    read_case("sweep");
    register_checks();
    configure(9);
    reg_write(IRQ_ENABLE, 32'h0c);
    load_lattice();
    fabric.auto_go = 1'b1;
    start_run(9, 1, 32'h3);
    wait_running(3000);
    fork
      begin
        host.write(IRQ_ENABLE, 32'h1e6, response, abandoned);
        write_done = 1'b1;
      end
    join_none

    // reset right after the write address is taken
    do begin
      @(negedge s_axi_aclk);
      #(SKEW);
    end while (!host.aw_take);
    @(posedge s_axi_aclk);
    #(SKEW);
    s_axi_aresetn = 1'b0;
    edges = host.clock_edges;
    repeat (24) begin
      @(posedge clk);
      #(SKEW);
      check(status[0] === 1'b1, "busy fell during the AXI reset");
    end
    check(host.clock_edges - edges >= 10, $sformatf("AXI clock gave %0d edges in 24 core cycles of AXI reset",
                                                    host.clock_edges - edges));

    // Released on an AXI clock edge. A write and a read of RUN wait together in the first cycle
    // after, and the write goes first. The run keeps the run number copied at START.
    @(posedge s_axi_aclk);
    #(SKEW);
    s_axi_aresetn = 1'b1;
    fork
      host.write(RUN, 32'h5a, second_response, second_abandoned, 1'b1);
      host.read(RUN, first_value, first_response, first_abandoned, 1'b1);
    join
    check(second_response == OKAY && !second_abandoned, $sformatf("first write after the AXI reset: %b", second_response));
    check(first_response == OKAY && first_value[7:0] == 8'h5a,
          $sformatf("first read after the AXI reset: %b %h, the write should go first", first_response, first_value));
    check(write_done, "write open across the AXI reset still waiting");
    check(abandoned, "write open across the AXI reset was answered");
    expect_reg(BETA, 32'hffffffff, parameters[0], "beta kept");
    expect_reg(SWEEPS, 32'hffff, 32'h1, "sweeps kept");
    expect_reg(SEED_TILE, 32'hf, TILE_COUNT - 1, "seed tile kept");
    for (int w = 0; w < 4; w++)
      expect_reg(SEED0 + 4 * w, 32'hffffffff, parameters[2 + 4 * (TILE_COUNT - 1) + w], "seed word kept");
    reg_read(IRQ_ENABLE, value);
    check(value == 32'h0c || value == 32'h1e6, $sformatf("IRQ_ENABLE %h after the AXI reset", value));
    check(neighbours.checks_in_axi_reset >= 20, "pass-through not checked across the AXI reset");
    wait_link_rows(fabric.link_rows_total + 48);
    abort_run("abort in the sub-sweep");
    expected_checks = 48 + 64;
  endtask

  // Bank error injection: single corrected and counted, double poisons its tile
  task automatic wait_link0();
    int waited = 0;
    while (!(fabric.row_seen[0] && fabric.row_seen[1] && fabric.row_seen[2]) && waited < SUBSWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(fabric.row_seen[0] && fabric.row_seen[1] && fabric.row_seen[2], "link 0 never drained");
  endtask

  // Links that the last run wrote back are loaded again with their starting values
  task automatic reload_updated_links();
    int rows = 0;
    for (int link = 0; link < 1024; link++) begin
      if (fabric.row_seen[3 * link]) begin
        for (int row = 0; row < 3; row++) begin
          fabric.queue_beat(fabric.load_beat(link, row));
          for (int w = 0; w < 6; w++) fabric.shadow[link * 18 + 6 * row + w] = fabric.sublattice[link * 18 + 6 * row + w];
        end
        rows += 3;
      end
    end
    fabric.wait_fill_idle(4000);
    wait_cycles(32);
    $display("%0d rows loaded again", rows);
  endtask

  // Row of a link that holds an element in the given bank
  function automatic int row_in_bank(input int link, input int bank);
    int site = link >> 2;
    int rotation = ((site & 3) + ((site >> 2) & 3) + ((site >> 4) & 3) + ((site >> 6) & 3)) % 3;
    return (bank / 3 - rotation + 3) % 3;
  endfunction

  // One flip armed for a bank and written by a LOAD of the link's row in that bank
  task automatic inject_load(input int link, input int bank, input logic [6:0] check_bits);
    reg_write(INJ_CTRL, {1'b1, 19'd0, 4'(bank), 1'b0, check_bits});
    fabric.queue_beat(fabric.load_beat(link, row_in_bank(link, bank)));
    fabric.wait_fill_idle(100);
    wait_cycles(8);
  endtask

  // Single flips on each of the 39 code bits in a word of every bank, and bank 2 past saturation,
  // read back once by a DUMP
  task automatic ecc_sweep();
    int link = 0;
    int extra = 0;
    for (int position = 0; position < 39; position++) begin
      reg_write(INJ_MASK, position < 32 ? 32'h1 << position : 32'h0);
      for (int bank = 0; bank < 9; bank++) begin
        inject_load(link, bank, position < 32 ? 7'h0 : 7'h1 << (position - 32));
        link++;
      end
    end
    reg_write(INJ_MASK, 32'h0001_0000);
    for (extra = 0; extra < 256 - 39 + 4; extra++) begin
      inject_load(link, 2, 7'h0);
      link++;
    end
    expect_reg(INJ_CTRL, 32'h8000_0000, 32'h0, "injection disarmed after the sweep");
    dump_check();
    for (int bank = 0; bank < 9; bank++)
      expect_reg(ECC_COUNT0 + 4 * bank, 32'hffffffff, bank == 2 ? 32'h0000_00ff : 32'h0000_0027,
                 $sformatf("bank %0d after one corrected read of each flipped word", bank));
    expect_reg(STATUS, 32'h0c, 32'h04, "corrected flag after the DUMP");

    // clean rows back, counters and flag cleared
    for (int n = 0; n < link; n++) fabric.queue_beat(fabric.load_beat(n, row_in_bank(n, n < 351 ? n % 9 : 2)));
    fabric.wait_fill_idle(4000);
    wait_cycles(32);
    for (int bank = 0; bank < 9; bank++) reg_write(ECC_COUNT0 + 4 * bank, 32'h0);
    reg_write(STATUS, 32'h4);
    for (int bank = 0; bank < 9; bank++) expect_reg(ECC_COUNT0 + 4 * bank, 32'hffffffff, 32'h0, "counter cleared");
    expect_reg(STATUS, 32'h0c, 32'h00, "error flags cleared");
    $display("%0d words flipped and read back by DUMP", link);
  endtask

  task automatic run_ecc_inject();
    logic [31:0] value;
    int waited = 0;
    read_case("sweep");
    configure(10);
    reg_write(IRQ_ENABLE, 32'h0c);
    load_lattice();
    ecc_sweep();

    // single flip in link 0 row 0, read once as the own link of the first link of sub-sweep 0
    reg_write(INJ_MASK, 32'h0000_0020);
    reg_write(INJ_CTRL, 32'h8000_0000);
    fabric.queue_beat(fabric.load_beat(0, 0));
    fabric.wait_fill_idle(200);
    wait_cycles(32);
    expect_reg(INJ_CTRL, 32'h8000_0000, 32'h0, "injection disarmed after the write");
    fabric.auto_go = 1'b1;
    start_run(10, 1);
    wait_link0();
    expect_reg(ECC_COUNT0, 32'hffffffff, 32'h0000_0001, "one corrected word in bank 0");
    for (int bank = 1; bank < 9; bank++) expect_reg(ECC_COUNT0 + 4 * bank, 32'hffffffff, 32'h0, "other banks clean");
    expect_reg(STATUS, 32'h0c, 32'h04, "corrected flag");
    check(status[2] === 1'b1 && status[3] === 1'b0, "corrected status output");
    check(irq === 1'b1, "corrected-error interrupt");
    abort_run("abort after link 0");
    reg_write(STATUS, 32'h4);
    reg_write(ECC_COUNT0, 32'h0);
    expect_reg(ECC_COUNT0, 32'hffffffff, 32'h0, "counter cleared");
    wait_cycles(8);
    check(irq === 1'b0 && status[2] === 1'b0, "corrected flag cleared");

    // double flip in the same word, after restoring the links that the first run updated
    reload_updated_links();
    configure(11);
    reg_write(INJ_MASK, 32'h0002_0008);
    reg_write(INJ_CTRL, 32'h8000_0000);
    fabric.queue_beat(fabric.load_beat(0, 0));
    fabric.wait_fill_idle(200);
    wait_cycles(32);
    fabric.expect_poison = 1'b1;
    link_needs_busy = 1'b1;
    start_run(11, 1);
    waited = 0;
    while (status[3] !== 1'b1 && waited < SUBSWEEP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(status[3] === 1'b1, "uncorrectable status never rose");
    waited = 0;
    while (cycle - fabric.last_drain_cycle < 3000 && waited < 30000) begin
      wait_cycles(100);
      waited += 100;
    end
    check(irq === 1'b1, "uncorrectable-error interrupt");
    check(status[0] === 1'b1, "busy fell while a tile is poisoned");
    check(fabric.done_subs == 0, "DONE sent with a poisoned tile");
    for (int row = 0; row < 3; row++) check(!fabric.row_seen[row], "LINK of the poisoned link sent");
    expect_reg(ECC_COUNT0, 32'hffffffff, 32'h0001_0000, "one uncorrectable read in bank 0");
    for (int bank = 1; bank < 9; bank++) expect_reg(ECC_COUNT0 + 4 * bank, 32'hffffffff, 32'h0, "other banks clean");
    abort_run("abort of the poisoned run");
    check(fabric.done_subs == 0, "DONE sent after the abort");
    $display("%0d LINK rows of the poisoned run drained", fabric.rows_in_sub);

    // Link 0 is updated again from clean data in a third run. Its result matches the model only
    // if rows 1 and 2 still hold the loaded values, so the poisoned write-back never reached the banks.
    fabric.expect_poison = 1'b0;
    reload_updated_links();
    fabric.queue_beat(fabric.load_beat(0, 0));
    fabric.wait_fill_idle(2000);
    reg_write(STATUS, 32'h8);
    configure(12);
    start_run(12, 1);
    wait_link0();
    abort_run("abort of the third run");

    // Double flip on a write-back word after the first links, found by its LINK row read. The beat
    // leaves with the flipped bits and no flag, and dispatch stops.
    reload_updated_links();
    clear_errors();
    configure(13);
    start_run(13, 1);
    wait_running(0);
    wait_link_rows(fabric.link_rows_total + 48);
    inject_write_back(4);
    wait_dispatch_stop(4, "first links");
    check(fabric.links_after_corrupt <= TILE_COUNT + 4 && fabric.rows_in_sub < 384,
          $sformatf("%0d links drained after the uncorrectable LINK row, %0d rows in all", fabric.links_after_corrupt,
                    fabric.rows_in_sub));
    abort_run("abort after the uncorrectable LINK row");
    check(fabric.done_subs == 0, "DONE sent after the abort");

    // DUMP reads the word again and sends it as it is, with no flag
    fabric.expect_poison = 1'b0;
    dump_check();
    expect_reg(ECC_COUNT0 + 4 * 4, 32'hffffffff, 32'h0002_0000, "second uncorrectable read in bank 4, by DUMP");
    check(status[0] === 1'b0 && status[3] === 1'b1, "busy or uncorrectable status after the DUMP");

    // The same near the end of a sub-sweep, after the host has reloaded the links: every LINK row
    // leaves and DONE is still withheld. Armed once 124 links have left, the flip lands on one of the
    // last links to be written back, after every link has been handed out.
    reload_updated_links();
    clear_errors();
    configure(14);
    start_run(14, 1);
    waited = 0;
    while (fabric.rows_in_sub < 3 * 124 && waited < 2 * SUBSWEEP_LIMIT) begin
      wait_cycles(10);
      waited += 10;
    end
    inject_write_back(7);
    wait_dispatch_stop(7, "last link");
    check(fabric.rows_in_sub == 384, $sformatf("%0d of 384 LINK rows: the case needs every link handed out before the flip is read",
                                               fabric.rows_in_sub));
    abort_run("abort after the uncorrectable row of the last link");
    check(fabric.done_subs == 0, "DONE sent after the abort");
    fabric.expect_poison = 1'b0;
    fabric.corrupt_mask = '0;
    expected_checks = 3072 + 3 + 3 + 40 + 48 + 3072 + 381;
  endtask

  task automatic clear_errors();
    reg_write(STATUS, 32'hc);
    for (int bank = 0; bank < 9; bank++) reg_write(ECC_COUNT0 + 4 * bank, 32'h0);
    wait_cycles(4);
    check(status[3:2] === 2'b00, "error flags still set");
  endtask

  // Bank of word w of row i of link L under the rotated map
  function automatic int word_bank(input int link, input int row, input int word);
    int site = link >> 2;
    int rotation = ((site & 3) + ((site >> 2) & 3) + ((site >> 4) & 3) + ((site >> 6) & 3)) % 3;
    return 3 * ((row + rotation) % 3) + (word / 2 + rotation) % 3;
  endfunction

  // Two data bits flipped in the next write to a bank, which in a run is a write-back word
  task automatic inject_write_back(input int bank);
    fabric.corrupt_words = 0;
    fabric.links_after_corrupt = 0;
    fabric.corrupt_mask = 32'h0002_0008;
    reg_write(INJ_MASK, 32'h0002_0008);
    reg_write(INJ_CTRL, {1'b1, 19'd0, 4'(bank), 1'b0, 7'h0});
  endtask

  task automatic wait_dispatch_stop(input int bank, input string where);
    int waited = 0;
    while (fabric.corrupt_words == 0 && waited < SUBSWEEP_LIMIT) begin
      wait_cycles(10);
      waited += 10;
    end
    check(fabric.corrupt_words == 1, {"no LINK row with the flipped word: ", where});
    fabric.expect_poison = 1'b1;
    expect_reg(INJ_CTRL, 32'h8000_0000, 32'h0, "injection disarmed by the write-back");
    check(fabric.corrupt_words != 1 || word_bank(fabric.corrupt_link, fabric.corrupt_row, fabric.corrupt_word) == bank,
          $sformatf("flipped word of link %0d row %0d word %0d is not in bank %0d", fabric.corrupt_link,
                    fabric.corrupt_row, fabric.corrupt_word, bank));
    waited = 0;
    while (cycle - fabric.last_drain_cycle < 3000 && waited < 40000) begin
      wait_cycles(100);
      waited += 100;
    end
    $display("%s: word %0d of LINK %0d row %0d left with bits 17 and 3 flipped, then %0d more links, %0d rows in all",
             where, fabric.corrupt_word, fabric.corrupt_link, fabric.corrupt_row, fabric.links_after_corrupt,
             fabric.rows_in_sub);
    check(status[3] === 1'b1 && irq === 1'b1, "uncorrectable status or interrupt missing");
    check(status[0] === 1'b1 && fabric.done_subs == 0, "busy fell or DONE sent after an uncorrectable LINK row");
    expect_reg(STATUS, 32'h0c, 32'h08, "uncorrectable flag alone");
    for (int k = 0; k < 9; k++)
      expect_reg(ECC_COUNT0 + 4 * k, 32'hffffffff, k == bank ? 32'h0001_0000 : 32'h0,
                 $sformatf("bank %0d after one uncorrectable LINK row read in bank %0d", k, bank));
  endtask

  // INJ_CTRL re-armed around the injected write of a LOAD row
  // A loop with constant bounds and no timing control is unrolled by Verilator, with every call in it inlined,
  // which would make the checking loops of this case some 550,000 lines of C++. Each such for loop is marked
  // unroll_disable to keep it a loop.
  localparam int REARM_OFFSETS = 11;
  localparam int REARM_EARLIEST = -4;
  localparam int REARM_CASES = 3 * REARM_OFFSETS;
  localparam int REARM_LEAD = 4;
  // Two data bits, so that the DUMP sends each flipped word as it is and shows which write took an arming
  localparam logic [31:0] REARM_MASK = 32'h0000_2010;

  // Handshake cycles at the ports, read before the fabric and the host move on
  longint fill_handshake = -1;
  longint aw_handshake = -1;
  longint w_handshake = -1;

  always @(posedge clk) begin
    #(SKEW / 2.0);
    if (fabric.fill_take) fill_handshake = cycle;
  end

  always @(posedge s_axi_aclk) begin
    #(SKEW / 2.0);
    if (host.aw_take) aw_handshake = cycle;
    if (host.w_take) w_handshake = cycle;
  end

  // Cycles from an AXI write's start to its handshake, less those from queueing a fill beat to its
  // handshake. Both are fixed on an idle cluster, so rearm_calibrate measures them once.
  int rearm_lag = 2;

  // An AXI write and a LOAD beat, placed so that the write's handshake comes offset cycles after the beat's
  task automatic place_write(input logic [7:0] address, input logic [31:0] value, input logic [255:0] beat,
                             input int offset, output longint load_cycle, output longint write_cycle);
    logic [1:0] response;
    bit abandoned = 0;
    @(posedge s_axi_aclk);
    #(SKEW);
    fork
      begin
        wait_cycles(2 * REARM_LEAD);
        host.write(address, value, response, abandoned, 1'b1);
      end
      begin
        wait_cycles(2 * REARM_LEAD + rearm_lag - offset);
        #(SKEW);
        fabric.queue_beat(beat);
      end
    join
    check(!abandoned && response == OKAY, $sformatf("write %h to %h answered %b", value, address, response));
    load_cycle = fill_handshake;
    write_cycle = aw_handshake > w_handshake ? aw_handshake : w_handshake;
  endtask

  // A clean row written again, with a disarming write at the same time
  task automatic rearm_calibrate(input int link);
    longint load_cycle;
    longint write_cycle;
    place_write(INJ_CTRL, 32'h0, fabric.load_beat(link, 0), 0, load_cycle, write_cycle);
    rearm_lag += int'(write_cycle - load_cycle);
    check(2 * REARM_LEAD + rearm_lag - (REARM_EARLIEST + REARM_OFFSETS - 1) >= 0,
          $sformatf("a lag of %0d cycles leaves no time to queue the LOAD beat at the latest offset", rearm_lag));
    wait_cycles(16);
  endtask

  // Links with rotation 0, in site order. Row r of such a link has elements 0, 1 and 2 in banks 3r, 3r + 1
  // and 3r + 2.
  function automatic int rotation_zero_link(input int n);
    int count = 0;
    for (int link = 0; link < 1024; link++) begin
      if (word_bank(link, 0, 0) == 0) begin
        if (count == n) return link;
        count++;
      end
    end
    return -1;
  endfunction

  // Banks of the three kinds of case: 3 then 4 (both written by the row), 3 then 0 (not written by it),
  // and 8 twice
  function automatic int first_bank_of(input int kind);
    return kind == 2 ? 8 : 3;
  endfunction

  function automatic int new_bank_of(input int kind);
    return kind == 0 ? 4 : kind == 1 ? 0 : 8;
  endfunction

  function automatic int pair_place(input int place);
    return place < 0 ? 0 : place > 3 ? 3 : place;
  endfunction

  // Words flipped by the two armings: bits 5:0 are words re0, im0, re1, im1, re2 and im2 of the row,
  // bits 11:6 the same words of the next row loaded for the re-armed bank, and bit 12 is ARM read after
  // the row. The row is written in pairs 0 to 2 (re0 and re1, re2 and im0, im1 and im2). The first arming
  // flips the first write to its bank if that comes in a pair before old_end. The re-arm flips the first
  // write to its bank in pair new_start or later, else the next row's, and ARM reads 1 until then.
  function automatic logic [12:0] rearm_outcome(input int kind, input int old_end, input int new_start);
    logic [12:0] outcome = '0;
    case (kind)
      0: begin
        // row 1: bank 3 has re0 in pair 0, and bank 4 has re1 in pair 0 and im1 in pair 2
        outcome[0] = old_end > 0;
        outcome[2] = new_start == 0;
        outcome[3] = new_start == 1 || new_start == 2;
        outcome[8] = new_start == 3;
        outcome[12] = new_start == 3;
      end
      1: begin
        // bank 0 waits for re0 of the next row, row 0
        outcome[0] = old_end > 0;
        outcome[6] = 1'b1;
        outcome[12] = 1'b1;
      end
      default: begin
        // row 2: bank 8 has re2 in pair 1 and im2 in pair 2, and a re-arm in force by pair 1 takes the first write
        outcome[4] = old_end > 1 || new_start <= 1;
        outcome[5] = new_start == 2;
        outcome[10] = new_start == 3;
        outcome[12] = new_start == 3;
      end
    endcase
    return outcome;
  endfunction

  function automatic bit rearm_possible(input int kind, input logic [12:0] seen);
    /* verilator unroll_disable */
    for (int place = -1; place <= 4; place++) begin
      /* verilator unroll_disable */
      for (int gap = -1; gap <= 1; gap++)
        if (rearm_outcome(kind, pair_place(place + gap), pair_place(place)) == seen) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string rearm_words(input logic [12:0] outcome);
    string names [6] = '{"re0", "im0", "re1", "im1", "re2", "im2"};
    string text = "";
    /* verilator unroll_disable */
    for (int w = 0; w < 12; w++)
      if (outcome[w]) text = {text, text == "" ? "" : " ", w < 6 ? "" : "next ", names[w % 6]};
    return $sformatf("%s, ARM %0d after the row", text == "" ? "no word" : text, outcome[12]);
  endfunction

  int rearm_row_link [REARM_CASES];
  int rearm_next_link [REARM_CASES];
  bit rearm_armed_after_row [REARM_CASES];

  // First arming, a LOAD row over its bank with the re-arm placed around it, then the next row loaded for
  // the re-armed bank
  task automatic rearm_one(input int kind, input int offset, input int index);
    int first_bank = first_bank_of(kind);
    int new_bank = new_bank_of(kind);
    logic [31:0] value;
    longint load_cycle;
    longint write_cycle;

    @(posedge clk);
    #(SKEW);
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(16);
    reg_write(INJ_MASK, REARM_MASK);
    reg_write(INJ_CTRL, {1'b1, 19'd0, 4'(first_bank), 8'h0});
    expect_reg(INJ_CTRL, 32'h8000_0f7f, {1'b1, 19'd0, 4'(first_bank), 8'h0}, "first arming");

    place_write(INJ_CTRL, {1'b1, 19'd0, 4'(new_bank), 8'h0}, fabric.load_beat(rearm_row_link[index], first_bank / 3),
                offset, load_cycle, write_cycle);
    check(write_cycle - load_cycle == offset, $sformatf("INJ_CTRL handshake %0d cycles after the LOAD beat's, not %0d",
                                                        write_cycle - load_cycle, offset));
    wait_cycles(16);
    reg_read(INJ_CTRL, value);
    check(value[11:0] == {4'(new_bank), 8'h0}, $sformatf("INJ_CTRL reads %h after the re-arm for bank %0d", value, new_bank));
    rearm_armed_after_row[index] = value[31];

    fabric.queue_beat(fabric.load_beat(rearm_next_link[index], new_bank / 3));
    fabric.wait_fill_idle(100);
    wait_cycles(16);
    expect_reg(INJ_CTRL, 32'h8000_0000, 32'h0, $sformatf("ARM after the next write to bank %0d, re-armed at offset %0d",
                                                         new_bank, offset));
  endtask

  // INJ_CTRL bank field rewritten alone (byte strobe 1, ARM untouched) around the injected write of a LOAD
  // row of a rotation 0 link, on row 1 (banks 3 to 5). Case n names the bank of the next element of the row
  // (n below FIELD_CASES / 2) or the armed bank again. Its armed element is n / FIELD_OFFSETS mod 3.
  localparam int FIELD_OFFSETS = 9;
  localparam int FIELD_EARLIEST = -4;
  localparam int FIELD_CASES = 2 * 3 * FIELD_OFFSETS;

  int field_row_link [FIELD_CASES];
  int field_next_link [FIELD_CASES];
  bit field_armed_after_row [FIELD_CASES];

  function automatic int field_old_bank(input int index);
    return 3 + index / FIELD_OFFSETS % 3;
  endfunction

  function automatic int field_new_bank(input int index);
    int element = index / FIELD_OFFSETS % 3;
    return index < FIELD_CASES / 2 ? 3 + (element + 1) % 3 : 3 + element;
  endfunction

  // Words that may take the one flip, numbered as in rearm_outcome: the armed bank's first word of the row,
  // if the injection comes before the field write, or else the first write to the named bank once the
  // field is in force, which is its re or im in the row or its re in the next row
  function automatic logic [11:0] field_allowed(input int index);
    int old_element = field_old_bank(index) - 3;
    int new_element = field_new_bank(index) - 3;
    logic [11:0] allowed = '0;
    allowed[2 * old_element] = 1'b1;
    allowed[2 * new_element] = 1'b1;
    allowed[2 * new_element + 1] = 1'b1;
    allowed[6 + 2 * new_element] = 1'b1;
    return allowed;
  endfunction

  // Arming, a LOAD row with the field write placed around it, then the next row over the named bank
  task automatic field_one(input int index);
    int old_bank = field_old_bank(index);
    int new_bank = field_new_bank(index);
    int offset = FIELD_EARLIEST + index % FIELD_OFFSETS;
    logic [31:0] value;
    longint load_cycle;
    longint write_cycle;

    reg_write(INJ_CTRL, {1'b1, 19'd0, 4'(old_bank), 8'h0});
    expect_reg(INJ_CTRL, 32'h8000_0f7f, {1'b1, 19'd0, 4'(old_bank), 8'h0}, "arming before the field write");

    host.strobe = 4'b0010;
    place_write(INJ_CTRL, {20'd0, 4'(new_bank), 8'h0}, fabric.load_beat(field_row_link[index], 1), offset, load_cycle,
                write_cycle);
    host.strobe = 4'b1111;
    check(write_cycle - load_cycle == offset, $sformatf("INJ_CTRL handshake %0d cycles after the LOAD beat's, not %0d",
                                                        write_cycle - load_cycle, offset));
    wait_cycles(16);
    reg_read(INJ_CTRL, value);
    check(value[11:0] == {4'(new_bank), 8'h0}, $sformatf("INJ_CTRL reads %h after the field write for bank %0d", value,
                                                         new_bank));
    field_armed_after_row[index] = value[31];

    fabric.queue_beat(fabric.load_beat(field_next_link[index], 1));
    fabric.wait_fill_idle(100);
    wait_cycles(16);
    expect_reg(INJ_CTRL, 32'h8000_0000, 32'h0, $sformatf("ARM after the next write to bank %0d, field written at offset %0d",
                                                         new_bank, offset));
  endtask

  // The interface gives no cycle for a LOAD row's writes after its beat, and a register write takes effect
  // only about two cycles after its handshake, so the bench does not fix where the re-arm falls in the row.
  // It accepts any place that moves by one pair for each cycle of offset, the same for every kind of case
  // (new_start = offset + shift, clamped to 0 to 3), if the sweep reaches from before the row to after it.
  // Because of that "about", we also let the first arming end up to one pair before or after the re-arm
  // starts (old_end = new_start + gap, gap -1 to 1), so a first arming replaced near its own write may flip
  // that write or not. Everything else is fixed: the re-arm flips exactly one write, the first to its bank
  // once it is in force, ARM reads 1 after the row exactly when that write is in the next row, and no other
  // word is flipped.
  task automatic run_inj_rearm();
    string kinds [3] = '{"bank 3 then 4", "bank 3 then 0", "bank 8 twice"};
    logic [12:0] seen [REARM_CASES];
    int bank_flips [9];
    int best_fits = -1;
    int best_shift = 0;
    int best_gap = 0;
    int gaps [3] = '{0, -1, 1};
    read_case("sweep");
    reg_write(INJ_CTRL, 32'h0);
    load_lattice();
    /* verilator unroll_disable */
    for (int n = 0; n < REARM_CASES; n++) begin
      rearm_row_link[n] = rotation_zero_link(2 * n);
      rearm_next_link[n] = rotation_zero_link(2 * n + 1);
    end
    /* verilator unroll_disable */
    for (int n = 0; n < FIELD_CASES; n++) begin
      field_row_link[n] = rotation_zero_link(2 * REARM_CASES + 2 * n);
      field_next_link[n] = rotation_zero_link(2 * REARM_CASES + 2 * n + 1);
    end
    rearm_calibrate(rearm_row_link[0]);
    for (int n = 0; n < REARM_CASES; n++) rearm_one(n / REARM_OFFSETS, REARM_EARLIEST + n % REARM_OFFSETS, n);
    for (int n = 0; n < FIELD_CASES; n++) field_one(n);

    // one DUMP reads every flipped word back
    fabric.dump_flips.delete();
    fabric.dump_record = 1'b1;
    dump_check();
    fabric.dump_record = 1'b0;
    foreach (bank_flips[k]) bank_flips[k] = 0;
    foreach (fabric.dump_flips[key]) bank_flips[word_bank(key / 18, key % 18 / 6, key % 6)]++;
    for (int k = 0; k < 9; k++)
      expect_reg(ECC_COUNT0 + 4 * k, 32'hffffffff, bank_flips[k] << 16,
                 $sformatf("bank %0d after a DUMP over %0d flipped words", k, bank_flips[k]));

    // flipped words of each case
    /* verilator unroll_disable */
    for (int n = 0; n < REARM_CASES; n++) begin
      seen[n] = '0;
      seen[n][12] = rearm_armed_after_row[n];
      /* verilator unroll_disable */
      for (int w = 0; w < 12; w++) begin
        int row = (w < 6 ? first_bank_of(n / REARM_OFFSETS) : new_bank_of(n / REARM_OFFSETS)) / 3;
        int key = 18 * (w < 6 ? rearm_row_link[n] : rearm_next_link[n]) + 6 * row + w % 6;
        if (fabric.dump_flips.exists(key)) begin
          seen[n][w] = 1'b1;
          check(fabric.dump_flips[key] == REARM_MASK, $sformatf("word %0d of link %0d row %0d flipped by %h", w % 6, key / 18,
                                                                row, fabric.dump_flips[key]));
          fabric.dump_flips.delete(key);
        end
      end
    end

    // One arming and a field write give exactly one flip, and ARM reads 1 after the row only while that flip
    // waits for the next row
    /* verilator unroll_disable */
    for (int n = 0; n < FIELD_CASES; n++) begin
      logic [12:0] found = '0;
      string what;
      found[12] = field_armed_after_row[n];
      /* verilator unroll_disable */
      for (int w = 0; w < 12; w++) begin
        int key = 18 * (w < 6 ? field_row_link[n] : field_next_link[n]) + 6 + w % 6;
        if (fabric.dump_flips.exists(key)) begin
          found[w] = 1'b1;
          check(fabric.dump_flips[key] == REARM_MASK, $sformatf("word %0d of link %0d row 1 flipped by %h", w % 6, key / 18,
                                                                fabric.dump_flips[key]));
          fabric.dump_flips.delete(key);
        end
      end
      what = $sformatf("field write, bank %0d then %0d, at offset %0d: %s", field_old_bank(n), field_new_bank(n),
                       FIELD_EARLIEST + n % FIELD_OFFSETS, rearm_words(found));
      $display("inj_rearm: %s", what);
      check($countones(found[11:0]) == 1 && (found[11:0] & ~field_allowed(n)) == 12'd0 && found[12] == |found[11:6],
            {what, ", not one flip of the armed bank's first word or of the named bank's first word in force"});
    end

    foreach (fabric.dump_flips[key])
      fail($sformatf("word %0d of link %0d row %0d in bank %0d flipped by %h, which no arming asked for", key % 6, key / 18,
                     key % 18 / 6, word_bank(key / 18, key % 18 / 6, key % 6), fabric.dump_flips[key]));

    // one place of the re-arm in the row for every offset
    /* verilator unroll_disable */
    for (int shift = -12; shift <= 12; shift++) begin
      foreach (gaps[g]) begin
        int fits = 0;
        bit spans = pair_place(REARM_EARLIEST + shift + (gaps[g] > 0 ? gaps[g] : 0)) == 0
                    && pair_place(REARM_EARLIEST + REARM_OFFSETS - 1 + shift + (gaps[g] < 0 ? gaps[g] : 0)) == 3;
        /* verilator unroll_disable */
        for (int n = 0; n < REARM_CASES; n++) begin
          int place = REARM_EARLIEST + n % REARM_OFFSETS + shift;
          if (rearm_outcome(n / REARM_OFFSETS, pair_place(place + gaps[g]), pair_place(place)) == seen[n]) fits++;
        end
        if (spans && fits > best_fits) begin
          best_fits = fits;
          best_shift = shift;
          best_gap = gaps[g];
        end
      end
    end
    $display("inj_rearm: %0d of %0d cases fit the re-arm in force from pair offset %s %0d and the first arming until pair offset %s %0d",
             best_fits, REARM_CASES, best_shift < 0 ? "-" : "+", best_shift < 0 ? -best_shift : best_shift,
             best_shift + best_gap < 0 ? "-" : "+", best_shift + best_gap < 0 ? -(best_shift + best_gap) : best_shift + best_gap);
    /* verilator unroll_disable */
    for (int n = 0; n < REARM_CASES; n++) begin
      int place = REARM_EARLIEST + n % REARM_OFFSETS + best_shift;
      logic [12:0] fitted = rearm_outcome(n / REARM_OFFSETS, pair_place(place + best_gap), pair_place(place));
      string what = $sformatf("%s, re-arm at offset %0d: %s", kinds[n / REARM_OFFSETS], REARM_EARLIEST + n % REARM_OFFSETS,
                              rearm_words(seen[n]));
      if (!rearm_possible(n / REARM_OFFSETS, seen[n])) fail({what, ", which no place of the re-arm gives"});
      else if (seen[n] != fitted) $display("inj_rearm: %s, where the other offsets give %s", what, rearm_words(fitted));
      else $display("inj_rearm: %s", what);
    end
    check(best_fits == REARM_CASES, "no single place of the re-arm in the row fits every offset");
    expected_checks = 3072 - 2 * (REARM_CASES + FIELD_CASES) + 6 * REARM_CASES + 10 * FIELD_CASES + 9 + 1;
  endtask

  // Links that a case rewrites on top of the shared sublattice
  task automatic load_patch(input string name);
    logic [31:0] patch [1 + 19 * 8];
    foreach (patch[n]) patch[n] = 32'hdead_0bad;
    $readmemh({"tests/cases/", name, "_patch.hex"}, patch);
    if (patch[0] == 32'hdead_0bad || patch[0] == 0 || patch[0] > 8 || patch[19 * patch[0]] == 32'hdead_0bad)
      fail({"link patch missing or short for ", name});
    else begin
      for (int n = 0; n < patch[0]; n++) begin
        int link = patch[1 + 19 * n];
        for (int w = 0; w < 18; w++) begin
          fabric.sublattice[link * 18 + w] = patch[2 + 19 * n + w];
          fabric.shadow[link * 18 + w] = patch[2 + 19 * n + w];
        end
        for (int row = 0; row < 3; row++) fabric.queue_beat(fabric.load_beat(link, row));
      end
      fabric.wait_fill_idle(400);
      wait_cycles(32);
    end
  endtask

  // beta = 0 and a zero seed
  task automatic run_beta0_zero_seed();
    logic [31:0] event_list [256];
    int limit_events = 0;
    int links = 0;
    read_case("beta0");
    configure(11);
    load_lattice();
    fabric.auto_go = 1'b1;
    start_run(11, 1);
    wait_link_rows(48);
    while (!(fabric.row_seen[0] && fabric.row_seen[1] && fabric.row_seen[2]) && fabric.link_rows_total < 384)
      wait_cycles(100);
    check(fabric.row_seen[0] && fabric.row_seen[1] && fabric.row_seen[2], "link 0 of the zero-seeded tile never drained");
    expect_reg(STATUS, 32'h21, 32'h21, "zero seed seen");
    abort_run("abort in the sub-sweep");
    expect_reg(LIMIT_COUNT, 32'hffffffff, 32'h0, "no rejection limit at beta 0");

    // a beta where every try is rejected, with tile 0 seeded again
    reg_write(STATUS, 32'h20);
    read_case("limit");
    foreach (event_list[n]) event_list[n] = 32'hdead_0bad;
    $readmemh("tests/cases/limit_events.hex", event_list);
    if (event_list[255] == 32'hdead_0bad) fail("rejection-limit events missing or short");
    // Every tile now has a seed with one bit set, and tile 7's first link cancels exactly in a
    // staple. The first links of all tiles are finished by the abort and checked.
    reload_updated_links();
    load_patch("limit");
    configure(12);
    reg_write(IRQ_ENABLE, 32'h80);
    start_run(12, 1);
    wait_running(100);
    wait_link_rows(fabric.link_rows_total + 48);
    abort_run("abort in the sub-sweep at small beta");
    for (int n = 0; n < TILE_COUNT; n++)
      check(fabric.row_seen[3 * first_subsweep_link(n)] && fabric.row_seen[3 * first_subsweep_link(n) + 2],
            $sformatf("first link of tile %0d not drained", n));
    for (int n = 0; n < 128; n++)
      if (fabric.row_seen[3 * event_list[2 * n]]) begin
        limit_events += event_list[2 * n + 1];
        links++;
      end
    $display("%0d links at small beta with %0d rejection-limit events", links, limit_events);
    check(limit_events > 0, "no rejection-limit events in the drained links");
    expect_reg(LIMIT_COUNT, 32'hffffffff, limit_events, "LIMIT_COUNT");
    expect_reg(STATUS, 32'ha0, 32'h80, "LIMIT set and ZERO_SEED clear after the new seed");
    check(irq === 1'b1, "rejection-limit interrupt");
    reg_write(LIMIT_COUNT, 32'h0);
    expect_reg(LIMIT_COUNT, 32'hffffffff, 32'h0, "LIMIT_COUNT cleared");
    expected_checks = 96 + 4 + TILE_COUNT;
  endtask

  // Abort in mid-sub-sweep
  task automatic run_abort();
    logic [255:0] beat;
    logic [255:0] old_answer;
    longint fall = 0;
    read_case("sweep");
    configure(8);
    load_lattice();
    fabric.auto_go = 1'b1;
    link_needs_busy = 1'b1;
    start_run(8, 1);
    wait_running(5000);
    reg_write(CTRL, 32'h2);
    fabric.drain_hold = 1'b1;
    for (int n = 0; n < 6; n++) begin
      beat = fabric.load_beat(4 * n + 1, n % 3);
      beat[63:32] = beat[63:32] ^ 32'h0040_0000;
      fabric.queue_dropped(beat);
    end
    wait_cycles(800);
    check(status[0] === 1'b1, "busy fell with the drain held");
    fabric.drain_hold = 1'b0;
    wait_idle(SUBSWEEP_LIMIT, "abort");
    fall = cycle;
    check(fabric.halo_open == 0 && fabric.answer_beat.size() == 0, "busy fell with halo requests open");
    for (int link = 0; link < 1024; link++)
      check(fabric.row_seen[3 * link] == fabric.row_seen[3 * link + 1] && fabric.row_seen[3 * link] == fabric.row_seen[3 * link + 2],
            $sformatf("link %0d drained in part", link));
    wait_cycles(1500);
    check(fabric.last_drain_cycle <= fall, "drain beat after busy fell");
    check(fabric.done_subs == 0, "DONE after abort");
    fabric.queue_dropped(fabric.go_beat(8, 0));
    fabric.queue_dropped(fabric.go_beat(8, 1));
    fabric.wait_fill_idle(100);
    wait_cycles(400);
    check(fabric.last_drain_cycle <= fall && status[0] === 1'b0, "GO of the aborted run was taken");
    expect_reg(DROP_COUNT, 32'hffffffff, fabric.dropped_sent, "refused LOAD and GO beats counted");
    expect_reg(STATUS, 32'h51, 32'h40, "idle after the abort");
    $display("%0d LINK rows drained around the abort", fabric.link_rows_total);

    // once busy is low a LOAD is taken again, and repeated answers of the aborted run are dropped
    beat = fabric.load_beat(9, 1);
    beat[95:64] = beat[95:64] ^ 32'h0100_0000;
    fabric.queue_beat(beat);
    for (int w = 0; w < 6; w++) fabric.shadow[9 * 18 + 6 + w] = beat[32 * w +: 32];
    while (fabric.answered_beat.size() != 0) fabric.stale_beat.push_back(fabric.answered_beat.pop_front());
    fabric.replay_stale(2);
    fabric.wait_fill_idle(200);
    wait_cycles(16);
    expect_reg(DROP_COUNT, 32'hffffffff, fabric.dropped_sent, "LOAD taken after the abort");
    dump_check();

    // a new run with the rest of the aborted run's answers replayed while its own requests are open
    fabric.queue_beat(fabric.load_beat(9, 1));
    reload_updated_links();
    configure(9);
    start_run(9, 1);
    wait_running(300);
    while (fabric.stale_beat.size() != 0) begin
      fabric.replay_stale(1);
      wait_cycles(150 + $urandom_range(100));
    end
    wait_link_rows(fabric.link_rows_total - fabric.rows_in_sub + 48);
    check(fabric.stale_sent >= 6, $sformatf("%0d answers of the aborted run replayed", fabric.stale_sent));
    expect_reg(DROP_COUNT, 32'hffffffff, fabric.dropped_sent, "stale answers of the aborted run counted");
    abort_run("abort of the second run");

    // run number reused after the abort, with RUN left as it stands
    check(fabric.first_answer_valid, "no halo answer in the aborted run");
    old_answer = fabric.first_answer;
    reload_updated_links();
    configure(9, 1, 1'b1);
    restart_reused(9, old_answer, "an abort");
    expected_checks = 3072 + 1024 + 48 + 3 * TILE_COUNT;
  endtask

  // AXI clock edges
  int      axi_clock_edges = 0;
  int      axi_clock_rises = 0;
  realtime axi_rise_time = 0;

  always @(s_axi_aclk) begin
    axi_clock_edges++;
    if (s_axi_aclk === 1'b1) begin
      axi_clock_rises++;
      axi_rise_time = $realtime;
    end
  end

  // Random point of a clk period, well clear of the rising edge
  task automatic wait_phase();
    @(posedge clk);
    #(period_ns * $urandom_range(150, 850) / 1000.0);
  endtask

  // Exactly one s_axi_aclk edge in each clk period
  task automatic check_axi_toggles(input int count, input string what);
    int edges = axi_clock_edges;
    bit level = s_axi_aclk;
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #(SKEW);
      check(axi_clock_edges == edges + 1 && s_axi_aclk === !level,
            $sformatf("%s: s_axi_aclk made %0d edges in one clk period and reads %b", what,
                      axi_clock_edges - edges, s_axi_aclk));
      edges = axi_clock_edges;
      level = s_axi_aclk;
    end
  endtask

  // AXI clock start after power-up, with the resets released between clk edges
  task automatic run_clock_start();
    localparam int POWER_UPS = 8;
    localparam int ALONE_CYCLES = 6;
    localparam int HALF_PERIODS = 12;
    int      edges = 0;
    int      rises = 0;
    int      first_min = 99;
    int      first_max = 0;
    realtime released = 0;
    string   order;

    for (int n = 0; n < POWER_UPS; n++) begin
      case (n % 3)
        0:       order = "core reset released first";
        1:       order = "AXI reset released first";
        default: order = "both released together";
      endcase

      // one reset alone, then both
      wait_phase();
      if (n % 2 == 0) rst_n = 1'b0;
      else s_axi_aresetn = 1'b0;
      check_axi_toggles(ALONE_CYCLES, "one reset asserted");
      wait_phase();
      rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
      #(SKEW);
      check(s_axi_aclk === 1'b0, "s_axi_aclk not low once both resets are asserted");
      edges = axi_clock_edges;
      wait_cycles(8 + $urandom_range(16));
      check(axi_clock_edges == edges && s_axi_aclk === 1'b0,
            $sformatf("s_axi_aclk made %0d edges with both resets asserted", axi_clock_edges - edges));

      // first release
      wait_phase();
      if (n % 3 != 1) rst_n = 1'b1;
      if (n % 3 != 0) s_axi_aresetn = 1'b1;
      released = $realtime;
      rises = axi_clock_rises;
      edges = 0;
      while (s_axi_aclk !== 1'b1 && edges < 8) begin
        @(posedge clk);
        #(SKEW);
        edges++;
      end
      if (edges < first_min) first_min = edges;
      if (edges > first_max) first_max = edges;
      check(edges == 3 && axi_clock_rises == rises + 1,
            $sformatf("%s: first s_axi_aclk rise at clk edge %0d after the release, %0d rises", order, edges,
                      axi_clock_rises - rises));
      check(axi_rise_time - released > 2.0 * period_ns,
            $sformatf("%s: s_axi_aclk low for only %0.3f ns after the release", order, axi_rise_time - released));
      check_axi_toggles(HALF_PERIODS, order);

      // second release, with the AXI clock running
      if (n % 3 != 2) begin
        wait_phase();
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        check_axi_toggles(HALF_PERIODS, {order, ", across the second release"});
      end
    end

    // registers reachable after the last power-up
    wait_cycles(4);
    expect_reg(TILES, 32'hffffffff, TILE_COUNT, "tile count after the power-ups");
    reg_write(BETA, 32'h40c0_0000);
    expect_reg(BETA, 32'hffffffff, 32'h40c0_0000, "BETA after the power-ups");
    expect_reg(STATUS, 32'h1ff, 32'h0, "status after the power-ups");
    $display("clock start: %0d power-ups, first s_axi_aclk rise %0d to %0d clk edges after the release",
             POWER_UPS, first_min, first_max);
    // six of the eight power-ups release the resets one after the other
    expected_checks = POWER_UPS * (ALONE_CYCLES + 4 + HALF_PERIODS) + 6 * HALF_PERIODS + 7;
  endtask

  // Watchdog
  initial begin
    longint limit = 0;
    @(posedge clk);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    case (test)
      "workload":   limit = 800000;
      "ecc_inject": limit = 250000;
      "inj_rearm":  limit = 60000;
      default:      limit = 120000;
    endcase
    while (cycle < limit) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles in %s", cycle, test);
    $finish;
  end

  // Test sequence
  initial begin
    int total_errors = 0;
    int total_checks = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    power_on();
    case (test)
      "workload":          run_workload();
      "go_delay":          run_go_delay();
      "drain_stall":       run_drain_stall();
      "stale_halo":        run_stale_halo();
      "load_during_sweep": run_load_during_sweep();
      "back_to_back_halo": run_back_to_back_halo();
      "core_reset":        run_core_reset();
      "axi_reset": begin
        // The AXI clock's start after power-up shares this run
        int clock_checks;
        run_clock_start();
        clock_checks = expected_checks;
        run_axi_reset();
        expected_checks += clock_checks;
      end
      "pass_reset":        run_pass_reset();
      "ecc_inject": begin
        // INJ_CTRL re-arming shares this run, because sign-off takes at most twelve runs of a bench
        int inject_checks;
        run_ecc_inject();
        inject_checks = expected_checks;
        run_inj_rearm();
        expected_checks += inject_checks;
      end
      "inj_rearm":         run_inj_rearm();
      "beta0_zero_seed":   run_beta0_zero_seed();
      "abort":             run_abort();
      default:             fail({"unknown test ", test});
    endcase
    wait_cycles(16);
    total_errors = errors + fabric.errors + host.errors + neighbours.errors;
    total_checks = checks + fabric.checks + host.checks;
    $display("%s: %0d checks, %0d errors, %0d cycles, %0d pass-through words checked", test, total_checks,
             total_errors, cycle, neighbours.checks);
    if (total_errors != 0) $display("BENCH FAIL %0d errors", total_errors);
    else if (total_checks < expected_checks)
      $display("BENCH FAIL only %0d of %0d checks ran", total_checks, expected_checks);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
