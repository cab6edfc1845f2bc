// Trellis step source of the Viterbi decoder: input queue and replay store
module viterbi_source (
  input  logic        clk,
  input  logic        rst_n,

  // Depunctured steps
  input  logic        step_valid,
  output logic        step_ready,
  input  logic [2:0]  step_soft_x,
  input  logic [2:0]  step_soft_y,
  input  logic [1:0]  step_erase,
  input  logic [1:0]  step_layer,
  input  logic        step_first,
  input  logic        step_last,
  input  logic [22:0] step_position,
  input  logic [3:0]  step_frame,
  input  logic        step_locked,

  // Block start
  input  logic        block_allowed,
  output logic        block_start,
  output logic [1:0]  block_layer,
  output logic [22:0] block_position,
  output logic [3:0]  block_frame,
  output logic        block_locked,
  output logic        block_output,

  // Steps towards the add-compare-select array
  output logic        source_valid,
  input  logic        source_ready,
  output logic [2:0]  source_soft_x,
  output logic [2:0]  source_soft_y,
  output logic [1:0]  source_erase,
  output logic        source_first,
  output logic        source_last,

  // Replay store, port B of STG0
  output logic        replay_enable,
  output logic        replay_write,
  output logic [7:0]  replay_address,
  output logic [31:0] replay_write_data,
  output logic [31:0] replay_write_mask,
  input  logic [31:0] replay_read_data
);

  // Every block first replays the last 128 steps of its layer from STG0 words
  // 128 + 32 * layer onwards, oldest first, and then passes on its own steps while
  // writing each of them over the oldest entry of the layer's ring. A step is one
  // byte, {x_erased, y_erased, soft_y[2:0], soft_x[2:0]}, four to a word with the
  // oldest in the lowest lane. Entries not written since reset replay as erased
  // steps, and a block whose layer has none written gives no output.

  // Input queue, two entries
  logic [1:0]  queue_count_q;
  logic [11:0] queue_q [2];
  logic [22:0] position_q;
  logic [3:0]  frame_q;
  logic        locked_q;
  logic        push;
  logic        pop;
  logic [11:0] queue_in;
  logic        head_valid;
  logic [2:0]  head_soft_x;
  logic [2:0]  head_soft_y;
  logic [1:0]  head_erase;
  logic [1:0]  head_layer;
  logic        head_first;
  logic        head_last;

  assign step_ready = ~queue_count_q[1];
  assign push = step_valid & ~queue_count_q[1];
  assign queue_in = {step_first, step_last, step_layer, step_erase, step_soft_y, step_soft_x};
  assign head_valid = queue_count_q != 2'd0;
  assign {head_first, head_last, head_layer, head_erase, head_soft_y, head_soft_x} = queue_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
    end else if (push && !pop) begin
      queue_count_q <= queue_count_q + 2'd1;
    end else if (pop && !push) begin
      queue_count_q <= queue_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_q[0] <= (queue_count_q == 2'd2) ? queue_q[1] : queue_in;
    end else if (push && (queue_count_q == 2'd0)) begin
      queue_q[0] <= queue_in;
    end
    if (push && (queue_count_q == (pop ? 2'd2 : 2'd1))) begin
      queue_q[1] <= queue_in;
    end
  end

  // The position and frame of a block travel with its first step only
  always_ff @(posedge clk) begin
    if (push && step_first) begin
      position_q <= step_position;
      frame_q <= step_frame;
      locked_q <= step_locked;
    end
  end

  // Layer rings: next entry to write and the number written since reset
  typedef enum logic [1:0] {
    IDLE = 2'd0,
    REPLAY = 2'd1,
    NEW = 2'd2
  } source_state_t;

  source_state_t state_q;
  logic [1:0]    layer_q;
  logic [6:0]    ring_next_q [3];
  logic [7:0]    ring_fill_q [3];
  logic [6:0]    ring_next;
  logic [7:0]    ring_fill;
  logic [6:0]    head_ring_next;
  logic [7:0]    head_ring_fill;
  logic          stored_layer;
  logic          consume;

  assign head_ring_next = (head_layer != 2'd3) ? ring_next_q[head_layer] : 7'd0;
  assign head_ring_fill = (head_layer != 2'd3) ? ring_fill_q[head_layer] : 8'd0;
  assign stored_layer = layer_q != 2'd3;
  assign ring_next = stored_layer ? ring_next_q[layer_q] : 7'd0;
  assign ring_fill = stored_layer ? ring_fill_q[layer_q] : 8'd0;
  assign consume = source_valid & source_ready;

  // Block control
  logic [6:0] replay_count_q;
  logic       replay_first_q;
  logic       replay_last_q;
  logic       start;
  logic       replay_step;
  logic       replay_done;
  logic       new_done;

  assign start = (state_q == IDLE) & head_valid & head_first & block_allowed;
  assign replay_step = (state_q == REPLAY) & consume;
  assign replay_done = replay_step & replay_last_q;
  assign new_done = (state_q == NEW) & consume & head_last;
  assign pop = ((state_q == NEW) & consume) | ((state_q == IDLE) & head_valid & ~head_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      layer_q <= 2'd0;
      replay_count_q <= 7'd0;
    end else begin
      if (start) begin
        state_q <= REPLAY;
        layer_q <= head_layer;
      end else if (replay_done) begin
        state_q <= NEW;
      end else if (new_done) begin
        state_q <= IDLE;
      end
      if (start) begin
        replay_count_q <= 7'd0;
      end else if (replay_step) begin
        replay_count_q <= replay_count_q + 7'd1;
      end
    end
  end

  // First and last replay steps, decoded one step ahead to keep the count
  // compare out of the step handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_first_q <= 1'b0;
      replay_last_q <= 1'b0;
    end else if (start) begin
      replay_first_q <= 1'b1;
      replay_last_q <= 1'b0;
    end else if (replay_step) begin
      replay_first_q <= 1'b0;
      replay_last_q <= replay_count_q == 7'd126;
    end
  end

  assign block_start = start;
  assign block_layer = head_layer;
  assign block_position = position_q;
  assign block_frame = frame_q;
  assign block_locked = locked_q;
  assign block_output = head_ring_fill != 8'd0;

  // Ring update as new steps pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int layer = 0; layer < 3; layer++) begin
        ring_next_q[layer] <= 7'd0;
        ring_fill_q[layer] <= 8'd0;
      end
    end else if ((state_q == NEW) && consume && stored_layer) begin
      ring_next_q[layer_q] <= ring_next + 7'd1;
      if (!ring_fill[7]) begin
        ring_fill_q[layer_q] <= ring_fill + 8'd1;
      end
    end
  end

  // Replay words: one in the lane buffer, the next held at the port's output
  logic [31:0] word_q;
  logic        word_valid_q;
  logic [1:0]  read_flight_q;
  logic        read_ready_q;
  logic [4:0]  read_word_q;
  logic [5:0]  reads_left_q;
  logic [1:0]  lane_q;
  logic        stale_q;
  logic [7:0]  next_filled;
  logic        word_end;
  logic        word_load;
  logic        read_next;
  logic        read_next_q;
  logic [7:0]  replay_byte;

  assign word_end = (lane_q == 2'd3) | replay_last_q;
  assign word_load = (state_q == REPLAY) & read_ready_q & (~word_valid_q | (consume & word_end));
  assign read_next = word_load & (reads_left_q != 6'd0);
  assign replay_byte = word_q[8 * lane_q +: 8];

  // Lane of the replayed entry, and whether it was never written since reset
  assign next_filled = {1'b0, replay_count_q} + 8'd1 + ring_fill;

  always_ff @(posedge clk) begin
    if (start) begin
      lane_q <= head_ring_next[1:0];
      stale_q <= ~head_ring_fill[7];
    end else if (replay_step) begin
      lane_q <= lane_q + 2'd1;
      stale_q <= ~next_filled[7];
    end
  end

  // The next word is read one cycle after a word is loaded. Its data still
  // arrives before four lanes have been used, and the read request then comes
  // from a register rather than from the step handshake.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
      read_flight_q <= 2'b00;
      read_ready_q <= 1'b0;
      read_next_q <= 1'b0;
      reads_left_q <= 6'd0;
      read_word_q <= 5'd0;
    end else begin
      read_next_q <= read_next;
      read_flight_q <= {read_flight_q[0], start | read_next_q};
      if (read_flight_q[1]) begin
        read_ready_q <= 1'b1;
      end else if (word_load) begin
        read_ready_q <= 1'b0;
      end
      if (word_load) begin
        word_valid_q <= 1'b1;
      end else if (replay_step && word_end) begin
        word_valid_q <= 1'b0;
      end
      if (start) begin
        read_word_q <= head_ring_next[6:2] + 5'd1;
      end else if (read_next_q) begin
        read_word_q <= read_word_q + 5'd1;
      end
      if (start) begin
        reads_left_q <= (head_ring_next[1:0] == 2'd0) ? 6'd31 : 6'd32;
      end else if (read_next) begin
        reads_left_q <= reads_left_q - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_q <= replay_read_data;
    end
  end

  // Steps out
  always_comb begin
    source_valid = 1'b0;
    source_soft_x = head_soft_x;
    source_soft_y = head_soft_y;
    source_erase = head_erase;
    source_first = 1'b0;
    source_last = head_last;
    if (state_q == REPLAY) begin
      source_valid = word_valid_q;
      source_soft_x = stale_q ? 3'd0 : replay_byte[2:0];
      source_soft_y = stale_q ? 3'd0 : replay_byte[5:3];
      source_erase = stale_q ? 2'b11 : replay_byte[7:6];
      source_first = replay_first_q;
      source_last = 1'b0;
    end else if (state_q == NEW) begin
      source_valid = head_valid;
    end
  end

  // Store port: replay reads, then one byte write for every new step
  logic        store_enable_q;
  logic        store_write_q;
  logic [7:0]  store_address_q;
  logic [31:0] store_data_q;
  logic [31:0] store_mask_q;
  logic        store_step;

  assign store_step = (state_q == NEW) & consume & stored_layer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable_q <= 1'b0;
      store_write_q <= 1'b0;
    end else begin
      store_enable_q <= start | read_next_q | store_step;
      store_write_q <= store_step;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      store_address_q <= {1'b1, head_layer, head_ring_next[6:2]};
    end else if (read_next_q) begin
      store_address_q <= {1'b1, layer_q, read_word_q};
    end else if (store_step) begin
      store_address_q <= {1'b1, layer_q, ring_next[6:2]};
    end
    if (store_step) begin
      store_data_q <= {4{head_erase, head_soft_y, head_soft_x}};
      store_mask_q <= 32'hFF << (8 * ring_next[1:0]);
    end
  end

  assign replay_enable = store_enable_q;
  assign replay_write = store_write_q;
  assign replay_address = store_address_q;
  assign replay_write_data = store_data_q;
  assign replay_write_mask = store_mask_q;

endmodule
