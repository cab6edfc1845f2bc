// Frequency re-interleave over FRI0 and FRI1
//
// The points of the next output symbol arrive in the order j and are written at
// position a(j) into one macro, ten 6-bit points a word: position p lies in word
// p mod 512, slot p div 512, under the bit mask. Each strobe swaps the macros and
// starts sending the one written before, positions in order, each carrier with
// the modulation of its layer (found from the inverse of a(j)), and then the
// TMCC carriers. A four-entry output queue with credits keeps the macro reads
// going at up to one a cycle against out_ready.
module freq_reint
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  chip_config_t config_q,
  input  logic         symbol_strobe,
  input  logic         tx_valid,
  input  logic [5:0]   tx_point,
  input  logic         tx_first,
  input  logic         output_tmcc_phase,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [5:0]   out_point,
  output logic [1:0]   out_mod,
  output logic         out_tmcc,
  output logic         out_first,

  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [8:0]   bist_address,
  input  logic         bist_data,
  output logic [1:0]   bist_fail
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Mode constants and layer bounds in j
  // ---------------------------------------------------------------------------

  logic [1:0]  mode;
  logic [12:0] carrier_limit;
  logic [8:0]  segment_last;
  logic [12:0] inverse_step;
  logic [5:0]  tmcc_limit;
  logic [12:0] bound_a;
  logic [12:0] bound_b;
  logic [4:0]  segments_ab;

  assign mode = config_q.mode;
  assign segments_ab = {1'b0, config_q.layer[0].segments} + {1'b0, config_q.layer[1].segments};

  // Segments times 96, shifted up for modes 2 and 3
  function automatic logic [12:0] layer_bound(input logic [4:0] segments, input logic [1:0] mode_code);
    logic [12:0] mode1_bound;
    mode1_bound = 13'({segments, 6'd0}) + 13'({segments, 5'd0});
    case (mode_code)
      2'd2: layer_bound = mode1_bound << 1;
      2'd3: layer_bound = mode1_bound << 2;
      default: layer_bound = mode1_bound;
    endcase
  endfunction

  always_comb begin
    case (mode)
      2'd2: begin
        carrier_limit = 13'd2496;
        segment_last = 9'd191;
        inverse_step = 13'd1729;
        tmcc_limit = 6'd26;
      end
      2'd3: begin
        carrier_limit = 13'd4992;
        segment_last = 9'd383;
        inverse_step = 13'd4225;
        tmcc_limit = 6'd52;
      end
      default: begin
        carrier_limit = 13'd1248;
        segment_last = 9'd95;
        inverse_step = 13'd481;
        tmcc_limit = 6'd13;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_a <= '0;
      bound_b <= '0;
    end else begin
      bound_a <= layer_bound({1'b0, config_q.layer[0].segments}, mode);
      bound_b <= layer_bound(segments_ab, mode);
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer swap
  // ---------------------------------------------------------------------------

  logic write_buffer;
  logic send_buffer;
  logic symbol_open;
  logic send_start;

  assign send_start = symbol_strobe & symbol_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      send_buffer <= 1'b0;
      symbol_open <= 1'b0;
    end else if (symbol_strobe) begin
      write_buffer <= ~write_buffer;
      send_buffer <= write_buffer;
      symbol_open <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Writes at a(j)
  // ---------------------------------------------------------------------------

  logic        point_pending;
  logic [5:0]  point_value;
  logic [12:0] write_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_pending <= 1'b0;
      point_value <= '0;
    end else begin
      point_pending <= tx_valid;
      if (tx_valid) begin
        point_value <= tx_point;
      end
    end
  end

  // The generator restarts on tx_first and is read the cycle after
  interleave_position u_position (
    .clk(clk),
    .rst_n(rst_n),
    .mode(mode),
    .start(tx_valid & tx_first),
    .advance(point_pending),
    .position(write_position)
  );

  // ---------------------------------------------------------------------------
  // Send sequence: data positions, then TMCC carriers
  // ---------------------------------------------------------------------------

  logic        sending_data;
  logic        sending_tmcc;
  logic [12:0] send_position;
  logic [8:0]  segment_offset;
  logic [12:0] carrier_j;
  logic [12:0] segment_j;
  logic [5:0]  tmcc_count;
  logic        send_issue;
  logic        send_ready;

  assign send_issue = (sending_data | sending_tmcc) & send_ready & ~symbol_strobe;

  // Inverse interleave: j = 13 * k + s, k stepping by 13^-1 mod Nc along a segment
  logic [13:0] j_sum;
  logic [12:0] j_next;
  logic        segment_end;

  assign j_sum = {1'b0, carrier_j} + {1'b0, inverse_step};
  assign j_next = (j_sum >= {1'b0, carrier_limit}) ? 13'(j_sum - {1'b0, carrier_limit}) : j_sum[12:0];
  assign segment_end = (segment_offset == segment_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_data <= 1'b0;
      sending_tmcc <= 1'b0;
      send_position <= '0;
      segment_offset <= '0;
      carrier_j <= '0;
      segment_j <= '0;
      tmcc_count <= '0;
    end else if (send_start) begin
      sending_data <= 1'b1;
      sending_tmcc <= 1'b0;
      send_position <= '0;
      segment_offset <= '0;
      carrier_j <= '0;
      segment_j <= carrier_limit;
      tmcc_count <= '0;
    end else if (send_issue) begin
      if (sending_data) begin
        send_position <= send_position + 13'd1;
        if (send_position == carrier_limit - 13'd1) begin
          sending_data <= 1'b0;
          sending_tmcc <= 1'b1;
        end
        if (segment_end) begin
          segment_offset <= '0;
          segment_j <= segment_j - 13'd12;
          carrier_j <= segment_j - 13'd12;
        end else begin
          segment_offset <= segment_offset + 9'd1;
          carrier_j <= j_next;
        end
      end else begin
        tmcc_count <= tmcc_count + 6'd1;
        if (tmcc_count == tmcc_limit - 6'd1) begin
          sending_tmcc <= 1'b0;
        end
      end
    end
  end

  // Modulation of the layer that carries j
  logic [1:0] carrier_mod;

  always_comb begin
    if (carrier_j < bound_a) begin
      carrier_mod = config_q.layer[0].modulation;
    end else if (carrier_j < bound_b) begin
      carrier_mod = config_q.layer[1].modulation;
    end else begin
      carrier_mod = config_q.layer[2].modulation;
    end
  end

  // Send request
  logic       request;
  logic       request_tmcc;
  logic       request_first;
  logic [8:0] request_word;
  logic [3:0] request_slot;
  logic [1:0] request_mod;
  logic       request_phase;
  logic       request_grant;
  logic       request_blocked;

  assign request_grant = request & ~request_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_tmcc <= 1'b0;
      request_first <= 1'b0;
      request_word <= '0;
      request_slot <= '0;
      request_mod <= '0;
      request_phase <= 1'b0;
    end else if (send_issue) begin
      request <= 1'b1;
      request_tmcc <= sending_tmcc;
      request_first <= sending_data & (send_position == 13'd0);
      request_word <= send_position[8:0];
      request_slot <= send_position[12:9];
      request_mod <= sending_tmcc ? 2'd0 : carrier_mod;
      request_phase <= output_tmcc_phase;
    end else if (request_grant) begin
      request <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro ports, writes first
  // ---------------------------------------------------------------------------

  logic       read_access;
  logic [1:0] macro_enable;
  logic [1:0] macro_write;
  logic [8:0] macro_address [2];
  logic [5:0] macro_point;
  logic [9:0] macro_slot;

  // A TMCC request takes no macro read
  assign read_access = request & ~request_tmcc;
  assign request_blocked = read_access & point_pending & (send_buffer == write_buffer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_address[0] <= '0;
      macro_address[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        macro_enable[b] <= (point_pending & (write_buffer == 1'(b))) | (request_grant & ~request_tmcc & (send_buffer == 1'(b)));
        macro_write[b] <= point_pending & (write_buffer == 1'(b));
        if (point_pending & (write_buffer == 1'(b))) begin
          macro_address[b] <= write_position[8:0];
        end else if (request_grant & ~request_tmcc & (send_buffer == 1'(b))) begin
          macro_address[b] <= request_word;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_point <= '0;
      macro_slot <= '0;
    end else if (point_pending) begin
      macro_point <= point_value;
      macro_slot <= 10'd1 << write_position[12:9];
    end
  end

  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_data = {4'd0, {10{macro_point}}};

  always_comb begin
    write_mask = '0;
    for (int s = 0; s < 10; s++) begin
      write_mask[6 * s +: 6] = {6{macro_slot[s]}};
    end
  end

  logic [63:0] read_data [2];

  sram_sp_512x64 u_fri0 (
    .clk(clk),
    .enable(macro_enable[0]),
    .write(macro_write[0]),
    .address(macro_address[0]),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data[0]),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[0])
  );

  sram_sp_512x64 u_fri1 (
    .clk(clk),
    .enable(macro_enable[1]),
    .write(macro_write[1]),
    .address(macro_address[1]),
    .write_data(write_data),
    .write_mask(write_mask),
    .read_data(read_data[1]),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1])
  );

  // ---------------------------------------------------------------------------
  // Return pipeline: read_data is valid two cycles after the macro request
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       tmcc;
    logic       first;
    logic       buffer;
    logic [3:0] slot;
    logic [1:0] mod;
    logic       phase;
  } return_tag_t;

  logic [2:0]  return_valid;
  return_tag_t return_tag [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        return_tag[i] <= '0;
      end
    end else begin
      return_valid <= {return_valid[1:0], request_grant};
      return_tag[0] <= {request_tmcc, request_first, send_buffer, request_slot, request_mod, request_phase};
      for (int i = 1; i < 3; i++) begin
        return_tag[i] <= return_tag[i-1];
      end
    end
  end

  return_tag_t returned;
  logic [63:0] return_word;
  logic [5:0]  return_point;
  logic [9:0]  return_entry;

  assign returned = return_tag[2];
  assign return_word = returned.buffer ? read_data[1] : read_data[0];

  always_comb begin
    if (returned.tmcc) begin
      return_point = {5'd0, returned.phase};
    end else begin
      return_point = return_word[6 * returned.slot +: 6];
    end
  end

  assign return_entry = {returned.first, returned.tmcc, returned.mod, return_point};

  // ---------------------------------------------------------------------------
  // Output queue with credits for every request in flight
  // ---------------------------------------------------------------------------

  logic [9:0] queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] reserved;
  logic       queue_pop;
  logic       queue_push;

  assign queue_push = return_valid[2];
  assign queue_pop = out_valid & out_ready;
  assign send_ready = (reserved < 3'(QUEUE_DEPTH)) & ~request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      reserved <= reserved + 3'(send_issue) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= return_entry;
    end
  end

  assign out_valid = (queue_count != 3'd0);
  assign out_first = queue[queue_read][9];
  assign out_tmcc = queue[queue_read][8];
  assign out_mod = queue[queue_read][7:6];
  assign out_point = queue[queue_read][5:0];

endmodule
