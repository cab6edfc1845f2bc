// Decoded bits to bytes at their frame positions, with a four-entry byte queue
module outer_byte_assembly (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0][19:0] frame_bytes,

  input  logic            decoded_valid,
  input  logic            decoded_bit,
  input  logic [1:0]      decoded_layer,
  input  logic            decoded_first,
  input  logic [22:0]     decoded_position,
  input  logic [3:0]      decoded_frame,
  input  logic            decoded_locked,

  output logic            byte_valid,
  output logic [1:0]      byte_layer,
  output logic [7:0]      byte_value,
  output logic [19:0]     byte_position,
  output logic [3:0]      byte_frame,
  output logic            byte_locked,
  output logic            byte_jump,
  input  logic            byte_accept
);

  // Each layer keeps the position of its next bit. A block whose first position
  // differs from it marks its first byte as a jump, so that packet positions are
  // derived again. Bits of a byte begun before such a jump are not trusted.

  logic [6:0]  shift [3];
  logic [2:0]  bit_index [3];
  logic [19:0] position [3];
  logic [3:0]  frame [3];
  logic        locked [3];
  logic        known [3];
  logic        whole [3];
  logic        jump [3];

  // Position of this bit
  logic [1:0]  layer;
  logic [2:0]  this_bit;
  logic [19:0] this_byte;
  logic [3:0]  this_frame;
  logic        this_locked;
  logic        this_jump;
  logic        this_whole;
  logic [19:0] next_byte;
  logic        frame_wrap;

  assign layer = decoded_layer;

  always_comb begin
    this_bit = bit_index[layer];
    this_byte = position[layer];
    this_frame = frame[layer];
    this_locked = locked[layer];
    this_jump = jump[layer];
    this_whole = whole[layer];
    if (decoded_first) begin
      this_bit = decoded_position[2:0];
      this_byte = decoded_position[22:3];
      this_frame = decoded_frame;
      this_locked = decoded_locked;
      if (!known[layer] || (decoded_position != {position[layer], bit_index[layer]})) begin
        this_jump = 1'b1;
        if (!known[layer] || (decoded_position[2:0] != bit_index[layer])) begin
          this_whole = 1'b0;
        end
      end
    end
  end

  assign frame_wrap = (this_byte + 20'd1 == frame_bytes[layer]);
  assign next_byte = frame_wrap ? 20'd0 : this_byte + 20'd1;

  logic byte_done;
  assign byte_done = decoded_valid && (this_bit == 3'd7) && this_whole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 3; l++) begin
        known[l] <= 1'b0;
        whole[l] <= 1'b0;
        jump[l] <= 1'b0;
        locked[l] <= 1'b0;
        bit_index[l] <= 3'd0;
        position[l] <= '0;
        frame[l] <= '0;
      end
    end else if (decoded_valid) begin
      known[layer] <= 1'b1;
      locked[layer] <= this_locked;
      if (this_bit == 3'd7) begin
        bit_index[layer] <= 3'd0;
        position[layer] <= next_byte;
        frame[layer] <= frame_wrap ? this_frame + 4'd1 : this_frame;
        whole[layer] <= 1'b1;
        jump[layer] <= this_jump && !this_whole;
      end else begin
        bit_index[layer] <= this_bit + 3'd1;
        position[layer] <= this_byte;
        frame[layer] <= this_frame;
        whole[layer] <= this_whole || (this_bit == 3'd0);
        jump[layer] <= this_jump;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoded_valid) begin
      shift[layer] <= {shift[layer][5:0], decoded_bit};
    end
  end

  // Byte queue
  typedef struct packed {
    logic [1:0]  layer;
    logic [7:0]  value;
    logic [19:0] position;
    logic [3:0]  frame;
    logic        locked;
    logic        jump;
  } entry_t;

  entry_t     entry [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       take;
  logic       keep;
  entry_t     incoming;

  assign incoming = '{
    layer: layer,
    value: {shift[layer], decoded_bit},
    position: this_byte,
    frame: this_frame,
    locked: this_locked,
    jump: this_jump
  };

  assign byte_valid = (count != 3'd0);
  assign byte_layer = entry[read_pointer].layer;
  assign byte_value = entry[read_pointer].value;
  assign byte_position = entry[read_pointer].position;
  assign byte_frame = entry[read_pointer].frame;
  assign byte_locked = entry[read_pointer].locked;
  assign byte_jump = entry[read_pointer].jump;

  assign take = byte_accept && byte_valid;
  assign keep = byte_done && ((count != 3'd4) || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count + 3'(keep) - 3'(take);
      if (keep) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      entry[write_pointer] <= incoming;
    end
  end

endmodule
