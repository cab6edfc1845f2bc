// Byte address of one slot of a byte-interleave ring in BYD or BYI, two cycles late
module outer_ring_address #(
  parameter bit DEINTERLEAVE = 1'b1
) (
  input  logic        clk,
  input  logic [1:0]  layer,
  input  logic [3:0]  branch,
  input  logic [16:0] round_residue,
  input  logic [1:0]  residue_offset,
  input  logic [4:0]  slot,
  output logic [11:0] byte_address
);

  // A ring of branch k holds 17 * j bytes, with j = 12 - k in BYD and k + 1 in BYI.
  // The round count of the stream is kept as 17 * u + slot, and u as its residues
  // modulo 8, 9, 5, 7 and 11, so that u mod j needs no divider for any j up to 12.
  // Offsets: 0 none, 1 plus one, 2 minus twelve, 3 plus twelve. The address is
  // 17 * (ring base + u mod j) + slot, with both products taken from tables.

  function automatic logic [6:0] branch_base(input int k);
    int base;
    base = 0;
    for (int b = 0; b < k; b++) begin
      base = base + (DEINTERLEAVE ? 12 - b : b + 1);
    end
    return 7'(base);
  endfunction

  typedef logic [11:0] base_table_t [64];

  function automatic base_table_t base_table();
    base_table_t table_value;
    for (int index = 0; index < 64; index++) begin
      table_value[index] = 12'(17 * (78 * (index / 16) + int'(branch_base(index % 16))));
    end
    return table_value;
  endfunction

  localparam base_table_t RING_BASE = base_table();

  logic [2:0] residue_8;
  logic [3:0] residue_9;
  logic [2:0] residue_5;
  logic [2:0] residue_7;
  logic [3:0] residue_11;

  always_comb begin
    residue_8 = round_residue[2:0];
    residue_9 = round_residue[6:3];
    residue_5 = round_residue[9:7];
    residue_7 = round_residue[12:10];
    residue_11 = round_residue[16:13];
    case (residue_offset)
      2'd1: begin
        residue_8 = 3'(residue_8 + 3'd1);
        residue_9 = (residue_9 == 4'd8) ? 4'd0 : residue_9 + 4'd1;
        residue_5 = (residue_5 == 3'd4) ? 3'd0 : residue_5 + 3'd1;
        residue_7 = (residue_7 == 3'd6) ? 3'd0 : residue_7 + 3'd1;
        residue_11 = (residue_11 == 4'd10) ? 4'd0 : residue_11 + 4'd1;
      end
      2'd2: begin
        residue_8 = 3'(residue_8 + 3'd4);
        residue_9 = (residue_9 >= 4'd3) ? residue_9 - 4'd3 : residue_9 + 4'd6;
        residue_5 = (residue_5 >= 3'd2) ? residue_5 - 3'd2 : residue_5 + 3'd3;
        residue_7 = (residue_7 >= 3'd5) ? residue_7 - 3'd5 : residue_7 + 3'd2;
        residue_11 = (residue_11 >= 4'd1) ? residue_11 - 4'd1 : residue_11 + 4'd10;
      end
      2'd3: begin
        residue_8 = 3'(residue_8 + 3'd4);
        residue_9 = (residue_9 >= 4'd6) ? residue_9 - 4'd6 : residue_9 + 4'd3;
        residue_5 = (residue_5 >= 3'd3) ? residue_5 - 3'd3 : residue_5 + 3'd2;
        residue_7 = (residue_7 >= 3'd2) ? residue_7 - 3'd2 : residue_7 + 3'd5;
        residue_11 = (residue_11 == 4'd10) ? 4'd0 : residue_11 + 4'd1;
      end
      default: begin
      end
    endcase
  end

  // u mod j, with the composite lengths joined from their prime-power residues by
  // small tables rather than by modulo arithmetic
  logic [1:0] residue_3;
  logic [3:0] length;
  logic [3:0] quotient_slot;
  logic [3:0] joined_6;
  logic [3:0] joined_10;
  logic [3:0] joined_12;

  always_comb begin
    case (residue_9)
      4'd1, 4'd4, 4'd7: residue_3 = 2'd1;
      4'd2, 4'd5, 4'd8: residue_3 = 2'd2;
      default: residue_3 = 2'd0;
    endcase
    case ({residue_8[0], residue_3})
      3'b0_01: joined_6 = 4'd4;
      3'b0_10: joined_6 = 4'd2;
      3'b1_00: joined_6 = 4'd3;
      3'b1_01: joined_6 = 4'd1;
      3'b1_10: joined_6 = 4'd5;
      default: joined_6 = 4'd0;
    endcase
    case ({residue_8[0], residue_5})
      4'b0_001: joined_10 = 4'd6;
      4'b0_010: joined_10 = 4'd2;
      4'b0_011: joined_10 = 4'd8;
      4'b0_100: joined_10 = 4'd4;
      4'b1_000: joined_10 = 4'd5;
      4'b1_001: joined_10 = 4'd1;
      4'b1_010: joined_10 = 4'd7;
      4'b1_011: joined_10 = 4'd3;
      4'b1_100: joined_10 = 4'd9;
      default: joined_10 = 4'd0;
    endcase
    case ({residue_8[1:0], residue_3})
      4'b00_01: joined_12 = 4'd4;
      4'b00_10: joined_12 = 4'd8;
      4'b01_00: joined_12 = 4'd9;
      4'b01_01: joined_12 = 4'd1;
      4'b01_10: joined_12 = 4'd5;
      4'b10_00: joined_12 = 4'd6;
      4'b10_01: joined_12 = 4'd10;
      4'b10_10: joined_12 = 4'd2;
      4'b11_00: joined_12 = 4'd3;
      4'b11_01: joined_12 = 4'd7;
      4'b11_10: joined_12 = 4'd11;
      default: joined_12 = 4'd0;
    endcase
  end

  assign length = DEINTERLEAVE ? 4'd12 - branch : branch + 4'd1;

  always_comb begin
    case (length)
      4'd2: quotient_slot = {3'd0, residue_8[0]};
      4'd3: quotient_slot = {2'd0, residue_3};
      4'd4: quotient_slot = {2'd0, residue_8[1:0]};
      4'd5: quotient_slot = {1'b0, residue_5};
      4'd6: quotient_slot = joined_6;
      4'd7: quotient_slot = {1'b0, residue_7};
      4'd8: quotient_slot = {1'b0, residue_8};
      4'd9: quotient_slot = residue_9;
      4'd10: quotient_slot = joined_10;
      4'd11: quotient_slot = residue_11;
      4'd12: quotient_slot = joined_12;
      default: quotient_slot = 4'd0;
    endcase
  end

  // Table terms, then their sum
  logic [11:0] ring_term;
  logic [7:0]  quotient_term;
  logic [4:0]  slot_term;

  always_ff @(posedge clk) begin
    ring_term <= RING_BASE[{layer, branch}];
    quotient_term <= 8'(8'd17 * quotient_slot);
    slot_term <= slot;
    byte_address <= ring_term + 12'(quotient_term) + 12'(slot_term);
  end

endmodule
