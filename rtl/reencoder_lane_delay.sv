// Bit-interleave delay lines of one layer, 360 register bits shared by all modulations
module reencoder_lane_delay
  import oleander_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] modulation,
  input  logic       shift,
  input  logic [5:1] lanes_in,
  output logic [5:1] lanes_out
);

  // Five chains of 24, 48, 72, 96 and 120 bits. In 64QAM chain k carries lane k. In
  // 16QAM lanes 1 to 3 (40, 80, 120 points) use chains 2, 4 and 5 with taps at 40 and
  // 80, and in QPSK lane 1 uses chain 5.
  logic [23:0]  chain1;
  logic [47:0]  chain2;
  logic [71:0]  chain3;
  logic [95:0]  chain4;
  logic [119:0] chain5;

  logic qam64;
  logic qam16;

  assign qam64 = (modulation == MOD_64QAM);
  assign qam16 = (modulation == MOD_16QAM);

  // Chain inputs
  logic [5:1] chain_in;

  always_comb begin
    chain_in[1] = lanes_in[1];
    chain_in[2] = qam64 ? lanes_in[2] : lanes_in[1];
    chain_in[3] = lanes_in[3];
    chain_in[4] = qam64 ? lanes_in[4] : lanes_in[2];
    if (qam64) begin
      chain_in[5] = lanes_in[5];
    end else if (qam16) begin
      chain_in[5] = lanes_in[3];
    end else begin
      chain_in[5] = lanes_in[1];
    end
  end

  // The newest bit enters at index 0, so index D - 1 holds the bit of D points ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain1 <= '0;
      chain2 <= '0;
      chain3 <= '0;
      chain4 <= '0;
      chain5 <= '0;
    end else if (shift) begin
      chain1 <= {chain1[22:0], chain_in[1]};
      chain2 <= {chain2[46:0], chain_in[2]};
      chain3 <= {chain3[70:0], chain_in[3]};
      chain4 <= {chain4[94:0], chain_in[4]};
      chain5 <= {chain5[118:0], chain_in[5]};
    end
  end

  // Delayed lanes, 0 above the layer's bits
  always_comb begin
    if (qam64) begin
      lanes_out = {chain5[119], chain4[95], chain3[71], chain2[47], chain1[23]};
    end else if (qam16) begin
      lanes_out = {2'b00, chain5[119], chain4[79], chain2[39]};
    end else begin
      lanes_out = {4'b0000, chain5[119]};
    end
  end

endmodule
