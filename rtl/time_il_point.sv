// Transmit side of the time interleave engine: point FIFO and write address
//
// Regenerated points are queued in STG1 (port A writes, port B reads), one point a
// word as {tag, carrier, value}. One point at a time is read back and placed at
// j * (D + 1) + (r + s - n - 1 + m_i * I + D) mod (D + 1), with r the transmit read row of
// the symbol n being processed: the product comes from a shift-and-add multiply, and the
// row from the tag difference to that symbol, worked out one addition a cycle alongside it. The address is held until a slot takes it.
// A late point is still written at its own row, where the next point for that row
// overwrites it before the row is read again.
module time_il_point
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  chip_config_t config_q,

  input  logic         point_valid,
  output logic         point_ready,
  input  logic [5:0]   point_value,
  input  logic [12:0]  point_carrier,
  input  symbol_tag_t  point_tag,

  // Symbol being processed: its tag and the transmit row read during it
  input  symbol_tag_t  symbol_tag,
  input  logic         symbol_tag_valid,
  input  logic [10:0]  read_row,
  input  logic         discard,

  output logic         prepared_valid,
  output logic [21:0]  prepared_address,
  output logic [7:0]   prepared_data,
  input  logic         prepared_take,

  // STG1 ports
  output logic         fifo_write_enable,
  output logic [7:0]   fifo_write_address,
  output logic [31:0]  fifo_write_data,
  output logic         fifo_read_enable,
  output logic [7:0]   fifo_read_address,
  input  logic [31:0]  fifo_read_data
);

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [1:0]  mode;
  logic [10:0] delay;
  logic [11:0] span;
  logic [4:0]  segments_ab;

  // Quotient and remainder by 3, one bit at a time from the top: {quotient, remainder}
  function automatic logic [9:0] divide_three(input logic [7:0] value);
    logic [1:0] residue;
    logic [7:0] quotient;
    residue = 2'd0;
    for (int k = 7; k >= 0; k--) begin
      case ({residue, value[k]})
        3'b000: {quotient[k], residue} = {1'b0, 2'd0};
        3'b001: {quotient[k], residue} = {1'b0, 2'd1};
        3'b010: {quotient[k], residue} = {1'b0, 2'd2};
        3'b011: {quotient[k], residue} = {1'b1, 2'd0};
        3'b100: {quotient[k], residue} = {1'b1, 2'd1};
        3'b101: {quotient[k], residue} = {1'b1, 2'd2};
        default: {quotient[k], residue} = {1'b0, 2'd0};
      endcase
    end
    divide_three = {quotient, residue};
  endfunction

  assign mode = config_q.mode;
  assign delay = config_q.delay;
  assign span = {1'b0, delay} + 12'd1;
  assign segments_ab = {1'b0, config_q.layer[0].segments} + {1'b0, config_q.layer[1].segments};

  // ---------------------------------------------------------------------------
  // FIFO in STG1
  // ---------------------------------------------------------------------------

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] fifo_count;
  logic       push;
  logic       pop;
  logic [8:0] count_next;

  assign push = point_valid & point_ready;
  assign count_next = fifo_count + 9'(push) - 9'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      point_ready <= 1'b0;
      fifo_write_enable <= 1'b0;
      fifo_write_address <= '0;
      fifo_write_data <= '0;
      fifo_read_enable <= 1'b0;
      fifo_read_address <= '0;
    end else begin
      fifo_count <= count_next;
      point_ready <= (count_next < 9'd254);
      fifo_write_enable <= push;
      fifo_read_enable <= pop;
      if (push) begin
        fifo_write_address <= write_pointer;
        fifo_write_data <= {point_tag, point_carrier, point_value};
        write_pointer <= write_pointer + 8'd1;
      end
      if (pop) begin
        fifo_read_address <= read_pointer;
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Placement sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PLACE_IDLE,
    PLACE_READ,
    PLACE_DECODE,
    PLACE_MULTIPLY,
    PLACE_ADD,
    PLACE_READY
  } place_state_t;

  place_state_t state;
  logic [3:0]   step;

  // The read word stays on port B until the next read, so it is used in place
  symbol_tag_t  word_tag;
  logic [12:0]  word_carrier;
  logic [5:0]   word_value;

  assign word_tag = fifo_read_data[31:19];
  assign word_carrier = fifo_read_data[18:6];
  assign word_value = fifo_read_data[5:0];

  assign pop = (state == PLACE_IDLE) & (fifo_count != 9'd0);

  // Decode: j = 3 * 2^(5 + mode - 1) * segment + i
  logic [1:0]  layer;
  logic [7:0]  carrier_group;
  logic [9:0]  group_split;
  logic [7:0]  segment;
  logic [1:0]  segment_residue;
  logic [8:0]  carrier_index;
  logic        in_symbol;

  always_comb begin
    case (mode)
      2'd2: carrier_group = {1'b0, word_carrier[12:6]};
      2'd3: carrier_group = {2'b00, word_carrier[12:7]};
      default: carrier_group = word_carrier[12:5];
    endcase
    group_split = divide_three(carrier_group);
    segment = group_split[9:2];
    segment_residue = group_split[1:0];
    case (mode)
      2'd2: carrier_index = {1'b0, segment_residue, word_carrier[5:0]};
      2'd3: carrier_index = {segment_residue, word_carrier[6:0]};
      default: carrier_index = {2'b00, segment_residue, word_carrier[4:0]};
    endcase
    if (segment < {4'd0, config_q.layer[0].segments}) begin
      layer = 2'd0;
    end else if (segment < {3'd0, segments_ab}) begin
      layer = 2'd1;
    end else begin
      layer = 2'd2;
    end
  end

  assign in_symbol = (segment < 8'd13);

  // Point tag minus symbol tag: s - n = symbol_step + 204 * frame_step
  logic [8:0] symbol_step;
  logic [3:0] frame_step;

  assign symbol_step = {1'b0, word_tag.symbol} - {1'b0, symbol_tag.symbol};
  assign frame_step = word_tag.frame - symbol_tag.frame;

  logic [1:0]  point_layer;
  logic [8:0]  point_index;
  logic [3:0]  point_frames;
  logic        point_in_symbol;
  logic [7:0]  point_data;
  logic [10:0] point_delay;
  logic        multiply_bit;

  // Carrier delay m_i * I
  logic [10:0] five_index;
  logic [9:0]  five_split;
  logic [6:0]  delay_index;
  logic [4:0]  length;
  logic [10:0] interleave_delay;

  assign five_index = {point_index, 2'b00} + {2'b00, point_index};
  assign five_split = divide_three({2'b00, five_index[10:5]});
  assign delay_index = {five_split[1:0], five_index[4:0]};
  assign length = interleave_length(mode, config_q.layer[point_layer].interleave);

  always_comb begin
    case (length)
      5'd1: interleave_delay = {4'd0, delay_index};
      5'd2: interleave_delay = {3'd0, delay_index, 1'b0};
      5'd4: interleave_delay = {2'd0, delay_index, 2'b00};
      5'd8: interleave_delay = {1'd0, delay_index, 3'b000};
      5'd16: interleave_delay = {delay_index, 4'b0000};
      default: interleave_delay = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Row: (s + m_i * I + D) mod (D + 1), one addition a cycle
  // ---------------------------------------------------------------------------

  // The symbol being processed, n, has (n + D) mod (D + 1) = read_row - 3, as its
  // transmit read row is (n + 2) mod (D + 1). The point's row follows from the tag
  // difference, and the additions of D + 1 run alongside the multiply.
  typedef enum logic [2:0] {
    ROW_SYMBOLS,
    ROW_OFFSET,
    ROW_FRAMES,
    ROW_UP,
    ROW_DOWN,
    ROW_DELAY,
    ROW_FINAL,
    ROW_DONE
  } row_state_t;

  row_state_t  row_state;
  logic [12:0] row_value;
  logic [12:0] row_operand;
  logic [12:0] row_sum;
  logic        row_start;
  logic        row_fits;
  logic [8:0]  point_symbols;

  always_comb begin
    case (row_state)
      ROW_SYMBOLS: row_operand = {{4{point_symbols[8]}}, point_symbols};
      ROW_OFFSET: row_operand = -13'd3;
      ROW_FRAMES: row_operand = point_frames[3] ? -13'd204 : 13'd204;
      ROW_UP: row_operand = {1'b0, span};
      ROW_DELAY: row_operand = {2'd0, point_delay};
      default: row_operand = {2'b11, ~delay};
    endcase
  end

  // A subtraction of D + 1 is kept while the result stays at or above 0
  assign row_sum = row_value + row_operand;
  assign row_fits = row_sum[12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_state <= ROW_DONE;
      row_value <= '0;
      point_frames <= '0;
      point_symbols <= '0;
    end else if (row_start) begin
      row_value <= {2'd0, read_row};
      point_symbols <= symbol_step;
      point_frames <= frame_step;
      row_state <= ROW_SYMBOLS;
    end else begin
      case (row_state)
        ROW_SYMBOLS: begin
          row_value <= row_sum;
          row_state <= ROW_OFFSET;
        end
        ROW_OFFSET: begin
          row_value <= row_sum;
          row_state <= ROW_FRAMES;
        end
        ROW_FRAMES: begin
          if (point_frames == 4'd0) begin
            row_state <= ROW_UP;
          end else begin
            row_value <= row_sum;
            point_frames <= point_frames[3] ? point_frames + 4'd1 : point_frames - 4'd1;
          end
        end
        ROW_UP: begin
          if (row_value[12]) begin
            row_value <= row_sum;
          end else begin
            row_state <= ROW_DOWN;
          end
        end
        ROW_DOWN: begin
          if (row_fits) begin
            row_state <= ROW_DELAY;
          end else begin
            row_value <= row_sum;
          end
        end
        ROW_DELAY: begin
          row_value <= row_sum;
          row_state <= ROW_FINAL;
        end
        ROW_FINAL: begin
          if (row_fits) begin
            row_state <= ROW_DONE;
          end else begin
            row_value <= row_sum;
          end
        end
        default: begin
          row_state <= ROW_DONE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Address: j * (D + 1) + row
  // ---------------------------------------------------------------------------

  // Held while the symbol tag is not yet known, unless the point is dropped anyway
  assign row_start = (state == PLACE_DECODE) & (symbol_tag_valid | discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PLACE_IDLE;
      step <= '0;
      point_layer <= '0;
      point_index <= '0;
      point_in_symbol <= 1'b0;
      point_data <= '0;
      point_delay <= '0;
      multiply_bit <= 1'b0;
      prepared_valid <= 1'b0;
      prepared_address <= '0;
    end else begin
      case (state)
        PLACE_IDLE: begin
          step <= '0;
          if (pop) begin
            state <= PLACE_READ;
          end
        end

        // Word on fifo_read_data after the second edge
        PLACE_READ: begin
          step <= step + 4'd1;
          if (step == 4'd1) begin
            state <= PLACE_DECODE;
          end
        end

        PLACE_DECODE: begin
          if (row_start) begin
            point_layer <= layer;
            point_index <= carrier_index;
            point_in_symbol <= in_symbol;
            point_data <= {2'b00, word_value};
            multiply_bit <= span[11];
            prepared_address <= '0;
            step <= 4'd11;
            state <= PLACE_MULTIPLY;
          end
        end

        // Top bit of D + 1 first
        PLACE_MULTIPLY: begin
          prepared_address <= {prepared_address[20:0], 1'b0} + (multiply_bit ? {9'd0, word_carrier} : 22'd0);
          multiply_bit <= (step == 4'd0) ? 1'b0 : span[step - 4'd1];
          step <= step - 4'd1;
          if (step == 4'd11) begin
            point_data[7:6] <= config_q.layer[point_layer].modulation;
            point_delay <= interleave_delay;
          end
          if (step == 4'd0) begin
            state <= PLACE_ADD;
          end
        end

        PLACE_ADD: begin
          if (row_state == ROW_DONE) begin
            prepared_address <= prepared_address + {11'd0, row_value[10:0]};
            if (point_in_symbol & ~discard) begin
              prepared_valid <= 1'b1;
              state <= PLACE_READY;
            end else begin
              state <= PLACE_IDLE;
            end
          end
        end

        PLACE_READY: begin
          if (prepared_take | discard) begin
            prepared_valid <= 1'b0;
            state <= PLACE_IDLE;
          end
        end

        default: begin
          state <= PLACE_IDLE;
        end
      endcase
    end
  end

  assign prepared_data = point_data;

endmodule
