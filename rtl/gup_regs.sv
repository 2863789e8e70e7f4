// Host register file in the core domain, fed one access at a time by the AXI front end.
// A new nonzero request tag starts an access: the request is registered in one cycle and executed in
// the next, which writes the register, registers the read data and returns the tag. During a core
// reset we track the request tag without executing it, so an access made before the reset never
// runs afterwards, and the returned tag rests at 0, which matches no access.
module gup_regs
  import gup_pkg::*;
#(
  parameter int TILES = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // Host access
  input  logic [1:0]   req_tag,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic [1:0]   resp_tag,
  output logic [31:0]  resp_rdata,

  // Configuration and commands
  output logic [31:0]  cfg_beta,
  output logic [15:0]  cfg_sweeps,
  output logic [7:0]   cfg_run,
  output logic         cmd_start,
  output logic         cmd_abort,
  output logic         cmd_dump,
  output logic         seed_commit,
  output logic [3:0]   seed_tile,
  output logic [127:0] seed_words,
  output logic [8:0]   inj_armed_bank,
  output logic [38:0]  inj_mask,
  output logic [8:0]   ecc_clear,

  // State and events
  input  logic         busy,
  input  logic         waiting_go,
  input  logic         done_event,
  input  logic         drop_event,
  input  logic         limit_event,
  input  logic [15:0]  limit_count_add,
  input  logic         zero_seed_event,
  input  logic [31:0]  cycles,
  input  logic         cycles_valid,
  input  logic [8:0]   corr_event,
  input  logic [8:0]   uncorr_event,
  input  logic [143:0] ecc_counts,
  input  logic         inj_done,

  output logic [3:0]   status,
  output logic         irq
);

  localparam logic [8:0] STICKY_BITS = 9'b1_1110_1110;

  // Request stage
  logic [1:0]  seen_tag;
  logic        tag_changed;
  logic        access;
  logic [1:0]  access_tag;
  logic        access_write;
  logic [7:0]  offset;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_tag <= req_tag;
      tag_changed <= 1'b0;
      access <= 1'b0;
    end else begin
      seen_tag <= req_tag;
      tag_changed <= (req_tag != seen_tag);
      access <= (req_tag != seen_tag) && (req_tag != 2'd0);
    end
  end

  // The request fields are read only after a tag change, so they carry no reset
  always_ff @(posedge clk) begin
    access_tag <= req_tag;
    access_write <= req_write;
    offset <= req_addr;
    access_wdata <= req_wdata;
    access_wstrb <= req_wstrb;
  end

  // Access decode
  logic [31:0] byte_mask;
  logic        write_hit;

  assign byte_mask = {{8{access_wstrb[3]}}, {8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};
  assign write_hit = access & access_write;

  function automatic logic [31:0] merged(input logic [31:0] old);
    return (old & ~byte_mask) | (access_wdata & byte_mask);
  endfunction

  // Read-write registers
  logic [31:0] seed [4];
  logic [31:0] seed_tile_word;
  logic [31:0] inj_mask_word;
  logic [31:0] inj_ctrl_word;
  logic [8:0]  irq_enable;
  logic        inj_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_beta <= '0;
      cfg_sweeps <= '0;
      cfg_run <= '0;
      seed_tile_word <= '0;
      seed[0] <= '0;
      seed[1] <= '0;
      seed[2] <= '0;
      seed[3] <= '0;
      irq_enable <= '0;
      inj_mask_word <= '0;
      inj_ctrl_word <= '0;
    end else if (write_hit) begin
      case (offset)
        REG_BETA: begin
          cfg_beta <= merged(cfg_beta);
        end
        REG_SWEEPS: begin
          cfg_sweeps <= 16'(merged(32'(cfg_sweeps)));
        end
        REG_RUN: begin
          cfg_run <= 8'(merged(32'(cfg_run)));
        end
        REG_SEED_TILE: begin
          seed_tile_word <= merged(seed_tile_word) & 32'h0000_000F;
        end
        REG_SEED0: begin
          seed[0] <= merged(seed[0]);
        end
        REG_SEED0 + 8'h04: begin
          seed[1] <= merged(seed[1]);
        end
        REG_SEED0 + 8'h08: begin
          seed[2] <= merged(seed[2]);
        end
        REG_SEED0 + 8'h0C: begin
          seed[3] <= merged(seed[3]);
        end
        REG_IRQ_ENABLE: begin
          irq_enable <= 9'(merged(32'(irq_enable))) & STICKY_BITS;
        end
        REG_INJ_MASK: begin
          inj_mask_word <= merged(inj_mask_word);
        end
        REG_INJ_CTRL: begin
          inj_ctrl_word <= merged(inj_ctrl_word) & 32'h0000_0F7F;
        end
        default: begin
        end
      endcase
    end
  end

  assign seed_tile = seed_tile_word[3:0];
  assign seed_words = {seed[3], seed[2], seed[1], seed[0]};
  assign inj_mask = {inj_ctrl_word[6:0], inj_mask_word};

  // Injection arming
  // The banks see an arming one cycle late and report its write one cycle late. A done clears the arming
  // whose write it reports unless an INJ_CTRL write with byte strobe 3 (a new arming or disarming) was taken
  // in that cycle or the one before. Every bank is disarmed for one cycle after any INJ_CTRL write, so that
  // the bank of a new arming or of a new bank field starts with its taken flag clear, and in the cycle after a
  // done that clears the arming, so that no bank acts on an arming that has been used.
  logic inj_ctrl_write;
  logic inj_ctrl_update;
  logic inj_ctrl_written;
  logic inj_clear;

  assign inj_ctrl_write = write_hit && offset == REG_INJ_CTRL && access_wstrb[3];
  assign inj_ctrl_update = write_hit && offset == REG_INJ_CTRL && (access_wstrb[3] || access_wstrb[1]);
  assign inj_clear = inj_done && !inj_ctrl_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_armed <= 1'b0;
      inj_ctrl_written <= 1'b0;
    end else begin
      inj_ctrl_written <= inj_ctrl_write;
      if (inj_ctrl_write) begin
        inj_armed <= access_wdata[31];
      end else if (inj_clear) begin
        inj_armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_armed_bank <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        inj_armed_bank[k] <= inj_armed && !inj_ctrl_update && !inj_clear && inj_ctrl_word[11:8] == 4'(k);
      end
    end
  end

  // Commands
  logic commit_write;

  assign commit_write = write_hit && offset == REG_SEED_COMMIT && access_wstrb[0] && access_wdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
      cmd_dump <= 1'b0;
      seed_commit <= 1'b0;
      ecc_clear <= '0;
    end else begin
      cmd_start <= write_hit && offset == REG_CTRL && access_wstrb[0] && access_wdata[0];
      cmd_abort <= write_hit && offset == REG_CTRL && access_wstrb[0] && access_wdata[1];
      cmd_dump <= write_hit && offset == REG_CTRL && access_wstrb[0] && access_wdata[2];
      seed_commit <= commit_write && !busy;
      for (int k = 0; k < BANKS; k++) begin
        ecc_clear[k] <= write_hit && offset == REG_ECC_COUNT0 + 8'(4 * k);
      end
    end
  end

  // Sticky status bits, set by events and cleared by writing one
  logic [8:0] sticky;
  logic [8:0] sticky_set;
  logic [8:0] sticky_clear;

  always_comb begin
    sticky_set = '0;
    sticky_set[ST_DONE] = done_event;
    sticky_set[ST_CORRECTED] = |corr_event;
    sticky_set[ST_UNCORRECTABLE] = |uncorr_event;
    sticky_set[ST_ZERO_SEED] = zero_seed_event;
    sticky_set[ST_DROPPED] = drop_event;
    sticky_set[ST_LIMIT] = limit_event && limit_count_add != 16'd0;
    sticky_set[ST_SEED_REFUSED] = commit_write && busy;
  end

  assign sticky_clear = (write_hit && offset == REG_STATUS) ? 9'(access_wdata & byte_mask) & STICKY_BITS : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  logic [8:0] status_word;

  always_comb begin
    status_word = sticky;
    status_word[ST_BUSY] = busy;
    status_word[ST_WAIT_GO] = waiting_go;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= status_word[3:0];
      irq <= |(sticky & irq_enable);
    end
  end

  // Counters
  logic [31:0] cycles_word;
  logic [31:0] drop_count;
  logic [31:0] limit_count;
  logic [16:0] limit_low_sum;
  logic [16:0] limit_high_next;
  logic [31:0] limit_next;
  logic        drop_clear;
  logic        limit_clear;

  assign drop_clear = write_hit && offset == REG_DROP_COUNT;
  assign limit_clear = write_hit && offset == REG_LIMIT_COUNT;

  // The upper half is incremented beside the lower add and selected by its carry, to keep the
  // saturating sum inside one core cycle
  assign limit_low_sum = 17'(limit_count[15:0]) + 17'(limit_count_add);
  assign limit_high_next = 17'(limit_count[31:16]) + 17'd1;
  assign limit_next = {limit_low_sum[16] ? limit_high_next[15:0] : limit_count[31:16], limit_low_sum[15:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_word <= '0;
    end else if (cycles_valid) begin
      cycles_word <= cycles;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= 32'(drop_event);
    end else if (drop_event && drop_count != 32'hFFFF_FFFF) begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_count <= '0;
    end else if (limit_clear) begin
      limit_count <= limit_event ? 32'(limit_count_add) : 32'd0;
    end else if (limit_event) begin
      limit_count <= (limit_low_sum[16] && limit_high_next[16]) ? 32'hFFFF_FFFF : limit_next;
    end
  end

  // Read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (offset)
      REG_STATUS: begin
        read_word = 32'(status_word);
      end
      REG_IRQ_ENABLE: begin
        read_word = 32'(irq_enable);
      end
      REG_IRQ_STATUS: begin
        read_word = 32'(status_word & irq_enable);
      end
      REG_BETA: begin
        read_word = cfg_beta;
      end
      REG_SWEEPS: begin
        read_word = 32'(cfg_sweeps);
      end
      REG_RUN: begin
        read_word = 32'(cfg_run);
      end
      REG_TILES: begin
        read_word = 32'(TILES);
      end
      REG_SEED_TILE: begin
        read_word = seed_tile_word;
      end
      REG_SEED0: begin
        read_word = seed[0];
      end
      REG_SEED0 + 8'h04: begin
        read_word = seed[1];
      end
      REG_SEED0 + 8'h08: begin
        read_word = seed[2];
      end
      REG_SEED0 + 8'h0C: begin
        read_word = seed[3];
      end
      REG_CYCLES: begin
        read_word = cycles_word;
      end
      REG_DROP_COUNT: begin
        read_word = drop_count;
      end
      REG_INJ_MASK: begin
        read_word = inj_mask_word;
      end
      REG_INJ_CTRL: begin
        read_word = {inj_armed, inj_ctrl_word[30:0]};
      end
      REG_LIMIT_COUNT: begin
        read_word = limit_count;
      end
      default: begin
        for (int k = 0; k < BANKS; k++) begin
          if (offset == REG_ECC_COUNT0 + 8'(4 * k)) begin
            read_word = {8'd0, ecc_counts[16 * k + 8 +: 8], 8'd0, ecc_counts[16 * k +: 8]};
          end
        end
      end
    endcase
  end

  // Response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_tag <= 2'd0;
      resp_rdata <= '0;
    end else begin
      if (tag_changed) begin
        resp_tag <= access_tag;
      end
      if (access && !access_write) begin
        resp_rdata <= read_word;
      end
    end
  end

endmodule
