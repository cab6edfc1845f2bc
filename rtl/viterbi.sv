// K=7 Viterbi decoder: block replay, folded add-compare-select, two-pointer traceback
module viterbi
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Depunctured trellis steps
  input  logic         step_valid,
  output logic         step_ready,
  input  logic [2:0]   step_soft_x,
  input  logic [2:0]   step_soft_y,
  input  logic [1:0]   step_erase,
  input  logic [1:0]   step_layer,
  input  logic         step_first,
  input  logic         step_last,
  input  logic [22:0]  step_position,
  input  logic [3:0]   step_frame,
  input  logic         step_locked,
  input  chip_config_t config_q,

  // Decoded bits
  output logic         decoded_valid,
  output logic         decoded_bit,
  output logic [1:0]   decoded_layer,
  output logic         decoded_first,
  output logic [22:0]  decoded_position,
  output logic [3:0]   decoded_frame,
  output logic         decoded_locked,
  output logic         busy_cycle,

  // Replay store, port B of STG0
  output logic         replay_enable,
  output logic         replay_write,
  output logic [7:0]   replay_address,
  output logic [31:0]  replay_write_data,
  output logic [31:0]  replay_write_mask,
  input  logic [31:0]  replay_read_data,

  // Memory BIST of SRV0 and SRV1
  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  output logic [1:0]   bist_fail
);

  // A block replays the last 128 steps of its layer and then takes its own steps,
  // one every 64/ACS_UNITS cycles, starting from equal path metrics. The decisions
  // of each cycle go to SRV0 or SRV1 at the step's address in a ring of 256 steps.
  // At the end of every 64 steps from the third sub-block on, and at the end of
  // the block, a traceback is requested, so a block's output is the 64 steps
  // before it and all its own steps but the last 64.

  localparam int PHASES = 64 / ACS_UNITS;

  // Step source
  logic        block_allowed;
  logic        block_start;
  logic [1:0]  block_layer;
  logic [22:0] block_position;
  logic [3:0]  block_frame;
  logic        block_locked;
  logic        block_output;
  logic        source_valid;
  logic        source_ready;
  logic [2:0]  source_soft_x;
  logic [2:0]  source_soft_y;
  logic [1:0]  source_erase;
  logic        source_first;
  logic        source_last;

  viterbi_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .step_valid(step_valid),
    .step_ready(step_ready),
    .step_soft_x(step_soft_x),
    .step_soft_y(step_soft_y),
    .step_erase(step_erase),
    .step_layer(step_layer),
    .step_first(step_first),
    .step_last(step_last),
    .step_position(step_position),
    .step_frame(step_frame),
    .step_locked(step_locked),
    .block_allowed(block_allowed),
    .block_start(block_start),
    .block_layer(block_layer),
    .block_position(block_position),
    .block_frame(block_frame),
    .block_locked(block_locked),
    .block_output(block_output),
    .source_valid(source_valid),
    .source_ready(source_ready),
    .source_soft_x(source_soft_x),
    .source_soft_y(source_soft_y),
    .source_erase(source_erase),
    .source_first(source_first),
    .source_last(source_last),
    .replay_enable(replay_enable),
    .replay_write(replay_write),
    .replay_address(replay_address),
    .replay_write_data(replay_write_data),
    .replay_write_mask(replay_write_mask),
    .replay_read_data(replay_read_data)
  );

  // Output block tags, two slots used in turn by blocks that give output. A slot
  // stays busy until the first bit of its block has left.
  logic        slot_next_q;
  logic [1:0]  slot_busy_q;
  logic [1:0]  slot_layer_q [2];
  logic [22:0] slot_position_q [2];
  logic [3:0]  slot_frame_q [2];
  logic        slot_locked_q [2];
  logic        block_output_q;
  logic        block_slot_q;
  logic        emit_valid;
  logic        emit_bit;
  logic        emit_first;
  logic        emit_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_next_q <= 1'b0;
      slot_busy_q <= 2'b00;
      block_output_q <= 1'b0;
      block_slot_q <= 1'b0;
    end else begin
      if (block_start) begin
        block_output_q <= block_output;
        block_slot_q <= slot_next_q;
      end
      if (block_start && block_output) begin
        slot_next_q <= ~slot_next_q;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (block_start && block_output && (slot_next_q == 1'(slot))) begin
          slot_busy_q[slot] <= 1'b1;
        end else if (emit_valid && emit_first && (emit_slot == 1'(slot))) begin
          slot_busy_q[slot] <= 1'b0;
        end
      end
    end
  end

  // Output position: 64 steps before the block's first step. When that lies
  // before the frame start, the frame length 204 * Ibits of the block's layer is
  // added while the block replays, one term a cycle: 204 * Ibits of a QPSK
  // segment for every segment and every two bits of a point.
  typedef enum logic [1:0] {
    ADJUST_IDLE = 2'd0,
    ADJUST_LOAD = 2'd1,
    ADJUST_SUM = 2'd2
  } adjust_state_t;

  adjust_state_t adjust_state_q;
  logic [1:0]    adjust_layer_q;
  logic          adjust_slot_q;
  logic [5:0]    adjust_count_q;
  logic [23:0]   adjust_position_q;
  logic          adjust_done;
  layer_config_t adjust_config;
  logic [15:0]   segment_frame_bits;
  logic [17:0]   frame_term;
  logic [1:0]    point_pairs;

  assign adjust_config = config_q.layer[adjust_layer_q];
  assign adjust_done = (adjust_state_q == ADJUST_SUM) & (adjust_count_q == 6'd0);

  always_comb begin
    case (adjust_config.rate)
      RATE_2_3: segment_frame_bits = 16'd26112;
      RATE_3_4: segment_frame_bits = 16'd29376;
      RATE_5_6: segment_frame_bits = 16'd32640;
      RATE_7_8: segment_frame_bits = 16'd34272;
      default: segment_frame_bits = 16'd19584;
    endcase
    case (adjust_config.modulation)
      MOD_16QAM: point_pairs = 2'd2;
      MOD_64QAM: point_pairs = 2'd3;
      default: point_pairs = 2'd1;
    endcase
    case (config_q.mode)
      2'd2: frame_term = {1'b0, segment_frame_bits, 1'b0};
      2'd3: frame_term = {segment_frame_bits, 2'b00};
      default: frame_term = {2'b00, segment_frame_bits};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust_state_q <= ADJUST_IDLE;
      adjust_layer_q <= 2'd0;
      adjust_slot_q <= 1'b0;
      adjust_count_q <= 6'd0;
    end else if (block_start && block_output) begin
      adjust_state_q <= ADJUST_LOAD;
      adjust_layer_q <= block_layer;
      adjust_slot_q <= slot_next_q;
    end else if (adjust_state_q == ADJUST_LOAD) begin
      adjust_state_q <= ADJUST_SUM;
      adjust_count_q <= adjust_position_q[23] ? 6'(adjust_config.segments * point_pairs) : 6'd0;
    end else if (adjust_done) begin
      adjust_state_q <= ADJUST_IDLE;
    end else if (adjust_state_q == ADJUST_SUM) begin
      adjust_count_q <= adjust_count_q - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      adjust_position_q <= {1'b0, block_position} - 24'd64;
    end else if ((adjust_state_q == ADJUST_SUM) && (adjust_count_q != 6'd0)) begin
      adjust_position_q <= adjust_position_q + {6'd0, frame_term};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (block_start && block_output && (slot_next_q == 1'(slot))) begin
        slot_layer_q[slot] <= block_layer;
        slot_frame_q[slot] <= (block_position < 23'd64) ? block_frame - 4'd1 : block_frame;
        slot_locked_q[slot] <= block_locked;
      end
      if (adjust_done && (adjust_slot_q == 1'(slot))) begin
        slot_position_q[slot] <= adjust_position_q[22:0];
      end
    end
  end

  // Step buffer of two entries. Its ready comes from a register, so the array's
  // load decision, which fans out widely, stays out of the source's replay logic.
  logic [1:0]  buffer_count_q;
  logic [9:0]  buffer_q [2];
  logic [9:0]  buffer_in;
  logic        buffer_push;
  logic        issue_valid;
  logic [2:0]  issue_soft_x;
  logic [2:0]  issue_soft_y;
  logic [1:0]  issue_erase;
  logic        issue_first;
  logic        issue_last;
  logic        load;

  assign source_ready = ~buffer_count_q[1];
  assign buffer_push = source_valid & ~buffer_count_q[1];
  assign buffer_in = {source_first, source_last, source_erase, source_soft_y, source_soft_x};
  assign issue_valid = buffer_count_q != 2'd0;
  assign {issue_first, issue_last, issue_erase, issue_soft_y, issue_soft_x} = buffer_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count_q <= 2'd0;
    end else if (buffer_push && !load) begin
      buffer_count_q <= buffer_count_q + 2'd1;
    end else if (load && !buffer_push) begin
      buffer_count_q <= buffer_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      buffer_q[0] <= (buffer_count_q == 2'd2) ? buffer_q[1] : buffer_in;
    end else if (buffer_push && (buffer_count_q == 2'd0)) begin
      buffer_q[0] <= buffer_in;
    end
    if (buffer_push && (buffer_count_q == (load ? 2'd2 : 2'd1))) begin
      buffer_q[1] <= buffer_in;
    end
  end

  // A block starts only once the buffer has drained, so the last request of the
  // block before still sees that block's slot and output flag
  assign block_allowed = ~slot_busy_q[slot_next_q] & (buffer_count_q == 2'd0);

  // Step issue into the add-compare-select array
  logic        acs_active;
  logic [1:0]  acs_phase;
  logic [14:0] step_index_q;
  logic        index_at_end_q;
  logic [6:0]  tail_length_q;
  logic [7:0]  ring_address_q;
  logic [7:0]  step_address_q;
  logic        request_sent_q;
  logic [14:0] step_index;
  logic [5:0]  next_low;
  logic        sub_block_end;
  logic        block_end;
  logic        request_needed;
  logic        request_ready;
  logic        write_hazard;
  logic        acs_free;
  logic        clear;

  assign acs_free = ~acs_active | (acs_phase == 2'(PHASES - 1));

  // A sub-block ends on step 64i + 63 for i of 2 or more. Whether the step
  // after the last one loaded ends a sub-block, and the tail length if it ends
  // the block, are decoded when that last step loads.
  assign step_index = issue_first ? 15'd0 : step_index_q + 15'd1;
  assign next_low = step_index[5:0] + 6'd1;
  assign sub_block_end = ~issue_first & index_at_end_q;
  assign block_end = issue_last & ~sub_block_end;
  assign request_needed = block_output_q & (sub_block_end | block_end);

  // The first step of a block waits for an idle array, and the metrics are
  // cleared in every idle cycle in which that step is offered. The clear never
  // meets a metric update and does not wait for the overwrite check.
  assign load = issue_valid & acs_free & ~(issue_first & acs_active) & ~write_hazard & ~(request_needed & ~request_ready);
  assign clear = issue_valid & issue_first & ~acs_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_index_q <= 15'd0;
      index_at_end_q <= 1'b0;
      tail_length_q <= 7'd0;
      ring_address_q <= 8'd0;
      step_address_q <= 8'd0;
      request_sent_q <= 1'b0;
    end else begin
      if (load) begin
        step_index_q <= step_index;
        index_at_end_q <= (step_index[5:0] == 6'd62) & (|step_index[14:7]);
        tail_length_q <= {1'b0, next_low} + 7'd1;
        ring_address_q <= ring_address_q + 8'd1;
        step_address_q <= ring_address_q;
      end
      if (block_start) begin
        request_sent_q <= 1'b0;
      end else if (load && request_needed) begin
        request_sent_q <= 1'b1;
      end
    end
  end

  logic [ACS_UNITS-1:0] decisions;
  logic                 best_valid;
  logic [5:0]           best_state;

  viterbi_acs u_acs (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .soft_x(issue_soft_x),
    .soft_y(issue_soft_y),
    .erase(issue_erase),
    .clear(clear),
    .rank(request_needed),
    .active(acs_active),
    .phase(acs_phase),
    .decisions(decisions),
    .best_valid(best_valid),
    .best_state(best_state)
  );

  assign busy_cycle = acs_active;

  // Survivor writes, straight from registers
  logic [ACS_UNITS-1:0] decision_q;
  logic [1:0]           survivor_write_q;
  logic [7:0]           survivor_address_q;
  logic [31:0]          survivor_mask_q;
  logic [31:0]          survivor_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_write_q <= 2'b00;
    end else if (PHASES == 1) begin
      survivor_write_q <= {2{acs_active}};
    end else begin
      survivor_write_q <= {acs_active & acs_phase[0], acs_active & ~acs_phase[0]};
    end
  end

  always_ff @(posedge clk) begin
    decision_q <= decisions;
    survivor_address_q <= step_address_q;
    survivor_mask_q <= (PHASES == 4 && acs_phase[1]) ? 32'hFFFF_0000 : ((PHASES == 4) ? 32'h0000_FFFF : 32'hFFFF_FFFF);
  end

  if (PHASES == 1) begin : g_wide_word
    assign survivor_data[0] = decision_q[31:0];
    assign survivor_data[1] = decision_q[63:32];
  end else if (PHASES == 2) begin : g_full_word
    assign survivor_data[0] = decision_q;
    assign survivor_data[1] = decision_q;
  end else begin : g_half_word
    assign survivor_data[0] = {2{decision_q}};
    assign survivor_data[1] = {2{decision_q}};
  end

  // Traceback
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] survivor_read [2];

  viterbi_traceback u_traceback (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(load & request_needed),
    .request_ready(request_ready),
    .request_top(ring_address_q),
    .request_length(sub_block_end ? 7'd64 : tail_length_q),
    .request_first(~request_sent_q),
    .request_slot(block_slot_q),
    .start_valid(best_valid),
    .start_state(best_state),
    .write_address(ring_address_q),
    .write_advance(load),
    .write_hazard(write_hazard),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data({survivor_read[1], survivor_read[0]}),
    .bit_valid(emit_valid),
    .bit_value(emit_bit),
    .bit_first(emit_first),
    .bit_slot(emit_slot)
  );

  // Survivor memories: port A writes, port B reads for the traceback
  sram_tp_256x32 u_srv0 (
    .clk(clk),
    .a_enable(survivor_write_q[0]),
    .a_write(1'b1),
    .a_address(survivor_address_q),
    .a_write_data(survivor_data[0]),
    .a_write_mask(survivor_mask_q),
    .a_read_data(),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_address(read_address),
    .b_write_data(32'd0),
    .b_write_mask(32'd0),
    .b_read_data(survivor_read[0]),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0])
  );

  sram_tp_256x32 u_srv1 (
    .clk(clk),
    .a_enable(survivor_write_q[1]),
    .a_write(1'b1),
    .a_address(survivor_address_q),
    .a_write_data(survivor_data[1]),
    .a_write_mask(survivor_mask_q),
    .a_read_data(),
    .b_enable(read_enable),
    .b_write(1'b0),
    .b_address(read_address),
    .b_write_data(32'd0),
    .b_write_mask(32'd0),
    .b_read_data(survivor_read[1]),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1])
  );

  // Decoded bit output
  logic        decoded_valid_q;
  logic        decoded_bit_q;
  logic        decoded_first_q;
  logic [1:0]  decoded_layer_q;
  logic [22:0] decoded_position_q;
  logic [3:0]  decoded_frame_q;
  logic        decoded_locked_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid_q <= 1'b0;
      decoded_bit_q <= 1'b0;
      decoded_first_q <= 1'b0;
      decoded_layer_q <= 2'd0;
      decoded_position_q <= 23'd0;
      decoded_frame_q <= 4'd0;
      decoded_locked_q <= 1'b0;
    end else begin
      decoded_valid_q <= emit_valid;
      decoded_first_q <= emit_valid & emit_first;
      if (emit_valid) begin
        decoded_bit_q <= emit_bit;
      end
      if (emit_valid && emit_first) begin
        decoded_layer_q <= slot_layer_q[emit_slot];
        decoded_position_q <= slot_position_q[emit_slot];
        decoded_frame_q <= slot_frame_q[emit_slot];
        decoded_locked_q <= slot_locked_q[emit_slot];
      end
    end
  end

  assign decoded_valid = decoded_valid_q;
  assign decoded_bit = decoded_bit_q;
  assign decoded_first = decoded_first_q;
  assign decoded_layer = decoded_layer_q;
  assign decoded_position = decoded_position_q;
  assign decoded_frame = decoded_frame_q;
  assign decoded_locked = decoded_locked_q;

endmodule
