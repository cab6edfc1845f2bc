// Lane delays of the bit deinterleaver, kept in BDI
// Lane k of a layer waits (b-1-k) * Dstep points. We take the layer's points as rows of
// Dstep columns, so lane k of one column is a ring of b-1-k soft bits, and row q reads
// entry q mod (b-1-k) and writes the new soft bit in its place. A column's rings lie side
// by side in one word: three columns a word for 16QAM, twenty for QPSK, and for 64QAM
// lanes 0 and 1 of two columns share one word and lanes 2 to 4 of three columns another.
// Every point reads its words once and writes each lane alone through the bit mask, so
// a 64QAM point takes seven accesses. Each layer owns 20 words, which are cleared after
// reset.
module bit_deint_delay
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  chip_config_t config_q,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [17:0]  in_bits,
  input  logic [1:0]   in_layer,
  input  logic         in_first,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_taken,
  output logic [17:0]  out_bits,
  output logic [1:0]   out_layer,
  output logic         out_first,
  output logic         out_last,

  output logic         memory_enable,
  output logic         memory_write,
  output logic [5:0]   memory_address,
  output logic [63:0]  memory_write_data,
  output logic [63:0]  memory_write_mask,
  input  logic [63:0]  memory_read_data
);

  // Clear after reset
  logic       clearing;
  logic [5:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 6'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 6'd1;
      clearing <= (clear_address != 6'd63);
    end
  end

  // Point being written
  logic        held;
  logic [17:0] held_bits;
  logic [1:0]  held_layer;
  logic        held_first;
  logic        held_last;
  logic        issue;
  logic        issue_last;

  assign in_ready = ~clearing & ~held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (in_valid & in_ready) begin
      held <= 1'b1;
    end else if (issue & issue_last) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_ready) begin
      held_bits <= in_bits;
      held_layer <= in_layer;
      held_first <= in_first;
      held_last <= in_last;
    end
  end

  // Column and row counters of each layer
  logic [6:0] column_count [3];
  logic [2:0] row_five_count [3];
  logic [1:0] row_four_count [3];
  logic [1:0] row_three_count [3];

  logic [1:0] modulation;
  logic [6:0] column;
  logic [2:0] row_five;
  logic [1:0] row_four;
  logic [1:0] row_three;
  logic [5:0] base;

  always_comb begin
    case (held_layer)
      2'd1: begin
        modulation = config_q.layer[1].modulation;
        column = column_count[1];
        row_five = row_five_count[1];
        row_four = row_four_count[1];
        row_three = row_three_count[1];
        base = 6'd20;
      end
      2'd2: begin
        modulation = config_q.layer[2].modulation;
        column = column_count[2];
        row_five = row_five_count[2];
        row_four = row_four_count[2];
        row_three = row_three_count[2];
        base = 6'd40;
      end
      default: begin
        modulation = config_q.layer[0].modulation;
        column = column_count[0];
        row_five = row_five_count[0];
        row_four = row_four_count[0];
        row_three = row_three_count[0];
        base = 6'd0;
      end
    endcase
  end

  // Word and field of each ring
  logic [6:0] column_third;
  logic [6:0] column_third_rest;
  logic [6:0] column_twentieth;
  logic [6:0] column_twentieth_rest;
  logic [4:0] pair_offset;
  logic [4:0] triple_offset;
  logic [5:0] pair_address;
  logic [5:0] triple_address;
  logic [5:0] qpsk_address;

  assign column_third = column / 7'd3;
  assign column_third_rest = column % 7'd3;
  assign column_twentieth = column / 7'd20;
  assign column_twentieth_rest = column % 7'd20;
  assign pair_offset = column[0] ? 5'd9 : 5'd0;
  assign triple_offset = {column_third_rest[1:0], 3'b000} - {2'b00, column_third_rest[1:0], 1'b0};
  assign pair_address = base + {2'b00, column[4:1]};
  assign triple_address = base + column_third[5:0] + ((modulation == MOD_64QAM) ? 6'd12 : 6'd0);
  assign qpsk_address = base + column_twentieth[5:0];

  // Access sequence of one point
  logic [2:0] access_step;
  logic       step_write;
  logic [5:0] step_address;
  logic [4:0] step_field;
  logic [2:0] step_lane;

  always_comb begin
    step_write = 1'b1;
    step_lane = 3'd0;
    step_field = 5'd0;
    step_address = triple_address;
    issue_last = 1'b0;
    case (modulation)
      MOD_64QAM: begin
        case (access_step)
          3'd0: begin
            step_write = 1'b0;
            step_address = pair_address;
          end
          3'd1: begin
            step_address = pair_address;
            step_field = pair_offset + {2'b00, row_five};
          end
          3'd2: begin
            step_address = pair_address;
            step_lane = 3'd1;
            step_field = pair_offset + 5'd5 + {3'b000, row_four};
          end
          3'd3: begin
            step_write = 1'b0;
          end
          3'd4: begin
            step_lane = 3'd2;
            step_field = triple_offset + {3'b000, row_three};
          end
          3'd5: begin
            step_lane = 3'd3;
            step_field = triple_offset + 5'd3 + {4'b0000, row_four[0]};
          end
          default: begin
            step_lane = 3'd4;
            step_field = triple_offset + 5'd5;
            issue_last = 1'b1;
          end
        endcase
      end
      MOD_16QAM: begin
        case (access_step)
          3'd0: begin
            step_write = 1'b0;
          end
          3'd1: begin
            step_field = triple_offset + {3'b000, row_three};
          end
          3'd2: begin
            step_lane = 3'd1;
            step_field = triple_offset + 5'd3 + {4'b0000, row_four[0]};
          end
          default: begin
            step_lane = 3'd2;
            step_field = triple_offset + 5'd5;
            issue_last = 1'b1;
          end
        endcase
      end
      default: begin
        step_address = qpsk_address;
        if (access_step == 3'd0) begin
          step_write = 1'b0;
        end else begin
          step_field = column_twentieth_rest[4:0];
          issue_last = 1'b1;
        end
      end
    endcase
  end

  // Output register: empty, filling from the accesses, or full
  logic filling;

  assign issue = held & ~clearing & ((access_step != 3'd0) | (~filling & ~out_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_step <= 3'd0;
    end else if (issue) begin
      access_step <= issue_last ? 3'd0 : access_step + 3'd1;
    end
  end

  // Layer counters advance with the point's last access
  logic [6:0] column_last;
  logic       row_end;

  always_comb begin
    case (modulation)
      MOD_64QAM: column_last = 7'd23;
      MOD_16QAM: column_last = 7'd39;
      default: column_last = 7'd119;
    endcase
  end

  assign row_end = (column == column_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int layer = 0; layer < 3; layer++) begin
        column_count[layer] <= 7'd0;
        row_five_count[layer] <= 3'd0;
        row_four_count[layer] <= 2'd0;
        row_three_count[layer] <= 2'd0;
      end
    end else if (issue & issue_last) begin
      for (int layer = 0; layer < 3; layer++) begin
        if (held_layer == layer[1:0]) begin
          column_count[layer] <= row_end ? 7'd0 : column + 7'd1;
          if (row_end) begin
            row_five_count[layer] <= (row_five == 3'd4) ? 3'd0 : row_five + 3'd1;
            row_four_count[layer] <= row_four + 2'd1;
            row_three_count[layer] <= (row_three == 2'd2) ? 2'd0 : row_three + 2'd1;
          end
        end
      end
    end
  end

  // Memory port registers
  logic [2:0]  write_value;
  logic [20:0] field_select;
  logic        access_capture;
  logic        access_last;
  logic [2:0]  access_lane;
  logic [4:0]  access_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      access_capture <= 1'b0;
      access_last <= 1'b0;
    end else begin
      memory_enable <= clearing | issue;
      memory_write <= clearing | (issue & step_write);
      access_capture <= issue & step_write;
      access_last <= issue & issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      memory_address <= clear_address;
      write_value <= 3'd0;
      field_select <= '1;
    end else if (issue) begin
      memory_address <= step_address;
      write_value <= held_bits[3 * step_lane +: 3];
      field_select <= 21'd1 << step_field;
      access_lane <= step_lane;
      access_field <= step_field;
    end
  end

  always_comb begin
    memory_write_data = {1'b0, {21{write_value}}};
    for (int field = 0; field < 21; field++) begin
      memory_write_mask[3 * field +: 3] = {3{field_select[field]}};
    end
    memory_write_mask[63] = 1'b0;
  end

  // Capture each lane's old soft bit a cycle after its write, when the read is back
  logic       capture_valid;
  logic       capture_last;
  logic [2:0] capture_lane;
  logic [4:0] capture_field;
  logic [2:0] capture_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      capture_valid <= access_capture;
      capture_last <= access_last;
    end
  end

  always_ff @(posedge clk) begin
    capture_lane <= access_lane;
    capture_field <= access_field;
  end

  assign capture_value = memory_read_data[3 * capture_field +: 3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (issue & (access_step == 3'd0)) begin
        filling <= 1'b1;
      end else if (capture_last) begin
        filling <= 1'b0;
      end
      if (capture_last) begin
        out_valid <= 1'b1;
      end else if (out_taken) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue & (access_step == 3'd0)) begin
      out_bits <= held_bits;
      out_layer <= held_layer;
      out_first <= held_first;
      out_last <= held_last;
    end else if (capture_valid) begin
      // A constant part-select a lane, since Yosys turns the variable one into a
      // read at a negative offset that Verilator simulates wrongly
      for (int lane = 0; lane < 6; lane++) begin
        if (capture_lane == lane[2:0]) begin
          out_bits[3 * lane +: 3] <= capture_value;
        end
      end
    end
  end

endmodule
