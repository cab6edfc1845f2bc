// Frame position of a block's first information bit, by shift and add
// The position is (f * Ibits - 120 * b * R) mod (204 * Ibits). We multiply the symbol
// number f (or f + 204 where the difference would be negative) by 96 * b * R first, then
// by the segment count, and start the second pass from -120 * b * R. Modulo 2^23 the
// result is exact, since it lies in [0, 204 * Ibits). A block takes 14 cycles.
module bit_deint_position
  import oleander_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [1:0]    mode,
  input  layer_config_t setting,
  input  logic [7:0]    symbol,
  input  logic [3:0]    frame,
  output logic          busy,
  output logic          done,
  output logic [22:0]   position,
  output logic [3:0]    position_frame
);

  // Information bits a symbol for one segment in mode 1 (96 * b * R)
  logic [8:0] segment_bits;
  logic [8:0] qpsk_bits;

  always_comb begin
    case (setting.rate)
      RATE_2_3: qpsk_bits = 9'd128;
      RATE_3_4: qpsk_bits = 9'd144;
      RATE_5_6: qpsk_bits = 9'd160;
      RATE_7_8: qpsk_bits = 9'd168;
      default: qpsk_bits = 9'd96;
    endcase
    case (setting.modulation)
      MOD_64QAM: segment_bits = qpsk_bits + {qpsk_bits[7:0], 1'b0};
      MOD_16QAM: segment_bits = {qpsk_bits[7:0], 1'b0};
      default: segment_bits = qpsk_bits;
    endcase
  end

  // Bits of the first 120 points (120 * b * R = 96 * b * R * 5 / 4)
  logic [9:0] lead_bits;

  assign lead_bits = {1'b0, segment_bits} + {3'b000, segment_bits[8:2]};

  // The first bit lies in the previous frame when f * Ncar < 120
  logic wraps;

  assign wraps = (symbol == 8'd0) | ((symbol == 8'd1) & (setting.segments == 4'd1) & (segment_carriers(mode) == 9'd96));

  // Shift and add
  logic        second_pass;
  logic [3:0]  count;
  logic [22:0] multiplicand;
  logic [7:0]  multiplier;
  logic        pass_end;
  logic [22:0] symbol_product;

  assign pass_end = second_pass ? (count == 4'd3) : (count == 4'd8);

  always_comb begin
    case (mode)
      2'd2: symbol_product = {position[21:0], 1'b0};
      2'd3: symbol_product = {position[20:0], 2'b00};
      default: symbol_product = position;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      second_pass <= 1'b0;
      count <= 4'd0;
    end else begin
      done <= busy & second_pass & pass_end;
      if (start) begin
        busy <= 1'b1;
        second_pass <= 1'b0;
        count <= 4'd0;
      end else if (busy) begin
        count <= pass_end ? 4'd0 : count + 4'd1;
        if (pass_end) begin
          second_pass <= 1'b1;
          busy <= ~second_pass;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      position <= '0;
      multiplicand <= {14'd0, segment_bits};
      multiplier <= wraps ? symbol + 8'd204 : symbol;
      position_frame <= wraps ? frame - 4'd1 : frame;
    end else if (busy & ~second_pass & pass_end) begin
      position <= 23'd0 - {13'd0, lead_bits};
      multiplicand <= symbol_product;
      multiplier <= {4'd0, setting.segments};
    end else if (busy) begin
      if (multiplier[0]) begin
        position <= position + multiplicand;
      end
      multiplicand <= {multiplicand[21:0], 1'b0};
      multiplier <= {1'b0, multiplier[7:1]};
    end
  end

endmodule
