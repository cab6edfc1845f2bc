// Receive side of the time interleave engine: slot queue, STG0 FIFO and rx stream
//
// Every receive entry enters a two-deep queue in carrier order, either when its slot
// is accepted (its data comes back with the receive read) or as a zero carrier. The
// head leaves the queue with its data into a 128-word FIFO in STG0 port A, one entry a
// word as {tag, first, layer, carrier}, unless it was marked to be dropped. Words are
// read back one at a time into the rx output register, where rx_last is found by
// counting down the carriers of the block.
module time_il_receive
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  chip_config_t config_q,

  // Queue entries: {drop, tag, first, layer}
  input  logic         accept_push,
  input  logic [16:0]  accept_entry,
  input  logic         zero_push,
  input  logic [16:0]  zero_entry,
  input  logic         flush,
  input  logic         return_valid,
  input  logic [15:0]  return_data,
  output logic         queue_open,
  output logic         fifo_room,

  // STG0 port A
  output logic         stg0_enable,
  output logic         stg0_write,
  output logic [7:0]   stg0_address,
  output logic [31:0]  stg0_write_data,
  input  logic [31:0]  stg0_read_data,

  // Stream to soft_demap
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [15:0]  rx_carrier,
  output logic [1:0]   rx_layer,
  output logic         rx_first,
  output logic         rx_last,
  output symbol_tag_t  rx_tag
);

  // ---------------------------------------------------------------------------
  // Queue, head first
  // ---------------------------------------------------------------------------

  logic [1:0]  entry_valid;
  logic [1:0]  entry_zero;
  logic [16:0] entry [2];
  logic        pop;
  logic        pop_keep;
  logic [1:0]  shifted_valid;
  logic [1:0]  shifted_zero;
  logic [16:0] shifted [2];
  logic        push;
  logic        push_zero;
  logic [16:0] push_entry;
  logic        push_slot;

  // A return with no entry waiting belongs to a slot from before a stream reset
  assign pop = entry_valid[0] & (entry_zero[0] | return_valid);
  assign pop_keep = pop & ~entry[0][16];

  assign push = accept_push | zero_push;
  assign push_zero = zero_push;
  assign push_entry = zero_push ? zero_entry : accept_entry;

  always_comb begin
    shifted_valid = entry_valid;
    shifted_zero = entry_zero;
    shifted[0] = entry[0];
    shifted[1] = entry[1];
    if (pop) begin
      shifted_valid = {1'b0, entry_valid[1]};
      shifted_zero = {1'b0, entry_zero[1]};
      shifted[0] = entry[1];
    end
  end

  assign push_slot = shifted_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_zero <= '0;
      entry[0] <= '0;
      entry[1] <= '0;
    end else begin
      entry_valid <= shifted_valid;
      entry_zero <= shifted_zero | {2{flush}};
      entry[0] <= shifted[0];
      entry[1] <= shifted[1];
      if (push) begin
        entry_valid[push_slot] <= 1'b1;
        entry_zero[push_slot] <= push_zero | flush;
        entry[push_slot] <= push_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO occupancy
  // ---------------------------------------------------------------------------

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] fifo_count;
  logic [1:0] queue_kept;
  logic [8:0] committed;
  logic       read_issue;

  assign queue_kept = {1'b0, entry_valid[0] & ~entry[0][16]} + {1'b0, entry_valid[1] & ~entry[1][16]};
  assign committed = {1'b0, fifo_count} + {7'd0, queue_kept};
  assign queue_open = ~entry_valid[1];
  assign fifo_room = (committed < 9'd127);

  // ---------------------------------------------------------------------------
  // STG0 port A, writes first
  // ---------------------------------------------------------------------------

  logic [2:0] read_stage;
  logic       read_busy;

  assign read_busy = |read_stage;
  assign read_issue = ~pop_keep & (fifo_count != 8'd0) & ~rx_valid & ~read_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stg0_enable <= 1'b0;
      stg0_write <= 1'b0;
      stg0_address <= '0;
      stg0_write_data <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      read_stage <= '0;
    end else begin
      stg0_enable <= pop_keep | read_issue;
      stg0_write <= pop_keep;
      read_stage <= {read_stage[1:0], read_issue};
      if (pop_keep) begin
        stg0_address <= {1'b0, write_pointer};
        stg0_write_data <= {entry[0][15:0], entry_zero[0] ? 16'd0 : return_data};
        write_pointer <= write_pointer + 7'd1;
      end else if (read_issue) begin
        stg0_address <= {1'b0, read_pointer};
        read_pointer <= read_pointer + 7'd1;
      end
      fifo_count <= fifo_count + 8'(pop_keep) - 8'(read_issue);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // Carriers of a layer's block: segments times 96, doubled per mode step
  function automatic logic [12:0] block_carriers(input logic [3:0] segments, input logic [1:0] mode);
    logic [12:0] mode1_count;
    mode1_count = 13'({segments, 6'd0}) + 13'({segments, 5'd0});
    case (mode)
      2'd2: block_carriers = mode1_count << 1;
      2'd3: block_carriers = mode1_count << 2;
      default: block_carriers = mode1_count;
    endcase
  endfunction

  symbol_tag_t word_tag;
  logic        word_first;
  logic [1:0]  word_layer;
  logic [15:0] word_carrier;
  logic [3:0]  word_segments;
  logic [12:0] remaining;
  logic [12:0] remaining_next;

  assign word_tag = stg0_read_data[31:19];
  assign word_first = stg0_read_data[18];
  assign word_layer = stg0_read_data[17:16];
  assign word_carrier = stg0_read_data[15:0];

  always_comb begin
    case (word_layer)
      2'd1: word_segments = config_q.layer[1].segments;
      2'd2: word_segments = config_q.layer[2].segments;
      default: word_segments = config_q.layer[0].segments;
    endcase
  end

  assign remaining_next = word_first ? block_carriers(word_segments, config_q.mode) - 13'd1 : remaining - 13'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_carrier <= '0;
      rx_layer <= '0;
      rx_first <= 1'b0;
      rx_last <= 1'b0;
      rx_tag <= '0;
      remaining <= '0;
    end else if (read_stage[2]) begin
      rx_valid <= 1'b1;
      rx_carrier <= word_carrier;
      rx_layer <= word_layer;
      rx_first <= word_first;
      rx_last <= (remaining_next == 13'd0);
      rx_tag <= word_tag;
      remaining <= remaining_next;
    end else if (rx_ready) begin
      rx_valid <= 1'b0;
    end
  end

endmodule
