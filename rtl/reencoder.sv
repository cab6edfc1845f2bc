// Re-encoder: interleaved bytes of up to three layers in, mapped points out
//
// Each byte is coded one information bit a cycle, and the sent bits are gathered into
// groups of b lanes, which pass the layer's lane delays and leave as points with their
// carrier j and symbol tag. Every layer keeps its own encoder, puncture phase and point
// counters. A byte whose frame position does not follow the layer's last byte has the
// counters worked out again from its position by three serial divisions (about 65
// cycles), while the encoder and the delay lines run on.
module reencoder
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  chip_config_t config_q,

  input  logic         byte_valid,
  output logic         byte_ready,
  input  logic [7:0]   byte_value,
  input  logic [1:0]   byte_layer,
  input  logic [19:0]  byte_position,
  input  logic [3:0]   byte_frame,

  output logic         point_valid,
  input  logic         point_ready,
  output logic [5:0]   point_value,
  output logic [12:0]  point_carrier,
  output symbol_tag_t  point_tag
);

  localparam logic [7:0] LAST_SYMBOL = 8'd203;

  // 12 * b * R: bytes of one mode-1 segment and symbol
  function automatic logic [5:0] segment_bytes(input logic [1:0] modulation, input logic [2:0] rate);
    logic [5:0] qpsk;
    case (rate)
      RATE_2_3: qpsk = 6'd16;
      RATE_3_4: qpsk = 6'd18;
      RATE_5_6: qpsk = 6'd20;
      RATE_7_8: qpsk = 6'd21;
      default: qpsk = 6'd12;
    endcase
    case (modulation)
      MOD_16QAM: segment_bytes = 6'(qpsk << 1);
      MOD_64QAM: segment_bytes = 6'(qpsk * 3);
      default: segment_bytes = qpsk;
    endcase
  endfunction

  // Sent output of a puncture phase after the first: 1 for Y, 0 for X
  function automatic logic sends_y(input logic [2:0] rate, input logic [2:0] phase);
    case (rate)
      RATE_3_4: sends_y = (phase == 3'd1);
      RATE_5_6: sends_y = (phase == 3'd1) || (phase == 3'd3);
      RATE_7_8: sends_y = (phase != 3'd4) && (phase != 3'd6);
      default: sends_y = 1'b1;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Carrier ranges of the layers, j from first_carrier to end_carrier - 1
  // ---------------------------------------------------------------------------

  logic [1:0]  size_shift;
  logic [3:0]  segments_before [4];
  logic [12:0] end_carrier [3];
  logic [12:0] first_carrier [3];
  logic [1:0]  size_wait;
  logic        size_ready;

  assign size_shift = (config_q.mode == 2'd3) ? 2'd2 : (config_q.mode == 2'd2) ? 2'd1 : 2'd0;
  assign size_ready = (size_wait == 2'd3);

  always_comb begin
    segments_before[0] = '0;
    for (int l = 0; l < 3; l++) begin
      segments_before[l + 1] = segments_before[l] + config_q.layer[l].segments;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_wait <= '0;
      for (int l = 0; l < 3; l++) begin
        end_carrier[l] <= '0;
      end
    end else begin
      if (!size_ready) begin
        size_wait <= size_wait + 2'd1;
      end
      for (int l = 0; l < 3; l++) begin
        end_carrier[l] <= {7'd0, {2'b00, segments_before[l + 1]} * 6'd3} << (5 + size_shift);
      end
    end
  end

  assign first_carrier[0] = '0;
  assign first_carrier[1] = end_carrier[0];
  assign first_carrier[2] = end_carrier[1];

  // ---------------------------------------------------------------------------
  // Layer state
  // ---------------------------------------------------------------------------

  logic        layer_valid [3];
  logic [19:0] next_position [3];
  logic [5:0]  encoder [3];
  logic [2:0]  phase [3];
  logic [4:0]  partial [3];
  logic [2:0]  partial_count [3];
  logic [12:0] carrier [3];
  logic [7:0]  symbol [3];
  logic [3:0]  frame [3];

  // ---------------------------------------------------------------------------
  // Byte sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CHECK,
    STATE_DIVIDE,
    STATE_NEXT,
    STATE_BITS
  } state_t;

  typedef enum logic [1:0] {
    DIVIDE_SYMBOL,
    DIVIDE_PERIOD,
    DIVIDE_GROUP
  } divide_t;

  state_t      state;
  divide_t     divide_step;
  logic [7:0]  work_value;
  logic [1:0]  work_layer;
  logic [19:0] work_position;
  logic [3:0]  work_frame;
  logic [2:0]  work_bit;

  logic [2:0] work_rate;
  logic [2:0] work_period;
  logic [2:0] work_bits;

  assign work_rate = config_q.layer[work_layer].rate;
  assign work_period = puncture_period(work_rate);
  assign work_bits = point_bits(config_q.layer[work_layer].modulation);

  assign byte_ready = (state == STATE_IDLE) && size_ready;

  // Position check. After the last byte of a frame the counters stand at the start of
  // the next frame, which a byte at position 0 must then match.
  logic frame_start;
  logic position_match;

  assign frame_start = (work_position == 20'd0) && (symbol[work_layer] == 8'd0)
                       && (carrier[work_layer] == first_carrier[work_layer]) && (partial_count[work_layer] == 3'd0);
  assign position_match = layer_valid[work_layer] && (work_frame == frame[work_layer])
                          && ((work_position == next_position[work_layer]) || frame_start);

  // ---------------------------------------------------------------------------
  // Serial divider for the counters after a jump
  // ---------------------------------------------------------------------------

  // Bytes of one symbol of the layer
  logic [9:0]  segment_product;
  logic [11:0] symbol_bytes;

  assign segment_product = {6'd0, config_q.layer[work_layer].segments} * {4'd0, segment_bytes(config_q.layer[work_layer].modulation, work_rate)};
  assign symbol_bytes = {2'b00, segment_product} << size_shift;

  // The dividend is shifted out of the work position as the quotient shifts in
  logic [11:0] divide_remainder;
  logic [11:0] divisor;
  logic [4:0]  divide_count;
  logic [12:0] divide_partial;
  logic [11:0] divide_reduced;
  logic        divide_fits;

  assign divide_partial = {divide_remainder, work_position[19]};
  assign divide_fits = (divide_partial >= {1'b0, divisor});
  assign divide_reduced = 12'(divide_partial - {1'b0, divisor});

  // Results kept between the divisions
  logic [7:0]  resync_symbol;
  logic [11:0] resync_byte;
  logic [2:0]  resync_phase;
  logic [15:0] resync_sent;

  assign resync_sent = {1'b0, resync_byte, 3'd0} + work_position[15:0] + 16'(divide_remainder[2:0] != 3'd0);

  // ---------------------------------------------------------------------------
  // Bit engine: one information bit a cycle
  // ---------------------------------------------------------------------------

  logic [6:0] code_register;
  logic       code_x;
  logic       code_y;
  logic       sent_two;
  logic       sent_first;
  logic [2:0] phase_next;
  logic [4:0] partial_mask;
  logic [6:0] gathered;
  logic [3:0] gathered_count;
  logic       group_complete;
  logic [4:0] partial_next;
  logic [2:0] partial_count_next;
  logic       leftover;
  logic [12:0] carrier_after;

  assign carrier_after = carrier[work_layer] + 13'd1;

  always_comb begin
    code_register = {work_value[7], encoder[work_layer]};
    code_x = ^(code_register & 7'b1111001);
    code_y = ^(code_register & 7'b1011011);

    // Puncturing: X and Y at phase 0, one of them after it
    sent_two = (phase[work_layer] == 3'd0);
    sent_first = (sent_two || !sends_y(work_rate, phase[work_layer])) ? code_x : code_y;
    phase_next = (phase[work_layer] == work_period - 3'd1) ? 3'd0 : phase[work_layer] + 3'd1;

    // Sent bits join the group in order, the first one in lane 0
    partial_mask = 5'((6'd1 << partial_count[work_layer]) - 6'd1);
    gathered = {2'b00, partial[work_layer] & partial_mask};
    gathered = gathered | (7'(sent_first) << partial_count[work_layer]);
    gathered = gathered | (7'(sent_two & code_y) << (partial_count[work_layer] + 3'd1));
    gathered_count = {1'b0, partial_count[work_layer]} + (sent_two ? 4'd2 : 4'd1);
    group_complete = (gathered_count >= {1'b0, work_bits});

    case (work_bits)
      3'd2: leftover = gathered[2];
      3'd4: leftover = gathered[4];
      default: leftover = gathered[6];
    endcase
    if (group_complete) begin
      partial_next = {4'd0, leftover};
      partial_count_next = 3'(gathered_count - {1'b0, work_bits});
    end else begin
      partial_next = gathered[4:0];
      partial_count_next = gathered_count[2:0];
    end
  end

  // Group register and its move to the output
  logic        group_valid;
  logic [5:0]  group_lanes;
  logic [1:0]  group_layer;
  logic [12:0] group_carrier;
  symbol_tag_t group_tag;
  logic        group_move;
  logic        group_free;
  logic        bit_advance;

  assign group_move = group_valid && (!point_valid || point_ready);
  assign group_free = !group_valid || group_move;
  assign bit_advance = (state == STATE_BITS) && (!group_complete || group_free);

  // ---------------------------------------------------------------------------
  // Sequence and layer state updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      divide_step <= DIVIDE_SYMBOL;
      work_value <= '0;
      work_layer <= '0;
      work_position <= '0;
      work_frame <= '0;
      work_bit <= '0;
      divide_remainder <= '0;
      divisor <= '0;
      divide_count <= '0;
      resync_symbol <= '0;
      resync_byte <= '0;
      resync_phase <= '0;
      for (int l = 0; l < 3; l++) begin
        layer_valid[l] <= 1'b0;
        next_position[l] <= '0;
        encoder[l] <= '0;
        phase[l] <= '0;
        partial[l] <= '0;
        partial_count[l] <= '0;
        carrier[l] <= '0;
        symbol[l] <= '0;
        frame[l] <= '0;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          if (byte_valid && byte_ready) begin
            work_value <= byte_value;
            work_layer <= byte_layer;
            work_position <= byte_position;
            work_frame <= byte_frame;
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          next_position[work_layer] <= work_position + 20'd1;
          work_bit <= '0;
          if (position_match) begin
            state <= STATE_BITS;
          end else begin
            divide_step <= DIVIDE_SYMBOL;
            divide_remainder <= '0;
            divisor <= symbol_bytes;
            divide_count <= '0;
            state <= STATE_DIVIDE;
          end
        end

        STATE_DIVIDE: begin
          work_position <= {work_position[18:0], divide_fits};
          divide_remainder <= divide_fits ? divide_reduced : divide_partial[11:0];
          divide_count <= divide_count + 5'd1;
          if (divide_count == 5'd19) begin
            state <= STATE_NEXT;
          end
        end

        STATE_NEXT: begin
          divide_count <= '0;
          divide_remainder <= '0;
          case (divide_step)
            // Symbol and byte within it, then steps before the byte by the period
            DIVIDE_SYMBOL: begin
              resync_symbol <= work_position[7:0];
              resync_byte <= divide_remainder;
              work_position <= {5'd0, divide_remainder, 3'd0};
              divisor <= {9'd0, work_period};
              divide_step <= DIVIDE_PERIOD;
              state <= STATE_DIVIDE;
            end

            // Sent bits before the byte: steps + ceil(steps / period), then by b
            DIVIDE_PERIOD: begin
              resync_phase <= divide_remainder[2:0];
              work_position <= {4'd0, resync_sent};
              divisor <= {9'd0, work_bits};
              divide_step <= DIVIDE_GROUP;
              state <= STATE_DIVIDE;
            end

            default: begin
              layer_valid[work_layer] <= 1'b1;
              phase[work_layer] <= resync_phase;
              partial_count[work_layer] <= divide_remainder[2:0];
              carrier[work_layer] <= first_carrier[work_layer] + work_position[12:0];
              symbol[work_layer] <= resync_symbol;
              frame[work_layer] <= work_frame;
              state <= STATE_BITS;
            end
          endcase
        end

        STATE_BITS: begin
          if (bit_advance) begin
            work_value <= {work_value[6:0], 1'b0};
            work_bit <= work_bit + 3'd1;
            encoder[work_layer] <= code_register[6:1];
            phase[work_layer] <= phase_next;
            partial[work_layer] <= partial_next;
            partial_count[work_layer] <= partial_count_next;
            if (group_complete) begin
              if (carrier_after == end_carrier[work_layer]) begin
                carrier[work_layer] <= first_carrier[work_layer];
                if (symbol[work_layer] == LAST_SYMBOL) begin
                  symbol[work_layer] <= '0;
                  frame[work_layer] <= frame[work_layer] + 4'd1;
                end else begin
                  symbol[work_layer] <= symbol[work_layer] + 8'd1;
                end
              end else begin
                carrier[work_layer] <= carrier_after;
              end
            end
            if (work_bit == 3'd7) begin
              state <= STATE_IDLE;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Group register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_lanes <= '0;
      group_layer <= '0;
      group_carrier <= '0;
      group_tag <= '0;
    end else begin
      if (bit_advance && group_complete) begin
        group_valid <= 1'b1;
        group_lanes <= gathered[5:0];
        group_layer <= work_layer;
        group_carrier <= carrier[work_layer];
        // Bytes carry no lock flag, and the transmit side does not use it
        group_tag.locked <= 1'b1;
        group_tag.frame <= frame[work_layer];
        group_tag.symbol <= symbol[work_layer];
      end else if (group_move) begin
        group_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane delays and output point
  // ---------------------------------------------------------------------------

  logic [5:1] delayed_lanes [3];

  for (genvar l = 0; l < 3; l++) begin : g_lane_delay
    reencoder_lane_delay u_lane_delay (
      .clk(clk),
      .rst_n(rst_n),
      .modulation(config_q.layer[l].modulation),
      .shift(group_move && (group_layer == 2'(l))),
      .lanes_in(group_lanes[5:1]),
      .lanes_out(delayed_lanes[l])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_value <= '0;
      point_carrier <= '0;
      point_tag <= '0;
    end else begin
      if (group_move) begin
        point_valid <= 1'b1;
        point_value <= {delayed_lanes[group_layer], group_lanes[0]};
        point_carrier <= group_carrier;
        point_tag <= group_tag;
      end else if (point_ready) begin
        point_valid <= 1'b0;
      end
    end
  end

endmodule
