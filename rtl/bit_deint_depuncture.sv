// Depuncture: coded soft bits of each group into trellis steps
// The lanes of a group join a queue of up to seven soft bits. The first step of every
// puncture period takes X and Y, every later one the single bit that the rate's pattern
// sent, with the other bit erased. A block starts a new period and ends with an empty
// queue, which marks its last step.
module bit_deint_depuncture
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  chip_config_t config_q,

  input  logic         group_valid,
  output logic         group_taken,
  input  logic [17:0]  group_bits,
  input  logic [1:0]   group_layer,
  input  logic         group_first,
  input  logic         group_last,

  output logic         step_valid,
  input  logic         step_ready,
  output logic [2:0]   step_soft_x,
  output logic [2:0]   step_soft_y,
  output logic [1:0]   step_erase,
  output logic [1:0]   step_layer,
  output logic         step_first,
  output logic         step_last
);

  function automatic layer_config_t layer_setting(input chip_config_t setting, input logic [1:0] layer);
    case (layer)
      2'd1: layer_setting = setting.layer[1];
      2'd2: layer_setting = setting.layer[2];
      default: layer_setting = setting.layer[0];
    endcase
  endfunction

  // Queue of coded soft bits, oldest in the low bits
  logic [20:0] queue;
  logic [2:0]  count;
  logic [1:0]  layer;
  logic [2:0]  phase;
  logic        first_pending;
  logic        last_pending;

  logic [2:0]  rate;
  logic [2:0]  period;
  logic [2:0]  point_size;
  logic [2:0]  need;
  logic        emit;

  assign rate = layer_setting(config_q, layer).rate;
  assign period = puncture_period(rate);
  assign point_size = point_bits(layer_setting(config_q, group_layer).modulation);
  assign need = (phase == 3'd0) ? 3'd2 : 3'd1;
  assign emit = (count >= need) & (~step_valid | step_ready);
  assign group_taken = group_valid & (count < need);

  // Single-bit steps: X sent (1) or Y sent (0), by rate and phase
  logic x_sent;

  always_comb begin
    case (rate)
      RATE_3_4: x_sent = (phase == 3'd2);
      RATE_5_6: x_sent = (phase == 3'd2) | (phase == 3'd4);
      RATE_7_8: x_sent = (phase == 3'd4) | (phase == 3'd6);
      default: x_sent = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
      layer <= 2'd0;
      phase <= 3'd0;
      first_pending <= 1'b0;
      last_pending <= 1'b0;
    end else if (emit) begin
      count <= count - need;
      phase <= (phase == period - 3'd1) ? 3'd0 : phase + 3'd1;
      first_pending <= 1'b0;
      if (count == need) begin
        last_pending <= 1'b0;
      end
    end else if (group_taken) begin
      count <= count + point_size;
      layer <= group_layer;
      if (group_first) begin
        phase <= 3'd0;
        first_pending <= 1'b1;
      end
      if (group_last) begin
        last_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      queue <= (phase == 3'd0) ? {6'd0, queue[20:6]} : {3'd0, queue[20:3]};
    end else if (group_taken) begin
      queue <= (count == 3'd0) ? {3'd0, group_bits} : {group_bits, queue[2:0]};
    end
  end

  // Step register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_layer <= 2'd0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      step_erase <= 2'b00;
    end else if (emit) begin
      step_valid <= 1'b1;
      step_layer <= layer;
      step_first <= first_pending;
      step_last <= last_pending & (count == need);
      if (phase == 3'd0) begin
        step_erase <= 2'b00;
      end else begin
        step_erase <= x_sent ? 2'b01 : 2'b10;
      end
    end else if (step_ready) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      if (phase == 3'd0) begin
        step_soft_x <= queue[2:0];
        step_soft_y <= queue[5:3];
      end else begin
        step_soft_x <= x_sent ? queue[2:0] : 3'd0;
        step_soft_y <= x_sent ? 3'd0 : queue[2:0];
      end
    end
  end

endmodule
