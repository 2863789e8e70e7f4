// Fabric unit: fill beat decode, drain beat assembly and the row reader for LINK and DUMP
//
// One fill beat is held at a time and decoded by type. LOAD rows go to the scheduler's
// write register while no sweep runs, HALO answers that carry the tag of the oldest open
// request go to their column's staging register, and a GO for the awaited run and
// sub-sweep starts it. A HALO answer waits in the fill register until one of the crossbar's
// staging registers is free. Everything else is accepted, dropped and flagged. On drain, a
// round robin serves the row reader (LINK and DUMP rows read back from the banks), the
// halo requests and the READY or DONE beat, so that none of them can starve the others.
module gup_fabric #(
  parameter int LINK_DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,

  input  logic               fill_valid,
  output logic               fill_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       fill_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               drain_valid,
  input  logic               drain_ready,
  output logic [255:0]       drain_data,

  // Scheduler state
  input  logic               busy,
  input  logic               waiting_go,
  input  logic [7:0]         run_number,
  input  logic [7:0]         subsweep_number,
  output logic               go,
  output logic               drop_event,

  // Halo answers
  input  logic               open_valid,
  input  logic [3:0]         open_tile,
  input  logic [2:0]         open_slot,
  input  logic [15:0]        open_seq,
  output logic               open_pop,
  output logic               halo_valid,
  input  logic               halo_taken,
  output logic [3:0]         halo_tile,
  output logic [2:0]         halo_slot,
  output logic [191:0]       halo_data,

  // LOAD rows
  output logic               load_valid,
  output logic [9:0]         load_link,
  output logic [1:0]         load_row,
  output logic [191:0]       load_data,
  input  logic               load_taken,

  // Row reader
  output logic               row_req_valid,
  output logic [9:0]         row_req_link,
  output logic [2:0][8:0]    row_req_bank,
  input  logic               row_req_taken,
  input  logic               row_elem_valid,
  input  logic [1:0]         row_elem_index,
  input  logic [63:0]        row_elem_data,
  input  logic               link_job_valid,
  input  logic [9:0]         link_job_link,
  output logic               link_job_ready,
  output logic               link_done,
  output logic               link_idle,
  input  logic               dump_start,
  output logic               dump_active,

  // Halo requests
  input  logic               halo_req_valid,
  output logic               halo_req_ready,
  input  logic [11:0]        halo_req_coords,
  input  logic [1:0]         halo_req_dir,
  input  logic               halo_req_column,
  input  logic [1:0]         halo_req_index,
  input  logic [15:0]        halo_req_seq,

  // READY and DONE
  input  logic               ctrl_valid,
  input  logic               ctrl_done,
  output logic               ctrl_taken
);

  import gup_pkg::*;

  localparam int LINK_BITS = $clog2(LINK_DEPTH);

  // Port handshakes
  // The port reset asserts asynchronously, so fill_ready and drain_valid fall as soon as rst_n
  // does and no beat is exchanged at the edge that resets the logic behind them.
  logic fill_ready_q;
  logic drain_valid_q;

  assign fill_ready = fill_ready_q && port_rst_n;
  assign drain_valid = drain_valid_q && port_rst_n;

  // Fill holding register
  // The tag is compared with the oldest open request as the beat is taken, and only the result is
  // kept. Only a taken answer moves the sequence number, and a new run number comes with a START,
  // when no request is open, so the result holds for as long as the beat is held.
  logic         fill_held;
  logic [223:0] fill_beat;
  logic         fill_tag_match;
  logic         fill_release;
  logic         fill_accept;

  assign fill_accept = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
      fill_ready_q <= 1'b0;
    end else begin
      if (fill_accept) begin
        fill_held <= 1'b1;
      end else if (fill_release) begin
        fill_held <= 1'b0;
      end
      fill_ready_q <= !fill_accept && (!fill_held || fill_release);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      fill_beat <= {fill_data[255:224], fill_data[191:0]};
      fill_tag_match <= (fill_data[199:192] == run_number) && (fill_data[215:200] == open_seq);
    end
  end

  // Fill decode
  logic [31:0] fill_header;
  logic [3:0]  fill_type;
  logic        halo_match;
  logic        go_match;
  logic        drop;
  logic        load_started;

  assign fill_header = fill_beat[223:192];
  assign fill_type = fill_header[3:0];
  assign halo_match = open_valid && fill_tag_match;
  assign go_match = waiting_go && (fill_header[23:16] == run_number) && (fill_header[31:24] == subsweep_number);

  assign load_link = fill_header[15:6];
  assign load_row = fill_header[5:4];
  assign load_data = fill_beat[191:0];
  assign halo_tile = open_tile;
  assign halo_slot = open_slot;
  assign halo_data = fill_beat[191:0];

  always_comb begin
    load_valid = 1'b0;
    halo_valid = 1'b0;
    open_pop = 1'b0;
    go = 1'b0;
    drop = 1'b0;
    fill_release = 1'b0;
    if (fill_held) begin
      case (fill_type)
        BEAT_LOAD: begin
          if ((busy && !load_started) || fill_header[5:4] == 2'd3) begin
            drop = 1'b1;
          end else begin
            load_valid = 1'b1;
            fill_release = load_taken;
          end
        end
        BEAT_HALO: begin
          if (!halo_match) begin
            drop = 1'b1;
          end else begin
            halo_valid = 1'b1;
            open_pop = halo_taken;
            fill_release = halo_taken;
          end
        end
        BEAT_GO: begin
          if (go_match) begin
            go = 1'b1;
            fill_release = 1'b1;
          end else begin
            drop = 1'b1;
          end
        end
        default: begin
          drop = 1'b1;
        end
      endcase
      if (drop) begin
        fill_release = 1'b1;
      end
    end
  end

  // A LOAD row already handed to the scheduler finishes even if a start arrives meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      load_started <= 1'b0;
    end else begin
      drop_event <= drop;
      load_started <= load_valid && !load_taken;
    end
  end

  // Written-back links waiting for their LINK beats
  logic [9:0]           link_fifo [LINK_DEPTH];
  logic [LINK_BITS-1:0] link_head;
  logic [LINK_BITS-1:0] link_tail;
  logic [LINK_BITS:0]   link_count;
  logic                 link_pop;
  logic [1:0]           link_row;

  assign link_job_ready = (link_count != (LINK_BITS + 1)'(LINK_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_head <= '0;
      link_tail <= '0;
      link_count <= '0;
    end else begin
      if (link_job_valid) begin
        link_tail <= link_tail + 1'b1;
      end
      if (link_pop) begin
        link_head <= link_head + 1'b1;
      end
      link_count <= link_count + (LINK_BITS + 1)'(link_job_valid) - (LINK_BITS + 1)'(link_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (link_job_valid) begin
      link_fifo[link_tail] <= link_job_link;
    end
  end

  // Row reader
  // Two row reads can be open at once, so a link's three rows are read back to back instead of
  // one per bank round trip. Requests are spaced three cycles apart because the crossbar returns
  // one row element a cycle, so the elements of consecutive rows arrive in order and never meet.
  // A row claims its read entry when it is loaded into the request register, which also holds the
  // row's three banks, so the scheduler's bank check starts from flops.
  localparam int ROW_SPACING = 3;

  logic [9:0]       dump_link;
  logic [1:0]       dump_row;
  logic             dump_issuing;
  logic [1:0]       spacing;
  logic [1:0]       read_busy;
  logic [1:0]       read_full;
  logic [1:0]       read_dump;
  logic [1:0]       read_last;
  logic [9:0]       read_link [2];
  logic [1:0]       read_row  [2];
  logic [191:0]     read_data [2];
  logic             issue_entry;
  logic             row_load;
  logic [9:0]       next_link;
  logic [1:0]       next_row;
  logic [1:0]       next_rotation;
  logic             row_req_held;
  logic             fill_entry;
  logic             send_entry;
  logic             row_beat_valid;
  logic [255:0]     row_beat_data;
  logic             row_beat_link_last;
  logic             row_beat_dump_last;
  logic             row_beat_take;

  assign row_load = (!row_req_held || row_req_taken) && !read_busy[issue_entry] && (dump_issuing || (link_count != '0));
  assign next_link = dump_issuing ? dump_link : link_fifo[link_head];
  assign next_row = dump_issuing ? dump_row : link_row;
  assign next_rotation = rotation_of(next_link[9:2]);
  assign link_pop = row_load && !dump_issuing && (link_row == 2'd2);
  assign row_req_valid = row_req_held && (spacing == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_req_held <= 1'b0;
    end else if (row_load) begin
      row_req_held <= 1'b1;
    end else if (row_req_taken) begin
      row_req_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      row_req_link <= next_link;
      for (int e = 0; e < 3; e++) begin
        row_req_bank[e] <= 9'(1) << bank_of(next_row, 2'(e), next_rotation);
      end
    end
  end

  // Finished rows leave in read order
  assign row_beat_valid = read_full[send_entry];
  assign row_beat_link_last = !read_dump[send_entry] && read_last[send_entry];
  assign row_beat_dump_last = read_dump[send_entry] && read_last[send_entry];

  always_comb begin
    if (read_dump[send_entry]) begin
      row_beat_data = {8'd0, 8'd0, read_link[send_entry], read_row[send_entry], BEAT_DUMP, 32'd0, read_data[send_entry]};
    end else begin
      row_beat_data = {subsweep_number, run_number, read_link[send_entry], read_row[send_entry], BEAT_LINK, 32'd0,
                       read_data[send_entry]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_link <= '0;
      dump_row <= '0;
      dump_issuing <= 1'b0;
      link_row <= '0;
      spacing <= '0;
      read_busy <= '0;
      read_full <= '0;
      read_dump <= '0;
      read_last <= '0;
      issue_entry <= 1'b0;
      fill_entry <= 1'b0;
      send_entry <= 1'b0;
    end else begin
      if (dump_start && !dump_active) begin
        dump_issuing <= 1'b1;
        dump_link <= '0;
        dump_row <= '0;
      end

      if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end

      if (row_req_taken) begin
        spacing <= 2'(ROW_SPACING - 1);
      end

      if (row_load) begin
        issue_entry <= !issue_entry;
        read_busy[issue_entry] <= 1'b1;
        read_dump[issue_entry] <= dump_issuing;
        if (dump_issuing) begin
          read_last[issue_entry] <= (dump_link == 10'(LINKS - 1)) && (dump_row == 2'd2);
          if (dump_row == 2'd2) begin
            dump_row <= '0;
            dump_link <= dump_link + 10'd1;
            if (dump_link == 10'(LINKS - 1)) begin
              dump_issuing <= 1'b0;
            end
          end else begin
            dump_row <= dump_row + 2'd1;
          end
        end else begin
          read_last[issue_entry] <= (link_row == 2'd2);
          link_row <= (link_row == 2'd2) ? 2'd0 : link_row + 2'd1;
        end
      end

      // The elements of a row return in order, so element 2 completes it
      if (row_elem_valid) begin
        if (row_elem_index == 2'd2) begin
          read_full[fill_entry] <= 1'b1;
          fill_entry <= !fill_entry;
        end
      end

      if (row_beat_take) begin
        read_full[send_entry] <= 1'b0;
        read_busy[send_entry] <= 1'b0;
        send_entry <= !send_entry;
      end
    end
  end

  // Row address and data
  always_ff @(posedge clk) begin
    if (row_load) begin
      read_link[issue_entry] <= next_link;
      read_row[issue_entry] <= next_row;
    end
    // Constant selects only: Yosys read the variable part-select into an array entry as element 0 alone
    for (int entry = 0; entry < 2; entry++) begin
      for (int element = 0; element < 3; element++) begin
        if (row_elem_valid && fill_entry == 1'(entry) && row_elem_index == 2'(element)) begin
          read_data[entry][64 * element +: 64] <= row_elem_data;
        end
      end
    end
  end

  // Drain arbitration
  logic [1:0]   drain_last;
  logic         drain_load;
  logic [2:0]   source_valid;
  logic [1:0]   source_pick;
  logic         source_found;
  logic         drain_link_last;
  logic         drain_dump_last;
  logic [255:0] halo_req_beat;
  logic [255:0] ctrl_beat;

  assign halo_req_beat = {subsweep_number, 3'd0, halo_req_dir, halo_req_coords, halo_req_index, halo_req_column,
                          BEAT_HALO_REQ, 8'd0, halo_req_seq, run_number, 192'd0};
  assign ctrl_beat = {subsweep_number, run_number, 12'd0, ctrl_done ? BEAT_DONE : BEAT_READY, 32'd0, 192'd0};
  assign source_valid = {ctrl_valid, halo_req_valid, row_beat_valid};
  // A new beat is loaded only into an empty output register, so drain_ready drives nothing but that
  // register's valid and the completion flags. This keeps the port inside its input budget and
  // halves the drain rate, which stays well above the traffic of a sub-sweep.
  assign drain_load = !drain_valid_q;

  always_comb begin
    source_found = 1'b0;
    source_pick = '0;
    for (int k = 1; k <= 3; k++) begin
      if (!source_found && source_valid[(int'(drain_last) + k) % 3]) begin
        source_found = 1'b1;
        source_pick = 2'((int'(drain_last) + k) % 3);
      end
    end
    row_beat_take = drain_load && source_found && (source_pick == 2'd0);
    halo_req_ready = drain_load && source_found && (source_pick == 2'd1);
    ctrl_taken = drain_load && source_found && (source_pick == 2'd2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_last <= '0;
      drain_valid_q <= 1'b0;
      drain_link_last <= 1'b0;
      drain_dump_last <= 1'b0;
      link_done <= 1'b0;
      dump_active <= 1'b0;
    end else begin
      link_done <= drain_valid && drain_ready && drain_link_last;
      if (dump_start) begin
        dump_active <= 1'b1;
      end else if (drain_valid && drain_ready && drain_dump_last) begin
        dump_active <= 1'b0;
      end
      if (drain_ready) begin
        drain_valid_q <= 1'b0;
      end
      if (drain_load) begin
        drain_valid_q <= source_found;
        drain_link_last <= row_beat_take && row_beat_link_last;
        drain_dump_last <= row_beat_take && row_beat_dump_last;
        if (source_found) begin
          drain_last <= source_pick;
        end
      end
    end
  end

  // The output data register is cleared by reset. Without a reset, every beat type writes a 1 to bit 227,
  // so synthesis made that bit a constant while the RTL register starts unknown, and the netlist no longer
  // matched the RTL at that output (RTL comparison of top run 5). Cleared, the port reads zero until the
  // first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_data <= '0;
    end else if (row_beat_take) begin
      drain_data <= row_beat_data;
    end else if (halo_req_ready) begin
      drain_data <= halo_req_beat;
    end else if (ctrl_taken) begin
      drain_data <= ctrl_beat;
    end
  end

  assign link_idle = (link_count == '0) && (read_busy == '0) && !(drain_valid_q && drain_link_last);

endmodule
