// Frequency-interleave position a(j) of carrier j, stepped one carrier at a time
//
// With s = j mod 13 and k = j div 13, a(j) = s * Nc + (13 * (k + s)) mod Nc.
// We keep the offset (13 * (k + s)) mod Nc and its value at s = 0, so each step
// is an add of 13 and at most one subtract of Nc, and the position itself moves
// by 13 or Nc + 13, or restarts at the new row offset when s wraps.
module interleave_position
  import oleander_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  mode,
  input  logic        start,
  input  logic        advance,
  output logic [12:0] position
);

  logic [8:0] carriers;

  assign carriers = segment_carriers(mode);

  logic [3:0] segment;
  logic [8:0] offset;
  logic [8:0] row_offset;

  // Next offset modulo Nc, from the row start when the row of 13 is done
  logic       row_done;
  logic [8:0] offset_base;
  logic [9:0] offset_sum;
  logic       offset_wrap;
  logic [8:0] offset_next;

  assign row_done = (segment == 4'd12);
  assign offset_base = row_done ? row_offset : offset;
  assign offset_sum = {1'b0, offset_base} + 10'd13;
  assign offset_wrap = (offset_sum >= {1'b0, carriers});
  assign offset_next = offset_wrap ? 9'(offset_sum - {1'b0, carriers}) : offset_sum[8:0];

  // Position step within a row of 13
  logic [12:0] step;

  assign step = offset_wrap ? 13'd13 : 13'({4'd0, carriers} + 13'd13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment <= '0;
      offset <= '0;
      row_offset <= '0;
      position <= '0;
    end else if (start) begin
      segment <= '0;
      offset <= '0;
      row_offset <= '0;
      position <= '0;
    end else if (advance) begin
      if (row_done) begin
        segment <= '0;
        offset <= offset_next;
        row_offset <= offset_next;
        position <= {4'd0, offset_next};
      end else begin
        segment <= segment + 4'd1;
        offset <= offset_next;
        position <= position + step;
      end
    end
  end

endmodule
