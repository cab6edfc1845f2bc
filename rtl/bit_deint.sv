// Bit deinterleaver and depuncturer: soft points in, trellis steps out
// Points pass the lane delays in BDI and leave as whole groups, which the depuncturer
// cuts into steps. A block's frame position is worked out while its first point waits at
// the input. Points of a layer that is switched off are dropped, and so are a layer's
// points until its first block start after reset.
module bit_deint
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  chip_config_t config_q,

  input  logic         soft_valid,
  output logic         soft_ready,
  input  logic [17:0]  soft_bits,
  input  logic [1:0]   soft_layer,
  input  logic         soft_first,
  input  logic         soft_last,
  input  symbol_tag_t  soft_tag,

  output logic         step_valid,
  input  logic         step_ready,
  output logic [2:0]   step_soft_x,
  output logic [2:0]   step_soft_y,
  output logic [1:0]   step_erase,
  output logic [1:0]   step_layer,
  output logic         step_first,
  output logic         step_last,
  output logic [22:0]  step_position,
  output logic [3:0]   step_frame,
  output logic         step_locked,

  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  output logic         bist_fail
);

  // Input admission
  logic          running;
  layer_config_t input_setting;
  logic          input_live;
  logic          input_started;
  logic          input_drop;
  logic [2:0]    layer_started;

  always_comb begin
    case (soft_layer)
      2'd1: begin
        input_setting = config_q.layer[1];
        input_started = layer_started[1];
      end
      2'd2: begin
        input_setting = config_q.layer[2];
        input_started = layer_started[2];
      end
      default: begin
        input_setting = config_q.layer[0];
        input_started = layer_started[0];
      end
    endcase
  end

  assign input_live = (soft_layer != LAYER_NONE) & (input_setting.modulation != MOD_OFF) & (input_setting.segments != 4'd0);
  assign input_drop = ~input_live | (~soft_first & ~input_started);

  // Block position, ready before the block's first point is taken
  logic position_start;
  logic position_busy;
  logic position_done;
  logic position_ready;
  logic delay_in_valid;
  logic delay_in_ready;

  // No start in the done cycle, because a second pass would overwrite the position
  // while the block's first steps leave
  assign position_start = running & soft_valid & ~input_drop & soft_first & ~position_busy & ~position_done & ~position_ready;
  assign delay_in_valid = running & soft_valid & ~input_drop & (~soft_first | position_ready);
  assign soft_ready = running & (input_drop | (delay_in_ready & (~soft_first | position_ready)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      position_ready <= 1'b0;
      layer_started <= 3'b000;
    end else begin
      running <= 1'b1;
      if (position_done) begin
        position_ready <= 1'b1;
      end else if (delay_in_valid & delay_in_ready & soft_first) begin
        position_ready <= 1'b0;
      end
      if (delay_in_valid & delay_in_ready & soft_first) begin
        layer_started[soft_layer] <= 1'b1;
      end
    end
  end

  bit_deint_position u_position (
    .clk(clk),
    .rst_n(rst_n),
    .start(position_start),
    .mode(config_q.mode),
    .setting(input_setting),
    .symbol(soft_tag.symbol),
    .frame(soft_tag.frame),
    .busy(position_busy),
    .done(position_done),
    .position(step_position),
    .position_frame(step_frame)
  );

  // Lock of the block, taken with its tag and shown with its position
  logic lock_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_pending <= 1'b0;
      step_locked <= 1'b0;
    end else begin
      if (position_start) begin
        lock_pending <= soft_tag.locked;
      end
      if (position_done) begin
        step_locked <= lock_pending;
      end
    end
  end

  // Lane delays
  logic        group_valid;
  logic        group_taken;
  logic [17:0] group_bits;
  logic [1:0]  group_layer;
  logic        group_first;
  logic        group_last;
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;
  logic [63:0] memory_read_data;

  bit_deint_delay u_delay (
    .clk(clk),
    .rst_n(rst_n),
    .config_q(config_q),
    .in_valid(delay_in_valid),
    .in_ready(delay_in_ready),
    .in_bits(soft_bits),
    .in_layer(soft_layer),
    .in_first(soft_first),
    .in_last(soft_last),
    .out_valid(group_valid),
    .out_taken(group_taken),
    .out_bits(group_bits),
    .out_layer(group_layer),
    .out_first(group_first),
    .out_last(group_last),
    .memory_enable(memory_enable),
    .memory_write(memory_write),
    .memory_address(memory_address),
    .memory_write_data(memory_write_data),
    .memory_write_mask(memory_write_mask),
    .memory_read_data(memory_read_data)
  );

  sram_sp_64x64 u_bdi (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .write_mask(memory_write_mask),
    .read_data(memory_read_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail)
  );

  // Depuncture
  bit_deint_depuncture u_depuncture (
    .clk(clk),
    .rst_n(rst_n),
    .config_q(config_q),
    .group_valid(group_valid),
    .group_taken(group_taken),
    .group_bits(group_bits),
    .group_layer(group_layer),
    .group_first(group_first),
    .group_last(group_last),
    .step_valid(step_valid),
    .step_ready(step_ready),
    .step_soft_x(step_soft_x),
    .step_soft_y(step_soft_y),
    .step_erase(step_erase),
    .step_layer(step_layer),
    .step_first(step_first),
    .step_last(step_last)
  );

endmodule
