// Tile link port: receive buffer, configuration words and the up queue
//
// Chunk elements land in five slots by slot number, in any order, and RECV takes the current slot's
// words in list order, freeing the slot after the sixth. Slots are freed in order from slot 0 after
// START, so a count and a slot pointer stand for the FREE words still to send. Up words leave with
// FREE first, then WB and DONE in push order, one more possibly after up_ready falls.
module gup_link_port
  import gup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dn_valid,
  input  logic [2:0]  dn_type,
  input  logic [2:0]  dn_slot,
  input  logic [1:0]  dn_elem,
  input  logic [63:0] dn_data,
  output logic        up_valid,
  input  logic        up_ready,
  output logic [1:0]  up_kind,
  output logic [31:0] up_data,
  output logic        start,
  output logic [31:0] beta,
  output logic        seed_valid,
  output logic [1:0]  seed_index,
  output logic [31:0] seed_word,
  output logic        recv_ready,
  input  logic        recv_take,
  output logic [31:0] recv_data,
  output logic [2:0]  queue_free,
  input  logic        queue_push,
  input  logic        queue_done,
  input  logic [31:0] queue_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WORDS_PER_SLOT = 6;

  // Down input registers
  logic        down_valid;
  logic [2:0]  down_type;
  logic [2:0]  down_slot;
  logic [1:0]  down_elem;
  logic [63:0] down_data;
  logic        up_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
      up_ready_q <= 1'b0;
    end else begin
      down_valid <= dn_valid;
      up_ready_q <= up_ready;
    end
  end

  always_ff @(posedge clk) begin
    down_type <= dn_type;
    down_slot <= dn_slot;
    down_elem <= dn_elem;
    down_data <= dn_data;
  end

  // Configuration words
  logic is_beta;

  assign is_beta = down_valid && down_type == DN_BETA;
  assign start = down_valid && down_type == DN_START;
  assign seed_valid = down_valid && down_type == DN_SEED;
  assign seed_index = down_elem;
  assign seed_word = down_data[31:0];

  always_ff @(posedge clk) begin
    if (is_beta)
      beta <= down_data[31:0];
  end

  // Chunk write stage, one-hot element enables registered because each drives 64 bits
  localparam int ELEMENTS = 3 * SLOTS;

  logic [ELEMENTS-1:0] write_element;
  logic [63:0]         write_data;

  always_ff @(posedge clk) begin
    for (int k = 0; k < ELEMENTS; k++) begin
      if (!rst_n)
        write_element[k] <= 1'b0;
      else
        write_element[k] <= down_valid && down_type == DN_CHUNK && down_slot == 3'(k / 3) && down_elem == 2'(k % 3);
    end
  end

  always_ff @(posedge clk) begin
    write_data <= down_data;
  end

  // Receive buffer, element k = 3 * slot + element
  logic [63:0]         buffer [ELEMENTS];
  logic [ELEMENTS-1:0] arrived;
  logic [ELEMENTS-1:0] arrived_next;
  logic [SLOTS-1:0]    slot_full_next;
  logic [SLOTS-1:0]    release_slot;

  always_ff @(posedge clk) begin
    for (int k = 0; k < ELEMENTS; k++) begin
      if (write_element[k])
        buffer[k] <= write_data;
    end
  end

  always_comb begin
    for (int k = 0; k < ELEMENTS; k++) begin
      arrived_next[k] = (arrived[k] && !start && !release_slot[k / 3]) || write_element[k];
    end
    for (int n = 0; n < SLOTS; n++) begin
      slot_full_next[n] = arrived_next[3 * n] && arrived_next[3 * n + 1] && arrived_next[3 * n + 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      arrived <= '0;
    else
      arrived <= arrived_next;
  end

  // Take side, advanced at issue
  logic [2:0] take_slot;
  logic [2:0] take_word;
  logic [2:0] following_slot;
  logic       take_last;

  assign following_slot = (take_slot == 3'(SLOTS - 1)) ? 3'd0 : take_slot + 3'd1;
  assign take_last = take_word == 3'(WORDS_PER_SLOT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      take_slot <= 3'd0;
      take_word <= 3'd0;
    end else if (recv_take) begin
      if (take_last) begin
        take_word <= 3'd0;
        take_slot <= following_slot;
      end else begin
        take_word <= take_word + 3'd1;
      end
    end
  end

  // Slot ready flag, registered so that the stall test in the sequencer starts from a flop
  always_ff @(posedge clk) begin
    if (!rst_n || start)
      recv_ready <= 1'b0;
    else if (recv_take && take_last)
      recv_ready <= slot_full_next[following_slot];
    else
      recv_ready <= slot_full_next[take_slot];
  end

  // Read side, one cycle behind the take side, with a one-hot word select as in the register file
  localparam int WORDS = WORDS_PER_SLOT * SLOTS;

  logic             read_valid;
  logic             read_last;
  logic [2:0]       read_slot;
  logic [WORDS-1:0] read_select;
  logic [31:0]      read_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= recv_take;
  end

  always_ff @(posedge clk) begin
    read_last <= take_last;
    read_slot <= take_slot;
    for (int w = 0; w < WORDS; w++) begin
      read_select[w] <= take_slot == 3'(w / WORDS_PER_SLOT) && take_word == 3'(w % WORDS_PER_SLOT);
    end
  end

  always_comb begin
    read_data = 32'd0;
    for (int w = 0; w < WORDS; w++) begin
      if (w % 2 == 1)
        read_data = read_data | ({32{read_select[w]}} & buffer[w / 2][63:32]);
      else
        read_data = read_data | ({32{read_select[w]}} & buffer[w / 2][31:0]);
    end
  end

  always_ff @(posedge clk) begin
    recv_data <= read_data;
  end

  for (genvar n = 0; n < SLOTS; n++) begin : g_release
    assign release_slot[n] = read_valid && read_last && read_slot == 3'(n);
  end

  // Freed slots waiting to be reported
  logic [2:0] free_count;
  logic [2:0] free_slot;
  logic       send_free;
  logic       send_queue;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      free_count <= 3'd0;
      free_slot <= 3'd0;
    end else begin
      free_count <= free_count + 3'(|release_slot) - 3'(send_free);
      if (send_free)
        free_slot <= (free_slot == 3'(SLOTS - 1)) ? 3'd0 : free_slot + 3'd1;
    end
  end

  // WB and DONE queue
  logic [32:0]                  queue [QUEUE_DEPTH];
  logic [32:0]                  queue_word;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_tail] <= {queue_done, queue_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 2'd1;
      if (send_queue)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(send_queue);
    end
  end

  assign queue_free = 3'(QUEUE_DEPTH) - queue_count;
  assign queue_word = queue[queue_head];

  // Up output registers
  assign send_free = up_ready_q && free_count != 3'd0;
  assign send_queue = up_ready_q && free_count == 3'd0 && queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      up_kind <= UP_WB;
      up_data <= 32'd0;
    end else begin
      up_valid <= send_free | send_queue;
      if (send_free) begin
        up_kind <= UP_FREE;
        up_data <= {29'd0, free_slot};
      end else if (send_queue) begin
        up_kind <= queue_word[32] ? UP_DONE : UP_WB;
        up_data <= queue_word[31:0];
      end
    end
  end

endmodule
