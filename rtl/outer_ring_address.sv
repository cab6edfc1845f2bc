// Byte address of one slot of a byte-interleave ring in BYD or BYI
module outer_ring_address #(
  parameter bit DEINTERLEAVE = 1'b1
) (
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
  // Offsets: 0 none, 1 plus one, 2 minus twelve, 3 plus twelve.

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

  // u mod j, with the composite lengths joined from their prime-power residues
  logic [1:0] residue_3;
  logic [3:0] length;
  logic [3:0] quotient_slot;

  assign residue_3 = 2'(residue_9 % 4'd3);
  assign length = DEINTERLEAVE ? 4'd12 - branch : branch + 4'd1;

  always_comb begin
    case (length)
      4'd2: quotient_slot = {3'd0, residue_8[0]};
      4'd3: quotient_slot = {2'd0, residue_3};
      4'd4: quotient_slot = {2'd0, residue_8[1:0]};
      4'd5: quotient_slot = {1'b0, residue_5};
      4'd6: quotient_slot = 4'((4'd3 * residue_8[0] + 4'd4 * residue_3) % 4'd6);
      4'd7: quotient_slot = {1'b0, residue_7};
      4'd8: quotient_slot = {1'b0, residue_8};
      4'd9: quotient_slot = residue_9;
      4'd10: quotient_slot = 4'((5'd5 * residue_8[0] + 5'd6 * residue_5) % 5'd10);
      4'd11: quotient_slot = residue_11;
      4'd12: quotient_slot = 4'((6'd9 * residue_8[1:0] + 6'd4 * residue_3) % 6'd12);
      default: quotient_slot = 4'd0;
    endcase
  end

  // Ring base: 78 rings of 17 bytes per layer, branch k after the rings of branches below it
  logic [6:0] branch_base;
  logic [7:0] ring_index;

  always_comb begin
    if (DEINTERLEAVE) begin
      case (branch)
        4'd1: branch_base = 7'd12;
        4'd2: branch_base = 7'd23;
        4'd3: branch_base = 7'd33;
        4'd4: branch_base = 7'd42;
        4'd5: branch_base = 7'd50;
        4'd6: branch_base = 7'd57;
        4'd7: branch_base = 7'd63;
        4'd8: branch_base = 7'd68;
        4'd9: branch_base = 7'd72;
        4'd10: branch_base = 7'd75;
        4'd11: branch_base = 7'd77;
        default: branch_base = 7'd0;
      endcase
    end else begin
      case (branch)
        4'd1: branch_base = 7'd1;
        4'd2: branch_base = 7'd3;
        4'd3: branch_base = 7'd6;
        4'd4: branch_base = 7'd10;
        4'd5: branch_base = 7'd15;
        4'd6: branch_base = 7'd21;
        4'd7: branch_base = 7'd28;
        4'd8: branch_base = 7'd36;
        4'd9: branch_base = 7'd45;
        4'd10: branch_base = 7'd55;
        4'd11: branch_base = 7'd66;
        default: branch_base = 7'd0;
      endcase
    end
  end

  assign ring_index = 8'(8'd78 * layer) + 8'(branch_base) + 8'(quotient_slot);
  assign byte_address = {ring_index, 4'd0} + 12'(ring_index) + 12'(slot);

endmodule
