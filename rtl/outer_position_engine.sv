// Packet position from a byte index, and dispersal state at the start of packet t
module outer_position_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        divide_start,
  input  logic [19:0] dividend,
  input  logic        prbs_start,
  input  logic [11:0] packet,

  output logic        busy,
  output logic        done,
  output logic [11:0] quotient,
  output logic [7:0]  remainder,
  output logic [14:0] prbs_state
);

  // The generator state at packet t is A^(1624 t) applied to the load value, with
  // 1624 steps to a packet (203 dispersed bytes). t is split into nibbles and the
  // matrices for 1, 16 and 256 packets are applied once per count, so a state
  // takes at most 42 cycles. Row r of a matrix selects the state bits that XOR
  // into new bit r (stage r + 1).

  localparam logic [14:0] PRBS_INIT = 15'b000000010101001;

  localparam logic [14:0] JUMP_1 [15] = '{
    15'h1E8E, 15'h3D1C, 15'h7A38, 15'h3471, 15'h68E2, 15'h11C5, 15'h238A, 15'h4714,
    15'h4E29, 15'h5C53, 15'h78A7, 15'h314F, 15'h629E, 15'h053D, 15'h0A7A
  };
  localparam logic [14:0] JUMP_16 [15] = '{
    15'h5AD4, 15'h75A9, 15'h2B53, 15'h56A6, 15'h6D4D, 15'h1A9B, 15'h3536, 15'h6A6C,
    15'h14D9, 15'h29B2, 15'h5364, 15'h66C9, 15'h0D93, 15'h1B26, 15'h364C
  };
  localparam logic [14:0] JUMP_256 [15] = '{
    15'h6CDD, 15'h19BB, 15'h3376, 15'h66EC, 15'h0DD9, 15'h1BB2, 15'h3764, 15'h6EC8,
    15'h1D91, 15'h3B22, 15'h7644, 15'h2C89, 15'h5912, 15'h7225, 15'h244B
  };

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    JUMP
  } state_t;

  state_t state;

  logic [3:0]  bit_count;
  logic [19:0] rest;
  logic [11:0] jump_count;

  assign busy = (state != IDLE);
  assign remainder = rest[7:0];

  // Restoring division by 204, one quotient bit a cycle
  logic [19:0] divisor_shifted;
  assign divisor_shifted = 20'(20'd204 << bit_count);

  // Matrix step: 256 packets while the top nibble counts, then 16, then 1
  logic [14:0] jumped;

  always_comb begin
    for (int r = 0; r < 15; r++) begin
      if (jump_count[11:8] != 4'd0) begin
        jumped[r] = ^(JUMP_256[r] & prbs_state);
      end else if (jump_count[7:4] != 4'd0) begin
        jumped[r] = ^(JUMP_16[r] & prbs_state);
      end else begin
        jumped[r] = ^(JUMP_1[r] & prbs_state);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      bit_count <= 4'd0;
      rest <= '0;
      quotient <= '0;
      jump_count <= '0;
      prbs_state <= PRBS_INIT;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (divide_start) begin
            state <= DIVIDE;
            rest <= dividend;
            bit_count <= 4'd11;
          end else if (prbs_start) begin
            state <= JUMP;
            jump_count <= packet;
            prbs_state <= PRBS_INIT;
          end
        end
        DIVIDE: begin
          if (rest >= divisor_shifted) begin
            rest <= rest - divisor_shifted;
          end
          quotient[bit_count] <= (rest >= divisor_shifted);
          bit_count <= bit_count - 4'd1;
          if (bit_count == 4'd0) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        JUMP: begin
          if (jump_count == 12'd0) begin
            state <= IDLE;
            done <= 1'b1;
          end else begin
            prbs_state <= jumped;
            if (jump_count[11:8] != 4'd0) begin
              jump_count[11:8] <= jump_count[11:8] - 4'd1;
            end else if (jump_count[7:4] != 4'd0) begin
              jump_count[7:4] <= jump_count[7:4] - 4'd1;
            end else begin
              jump_count[3:0] <= jump_count[3:0] - 4'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
