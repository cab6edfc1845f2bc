// Soft demapper: one carrier in, three-bit soft values for each of its lanes out
// Lane k takes the likelihood of level k/2 on the I axis (even k) or the Q axis (odd k),
// weighted by the CSI with an arithmetic shift and clamped to 0 (a sure 0) to 7 (a sure 1).
// Lanes above the layer's bits per point are 0. One register stage, full rate.
module soft_demap
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  chip_config_t config_q,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [15:0]  rx_carrier,
  input  logic [1:0]   rx_layer,
  input  logic         rx_first,
  input  logic         rx_last,
  input  symbol_tag_t  rx_tag,

  output logic         soft_valid,
  input  logic         soft_ready,
  output logic [17:0]  soft_bits,
  output logic [1:0]   soft_layer,
  output logic         soft_first,
  output logic         soft_last,
  output symbol_tag_t  soft_tag
);

  // Soft value of one likelihood: clamp(3 - (level >>> (6 - csi)), 0, 7)
  function automatic logic [2:0] soft_value(input logic signed [7:0] level, input logic [1:0] csi);
    logic signed [7:0] scaled;
    logic signed [7:0] value;
    scaled = level >>> (3'd6 - {1'b0, csi});
    value = 8'sd3 - scaled;
    if (value < 0) begin
      soft_value = 3'd0;
    end else if (value > 8'sd7) begin
      soft_value = 3'd7;
    end else begin
      soft_value = value[2:0];
    end
  endfunction

  // Soft values of levels 0, 1 and 2 on one axis, level 0 in the low bits
  function automatic logic [8:0] axis_values(input logic [6:0] sample, input logic [1:0] csi);
    logic signed [7:0] level0;
    logic signed [7:0] level1;
    logic signed [7:0] level2;
    logic signed [7:0] magnitude;
    level0 = {sample[6], sample};
    magnitude = level0[7] ? -level0 : level0;
    level1 = magnitude - 8'sd32;
    level2 = (level1[7] ? -level1 : level1) - 8'sd16;
    axis_values = {soft_value(level2, csi), soft_value(level1, csi), soft_value(level0, csi)};
  endfunction

  // Modulation of the carrier's layer
  logic [1:0] modulation;

  always_comb begin
    case (rx_layer)
      2'd1: modulation = config_q.layer[1].modulation;
      2'd2: modulation = config_q.layer[2].modulation;
      default: modulation = config_q.layer[0].modulation;
    endcase
  end

  // Lanes
  logic [8:0]  in_phase;
  logic [8:0]  quadrature;
  logic [17:0] lanes;

  assign in_phase = axis_values(rx_carrier[6:0], rx_carrier[15:14]);
  assign quadrature = axis_values(rx_carrier[13:7], rx_carrier[15:14]);

  always_comb begin
    lanes = {quadrature[8:6], in_phase[8:6], quadrature[5:3], in_phase[5:3], quadrature[2:0], in_phase[2:0]};
    if (modulation != MOD_64QAM) begin
      lanes[17:12] = '0;
    end
    if (modulation != MOD_64QAM && modulation != MOD_16QAM) begin
      lanes[11:6] = '0;
    end
  end

  // Output register
  logic running;

  assign rx_ready = running & (~soft_valid | soft_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      soft_valid <= 1'b0;
      soft_layer <= 2'd0;
      soft_first <= 1'b0;
      soft_last <= 1'b0;
    end else begin
      running <= 1'b1;
      if (rx_ready) begin
        soft_valid <= rx_valid;
      end
      if (rx_ready & rx_valid) begin
        soft_layer <= rx_layer;
        soft_first <= rx_first;
        soft_last <= rx_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rx_ready & rx_valid) begin
      soft_bits <= lanes;
      soft_tag <= rx_tag;
    end
  end

endmodule
