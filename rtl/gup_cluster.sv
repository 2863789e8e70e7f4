// Gauge-update cluster: link banks, scheduler, distribution, tile array and host interface
//
// Nine banks hold the 1,024 links. The scheduler streams chunks from the banks, or from
// HALO beats on fill, through the crossbar onto four column buses, where a station beside
// each tile picks out the tile's words and merges its answers into the column's upstream
// chain. Tile t sits at row t / 4 and column t % 4, row 0 next to the banks. The fabric
// unit formats the fill and drain beats, the AXI front end and the register file form the
// host interface, and the halo-exchange bus crosses the block in two register stages.
module gup_cluster #(
  parameter int TILES = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,

  input  logic         pass_in_valid,
  input  logic [255:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [255:0] pass_out_data,

  output logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic [3:0]   status,
  output logic         irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  import gup_pkg::*;

  // Clocks and resets
  logic axi_clk;
  logic rst_core_n;
  logic port_rst_n;
  logic rst_axi_n;
  logic core_reset_axi;

  gup_clkrst u_clkrst (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_aresetn  (s_axi_aresetn),
    .axi_clk        (axi_clk),
    .s_axi_aclk     (s_axi_aclk),
    .rst_core_n     (rst_core_n),
    .port_rst_n     (port_rst_n),
    .rst_axi_n      (rst_axi_n),
    .core_reset_axi (core_reset_axi)
  );

  // Halo-exchange pass-through
  gup_pass u_pass (
    .clk       (clk),
    .in_valid  (pass_in_valid),
    .in_data   (pass_in_data),
    .out_valid (pass_out_valid),
    .out_data  (pass_out_data)
  );

  // Host interface
  logic [1:0]   req_tag;
  logic         req_write;
  logic [7:0]   req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;
  logic [1:0]   resp_tag;
  logic [31:0]  resp_rdata;

  gup_axi u_axi (
    .axi_clk       (axi_clk),
    .rst_n         (rst_axi_n),
    .core_reset    (core_reset_axi),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req_tag       (req_tag),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .resp_tag      (resp_tag),
    .resp_rdata    (resp_rdata)
  );

  logic [31:0]  cfg_beta;
  logic [15:0]  cfg_sweeps;
  logic [7:0]   cfg_run;
  logic         cmd_start;
  logic         cmd_abort;
  logic         cmd_dump;
  logic         seed_commit;
  logic [3:0]   seed_tile;
  logic [127:0] seed_words;
  logic [8:0]   inj_armed_bank;
  logic [38:0]  inj_mask;
  logic [8:0]   ecc_clear;
  logic         busy;
  logic         waiting_go;
  logic         done_event;
  logic         drop_event;
  logic         limit_event;
  logic [15:0]  limit_count_add;
  logic         zero_seed_event;
  logic [31:0]  cycles;
  logic         cycles_valid;
  logic [8:0]   corr_event;
  logic [8:0]   uncorr_event;
  logic [143:0] ecc_counts;
  logic         inj_done;

  gup_regs #(
    .TILES (TILES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .req_tag         (req_tag),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .resp_tag        (resp_tag),
    .resp_rdata      (resp_rdata),
    .cfg_beta        (cfg_beta),
    .cfg_sweeps      (cfg_sweeps),
    .cfg_run         (cfg_run),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .cmd_dump        (cmd_dump),
    .seed_commit     (seed_commit),
    .seed_tile       (seed_tile),
    .seed_words      (seed_words),
    .inj_armed_bank  (inj_armed_bank),
    .inj_mask        (inj_mask),
    .ecc_clear       (ecc_clear),
    .busy            (busy),
    .waiting_go      (waiting_go),
    .done_event      (done_event),
    .drop_event      (drop_event),
    .limit_event     (limit_event),
    .limit_count_add (limit_count_add),
    .zero_seed_event (zero_seed_event),
    .cycles          (cycles),
    .cycles_valid    (cycles_valid),
    .corr_event      (corr_event),
    .uncorr_event    (uncorr_event),
    .ecc_counts      (ecc_counts),
    .inj_done        (inj_done),
    .status          (status),
    .irq             (irq)
  );

  // Link banks
  logic [8:0]       bank_req_valid;
  logic [8:0]       bank_req_write;
  logic [8:0][10:0] bank_req_addr;
  logic [8:0][38:0] bank_req_wdata;
  logic [8:0][31:0] bank_rd_data;
  logic [8:0]       bank_rd_single;
  logic [8:0]       bank_rd_double;
  logic [8:0]       bank_inj_done;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    gup_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_core_n),
      .req_valid    (bank_req_valid[k]),
      .req_write    (bank_req_write[k]),
      .req_addr     (bank_req_addr[k]),
      .req_wdata    (bank_req_wdata[k]),
      .rd_data      (bank_rd_data[k]),
      .rd_single    (bank_rd_single[k]),
      .rd_double    (bank_rd_double[k]),
      .inj_armed    (inj_armed_bank[k]),
      .inj_mask     (inj_mask),
      .inj_done     (bank_inj_done[k]),
      .corr_count   (ecc_counts[16 * k +: 8]),
      .uncorr_count (ecc_counts[16 * k + 8 +: 8]),
      .count_clear  (ecc_clear[k])
    );
  end

  assign corr_event = bank_rd_single;
  assign uncorr_event = bank_rd_double;
  assign inj_done = |bank_inj_done;

  // Scheduler
  logic             read_valid;
  logic             read_row;
  logic [3:0]       read_tile;
  logic [2:0]       read_slot;
  logic [2:0][8:0]  read_bank;
  logic [3:0]       cfg_valid;
  logic [3:0][2:0]  cfg_type;
  logic [3:0][3:0]  cfg_rows;
  logic [1:0]       cfg_elem;
  logic [31:0]      cfg_data;
  logic [3:0]       cfg_taken;
  logic [3:0]       halo_busy;
  logic [TILES-1:0] poison_tiles;
  logic             row_poison;
  logic [3:0]       free_valid;
  logic [3:0][1:0]  free_row;
  logic [3:0]       up_valid;
  logic [3:0][1:0]  up_row;
  logic [3:0][1:0]  up_kind;
  logic [3:0][31:0] up_data;
  logic [3:0]       up_ready;
  logic             load_valid;
  logic [9:0]       load_link;
  logic [1:0]       load_row;
  logic [191:0]     load_data;
  logic             load_taken;
  logic             row_req_valid;
  logic [9:0]       row_req_link;
  logic [2:0][8:0]  row_req_bank;
  logic             row_req_taken;
  logic             link_job_valid;
  logic [9:0]       link_job_link;
  logic             link_job_ready;
  logic             link_done;
  logic             link_idle;
  logic             halo_req_valid;
  logic             halo_req_ready;
  logic [11:0]      halo_req_coords;
  logic [1:0]       halo_req_dir;
  logic             halo_req_column;
  logic [1:0]       halo_req_index;
  logic [15:0]      halo_req_seq;
  logic             open_valid;
  logic [3:0]       open_tile;
  logic [2:0]       open_slot;
  logic [15:0]      open_seq;
  logic             open_pop;
  logic [7:0]       run_number;
  logic [7:0]       subsweep_number;
  logic             go;
  logic             ctrl_valid;
  logic             ctrl_done;
  logic             ctrl_taken;
  logic             dump_start;
  logic             dump_active;

  gup_sched #(
    .TILES (TILES)
  ) u_sched (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .cfg_beta        (cfg_beta),
    .cfg_sweeps      (cfg_sweeps),
    .cfg_run         (cfg_run),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .cmd_dump        (cmd_dump),
    .seed_commit     (seed_commit),
    .seed_tile       (seed_tile),
    .seed_words      (seed_words),
    .busy            (busy),
    .waiting_go      (waiting_go),
    .done_event      (done_event),
    .limit_event     (limit_event),
    .limit_count_add (limit_count_add),
    .zero_seed_event (zero_seed_event),
    .cycles          (cycles),
    .cycles_valid    (cycles_valid),
    .bank_req_valid  (bank_req_valid),
    .bank_req_write  (bank_req_write),
    .bank_req_addr   (bank_req_addr),
    .bank_req_wdata  (bank_req_wdata),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_tile       (read_tile),
    .read_slot       (read_slot),
    .read_bank       (read_bank),
    .cfg_valid       (cfg_valid),
    .cfg_type        (cfg_type),
    .cfg_rows        (cfg_rows),
    .cfg_elem        (cfg_elem),
    .cfg_data        (cfg_data),
    .cfg_taken       (cfg_taken),
    .halo_busy       (halo_busy),
    .poison_tiles    (poison_tiles),
    .row_poison      (row_poison),
    .free_valid      (free_valid),
    .free_row        (free_row),
    .up_valid        (up_valid),
    .up_row          (up_row),
    .up_kind         (up_kind),
    .up_data         (up_data),
    .up_ready        (up_ready),
    .load_valid      (load_valid),
    .load_link       (load_link),
    .load_row        (load_row),
    .load_data       (load_data),
    .load_taken      (load_taken),
    .row_req_valid   (row_req_valid),
    .row_req_link    (row_req_link),
    .row_req_bank    (row_req_bank),
    .row_req_taken   (row_req_taken),
    .link_job_valid  (link_job_valid),
    .link_job_link   (link_job_link),
    .link_job_ready  (link_job_ready),
    .link_done       (link_done),
    .link_idle       (link_idle),
    .halo_req_valid  (halo_req_valid),
    .halo_req_ready  (halo_req_ready),
    .halo_req_coords (halo_req_coords),
    .halo_req_dir    (halo_req_dir),
    .halo_req_column (halo_req_column),
    .halo_req_index  (halo_req_index),
    .halo_req_seq    (halo_req_seq),
    .open_valid      (open_valid),
    .open_tile       (open_tile),
    .open_slot       (open_slot),
    .open_seq        (open_seq),
    .open_pop        (open_pop),
    .run_number      (run_number),
    .subsweep_number (subsweep_number),
    .go              (go),
    .ctrl_valid      (ctrl_valid),
    .ctrl_done       (ctrl_done),
    .ctrl_taken      (ctrl_taken),
    .dump_start      (dump_start),
    .dump_active     (dump_active)
  );

  // Fill and drain
  logic         halo_valid;
  logic         halo_taken;
  logic [3:0]   halo_tile;
  logic [2:0]   halo_slot;
  logic [191:0] halo_data;
  logic         row_elem_valid;
  logic [1:0]   row_elem_index;
  logic [63:0]  row_elem_data;

  gup_fabric u_fabric (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .port_rst_n      (port_rst_n),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_data      (drain_data),
    .busy            (busy),
    .waiting_go      (waiting_go),
    .run_number      (run_number),
    .subsweep_number (subsweep_number),
    .go              (go),
    .drop_event      (drop_event),
    .open_valid      (open_valid),
    .open_tile       (open_tile),
    .open_slot       (open_slot),
    .open_seq        (open_seq),
    .open_pop        (open_pop),
    .halo_valid      (halo_valid),
    .halo_taken      (halo_taken),
    .halo_tile       (halo_tile),
    .halo_slot       (halo_slot),
    .halo_data       (halo_data),
    .load_valid      (load_valid),
    .load_link       (load_link),
    .load_row        (load_row),
    .load_data       (load_data),
    .load_taken      (load_taken),
    .row_req_valid   (row_req_valid),
    .row_req_link    (row_req_link),
    .row_req_bank    (row_req_bank),
    .row_req_taken   (row_req_taken),
    .row_elem_valid  (row_elem_valid),
    .row_elem_index  (row_elem_index),
    .row_elem_data   (row_elem_data),
    .link_job_valid  (link_job_valid),
    .link_job_link   (link_job_link),
    .link_job_ready  (link_job_ready),
    .link_done       (link_done),
    .link_idle       (link_idle),
    .dump_start      (dump_start),
    .dump_active     (dump_active),
    .halo_req_valid  (halo_req_valid),
    .halo_req_ready  (halo_req_ready),
    .halo_req_coords (halo_req_coords),
    .halo_req_dir    (halo_req_dir),
    .halo_req_column (halo_req_column),
    .halo_req_index  (halo_req_index),
    .halo_req_seq    (halo_req_seq),
    .ctrl_valid      (ctrl_valid),
    .ctrl_done       (ctrl_done),
    .ctrl_taken      (ctrl_taken)
  );

  // Crossbar
  logic [3:0]       col_valid;
  logic [3:0][2:0]  col_type;
  logic [3:0][2:0]  col_slot;
  logic [3:0][1:0]  col_elem;
  logic [3:0][3:0]  col_rows;
  logic [3:0][63:0] col_data;
  logic [3:0]       col_stop;
  logic [3:0]       chain_valid;
  logic [3:0][1:0]  chain_row;
  logic [3:0][1:0]  chain_kind;
  logic [3:0][31:0] chain_data;

  gup_xbar #(
    .TILES (TILES)
  ) u_xbar (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .bank_rd_data   (bank_rd_data),
    .bank_rd_double (bank_rd_double),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_tile      (read_tile),
    .read_slot      (read_slot),
    .read_bank      (read_bank),
    .cfg_valid      (cfg_valid),
    .cfg_type       (cfg_type),
    .cfg_rows       (cfg_rows),
    .cfg_elem       (cfg_elem),
    .cfg_data       (cfg_data),
    .cfg_taken      (cfg_taken),
    .halo_valid     (halo_valid),
    .halo_tile      (halo_tile),
    .halo_slot      (halo_slot),
    .halo_data      (halo_data),
    .halo_taken     (halo_taken),
    .halo_busy      (halo_busy),
    .col_valid      (col_valid),
    .col_type       (col_type),
    .col_slot       (col_slot),
    .col_elem       (col_elem),
    .col_rows       (col_rows),
    .col_data       (col_data),
    .col_stop       (col_stop),
    .chain_valid    (chain_valid),
    .chain_row      (chain_row),
    .chain_kind     (chain_kind),
    .chain_data     (chain_data),
    .free_valid     (free_valid),
    .free_row       (free_row),
    .up_valid       (up_valid),
    .up_row         (up_row),
    .up_kind        (up_kind),
    .up_data        (up_data),
    .up_ready       (up_ready),
    .row_elem_valid (row_elem_valid),
    .row_elem_index (row_elem_index),
    .row_elem_data  (row_elem_data),
    .poison_tiles   (poison_tiles),
    .row_poison     (row_poison)
  );

  // Stations and tiles, with bus and chain wires indexed by tile
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       bus_valid;
  logic [15:0][2:0]  bus_type;
  logic [15:0][2:0]  bus_slot;
  logic [15:0][1:0]  bus_elem;
  logic [15:0][3:0]  bus_rows;
  logic [15:0][63:0] bus_data;
  logic [15:0]       link_valid;
  logic [15:0][1:0]  link_row;
  logic [15:0][1:0]  link_kind;
  logic [15:0][31:0] link_data;
  logic [15:0][1:0]  tile_scan_in;
  logic [15:0][1:0]  tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        tile_rst_n;
    logic        dn_valid;
    logic [2:0]  dn_type;
    logic [2:0]  dn_slot;
    logic [1:0]  dn_elem;
    logic [63:0] dn_data;
    logic        tile_up_valid;
    logic        tile_up_ready;
    logic [1:0]  tile_up_kind;
    logic [31:0] tile_up_data;
    logic        south_valid;
    logic [2:0]  south_type;
    logic [2:0]  south_slot;
    logic [1:0]  south_elem;
    logic [3:0]  south_rows;
    logic [63:0] south_data;
    logic        north_valid;
    logic [1:0]  north_row;
    logic [1:0]  north_kind;
    logic [31:0] north_data;

    if (t < 4) begin : g_head
      assign south_valid = col_valid[t];
      assign south_type = col_type[t];
      assign south_slot = col_slot[t];
      assign south_elem = col_elem[t];
      assign south_rows = col_rows[t];
      assign south_data = col_data[t];
      assign chain_valid[t] = link_valid[t];
      assign chain_row[t] = link_row[t];
      assign chain_kind[t] = link_kind[t];
      assign chain_data[t] = link_data[t];
    end else begin : g_inner
      assign south_valid = bus_valid[t - 4];
      assign south_type = bus_type[t - 4];
      assign south_slot = bus_slot[t - 4];
      assign south_elem = bus_elem[t - 4];
      assign south_rows = bus_rows[t - 4];
      assign south_data = bus_data[t - 4];
    end

    if (t + 4 < TILES) begin : g_above
      assign north_valid = link_valid[t + 4];
      assign north_row = link_row[t + 4];
      assign north_kind = link_kind[t + 4];
      assign north_data = link_data[t + 4];
    end else begin : g_top
      assign north_valid = 1'b0;
      assign north_row = '0;
      assign north_kind = '0;
      assign north_data = '0;
    end

    gup_station #(
      .ROW (t / 4)
    ) u_station (
      .clk             (clk),
      .rst_n           (rst_core_n),
      .bus_in_valid    (south_valid),
      .bus_in_type     (south_type),
      .bus_in_slot     (south_slot),
      .bus_in_elem     (south_elem),
      .bus_in_rows     (south_rows),
      .bus_in_data     (south_data),
      .stop_in         (col_stop[t % 4]),
      .bus_out_valid   (bus_valid[t]),
      .bus_out_type    (bus_type[t]),
      .bus_out_slot    (bus_slot[t]),
      .bus_out_elem    (bus_elem[t]),
      .bus_out_rows    (bus_rows[t]),
      .bus_out_data    (bus_data[t]),
      .chain_in_valid  (north_valid),
      .chain_in_row    (north_row),
      .chain_in_kind   (north_kind),
      .chain_in_data   (north_data),
      .chain_out_valid (link_valid[t]),
      .chain_out_row   (link_row[t]),
      .chain_out_kind  (link_kind[t]),
      .chain_out_data  (link_data[t]),
      .tile_rst_n      (tile_rst_n),
      .dn_valid        (dn_valid),
      .dn_type         (dn_type),
      .dn_slot         (dn_slot),
      .dn_elem         (dn_elem),
      .dn_data         (dn_data),
      .up_valid        (tile_up_valid),
      .up_ready        (tile_up_ready),
      .up_kind         (tile_up_kind),
      .up_data         (tile_up_data)
    );

    gup_tile u_tile (
      .clk      (clk),
      .rst_n    (tile_rst_n),
      .dn_valid (dn_valid),
      .dn_type  (dn_type),
      .dn_slot  (dn_slot),
      .dn_elem  (dn_elem),
      .dn_data  (dn_data),
      .up_valid (tile_up_valid),
      .up_ready (tile_up_ready),
      .up_kind  (tile_up_kind),
      .up_data  (tile_up_data),
      .scan_en  (scan_en),
      .scan_in  (tile_scan_in[t]),
      .scan_out (tile_scan_out[t])
    );
  end

  for (genvar t = TILES; t < 16; t++) begin : g_absent
    assign bus_valid[t] = 1'b0;
    assign bus_type[t] = '0;
    assign bus_slot[t] = '0;
    assign bus_elem[t] = '0;
    assign bus_rows[t] = '0;
    assign bus_data[t] = '0;
    assign link_valid[t] = 1'b0;
    assign link_row[t] = '0;
    assign link_kind[t] = '0;
    assign link_data[t] = '0;
    assign tile_scan_out[t] = '0;
  end

  // Scan chains 0 to 7 run through tiles 2k and 2k + 1
  for (genvar k = 0; k < 8; k++) begin : g_scan
    if (2 * k + 1 < TILES) begin : g_pair
      assign tile_scan_in[2 * k] = {tile_scan_out[2 * k][0], scan_in[k]};
      assign tile_scan_in[2 * k + 1] = {tile_scan_out[2 * k + 1][0], tile_scan_out[2 * k][1]};
      assign scan_out[k] = tile_scan_out[2 * k + 1][1];
    end else if (2 * k < TILES) begin : g_single
      assign tile_scan_in[2 * k] = {tile_scan_out[2 * k][0], scan_in[k]};
      assign tile_scan_in[2 * k + 1] = '0;
      assign scan_out[k] = tile_scan_out[2 * k][1];
    end else begin : g_empty
      assign tile_scan_in[2 * k] = '0;
      assign tile_scan_in[2 * k + 1] = '0;
      assign scan_out[k] = 1'b0;
    end
  end

  // Chains of the top's own flops are stitched after synthesis
  assign scan_out[9:8] = '0;

endmodule
