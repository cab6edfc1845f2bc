// Survivor traceback with two pointers and their bit-reversal stacks
module viterbi_traceback
  import oleander_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Traceback requests
  input  logic        request_valid,
  output logic        request_ready,
  input  logic [7:0]  request_top,
  input  logic [6:0]  request_length,
  input  logic        request_first,
  input  logic        request_slot,
  input  logic        start_valid,
  input  logic [5:0]  start_state,

  // Survivor overwrite check
  input  logic [7:0]  write_address,
  input  logic        write_advance,
  output logic        write_hazard,

  // Survivor reads, {SRV1, SRV0}
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data,

  // Decoded bits in step order
  output logic        bit_valid,
  output logic        bit_value,
  output logic        bit_first,
  output logic        bit_slot
);

  // A request names its newest step, from which the path is traced from the
  // step's best state: 64 steps without output, then request_length steps that
  // are decoded. The best state follows the request a few cycles later. The two
  // pointers take requests in turn and own alternate cycles of the survivor B
  // ports, so each reads one step every two cycles. Decoded bits come out newest
  // first and are pushed onto the pointer's own stack, which is emptied in step
  // order once its traceback has ended; stacks are emptied in request order.

  localparam int PHASES = 64 / ACS_UNITS;
  localparam int BUTTERFLIES = ACS_UNITS / 2;

  // Position of a state's decision in {SRV1, SRV0}
  function automatic int survivor_bit(input int state);
    int unit;
    int step_phase;
    int word_bit;
    unit = (state % 32) % BUTTERFLIES;
    step_phase = (state % 32) / BUTTERFLIES;
    word_bit = (state / 32) * BUTTERFLIES + unit;
    if (PHASES == 1) begin
      survivor_bit = word_bit;
    end else if (PHASES == 2) begin
      survivor_bit = step_phase * 32 + word_bit;
    end else begin
      survivor_bit = (step_phase % 2) * 32 + (step_phase / 2) * 16 + word_bit;
    end
  endfunction

  // Pending request
  logic       pending_valid_q;
  logic       pending_start_known_q;
  logic [5:0] pending_start_q;
  logic [7:0] pending_top_q;
  logic [6:0] pending_length_q;
  logic       pending_first_q;
  logic       pending_slot_q;
  logic       next_pointer_q;
  logic [1:0] active_q;
  logic       accept;

  // A request is taken once its start state is known. Only one request can be
  // in flight between the array and a pointer, because the array holds back the
  // next ranked step while this one is pending. The start state comes some
  // cycles after the newest step's last survivor word is written, so no read of
  // that word comes too early.
  assign request_ready = ~pending_valid_q;
  assign accept = pending_valid_q & (pending_start_known_q | start_valid) & ~active_q[next_pointer_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
      pending_start_known_q <= 1'b0;
      next_pointer_q <= 1'b0;
    end else begin
      if (request_valid && !pending_valid_q) begin
        pending_valid_q <= 1'b1;
      end else if (accept) begin
        pending_valid_q <= 1'b0;
      end
      if (accept) begin
        pending_start_known_q <= 1'b0;
      end else if (start_valid) begin
        pending_start_known_q <= 1'b1;
      end
      if (accept) begin
        next_pointer_q <= ~next_pointer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      pending_start_q <= start_state;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && !pending_valid_q) begin
      pending_top_q <= request_top;
      pending_length_q <= request_length;
      pending_first_q <= request_first;
      pending_slot_q <= request_slot;
    end
  end

  // Pointers
  logic       cycle_parity_q;
  logic [1:0] started_q;
  logic [7:0] address_q [2];
  logic [7:0] remaining_q [2];
  logic [6:0] length_q [2];
  logic [5:0] start_q [2];
  logic [1:0] first_q;
  logic [1:0] slot_q;
  logic [1:0] stack_done_q;
  logic       issuer;
  logic       decode_read;
  logic       issue;

  // Pointer p reads in the cycles after those in which the parity equals ~p
  assign issuer = ~cycle_parity_q;
  assign decode_read = remaining_q[issuer] <= {1'b0, length_q[issuer]};
  assign issue = active_q[issuer] & ~(decode_read & stack_done_q[issuer]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_parity_q <= 1'b0;
      active_q <= 2'b00;
      started_q <= 2'b00;
      for (int p = 0; p < 2; p++) begin
        remaining_q[p] <= 8'd0;
      end
    end else begin
      cycle_parity_q <= ~cycle_parity_q;
      for (int p = 0; p < 2; p++) begin
        if (accept && (next_pointer_q == 1'(p))) begin
          active_q[p] <= 1'b1;
          started_q[p] <= 1'b0;
          remaining_q[p] <= 8'd64 + {1'b0, pending_length_q};
        end else if (issue && (issuer == 1'(p))) begin
          started_q[p] <= 1'b1;
          remaining_q[p] <= remaining_q[p] - 8'd1;
          if (remaining_q[p] == 8'd1) begin
            active_q[p] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (accept && (next_pointer_q == 1'(p))) begin
        address_q[p] <= pending_top_q;
        length_q[p] <= pending_length_q;
        start_q[p] <= start_valid ? start_state : pending_start_q;
        first_q[p] <= pending_first_q;
        slot_q[p] <= pending_slot_q;
      end else if (issue && (issuer == 1'(p))) begin
        address_q[p] <= address_q[p] - 8'd1;
      end
    end
  end

  // The decisions of the last six steps of a traceback would only reach state
  // bits that are never pushed, so those steps take their slots without reading
  // the survivors. This frees the oldest steps of the ring 12 cycles early.
  logic memory_read;

  assign memory_read = remaining_q[issuer] > 8'd6;

  // Overwrite check, one cycle ahead: the step to be written next must not be
  // one that a running or pending traceback has still to read. It is checked for
  // both possible next write addresses against the current pointers, which is
  // safe because a pointer's range only shrinks and a request made in this cycle
  // ends on the step written now.
  logic [7:0] next_address [2];
  logic [1:0] next_hazard;
  logic       write_hazard_q;

  assign next_address[0] = write_address;
  assign next_address[1] = write_address + 8'd1;

  for (genvar advance = 0; advance < 2; advance++) begin : g_hazard
    logic [8:0] pointer_distance [2];
    logic [8:0] pending_distance;
    logic [1:0] pointer_hazard;

    for (genvar p = 0; p < 2; p++) begin : g_pointer
      assign pointer_distance[p] = {1'b0, address_q[p] - next_address[advance]} + 9'd6;
      assign pointer_hazard[p] = active_q[p] & (pointer_distance[p] < {1'b0, remaining_q[p]});
    end

    assign pending_distance = {1'b0, pending_top_q - next_address[advance]};
    assign next_hazard[advance] = (|pointer_hazard) | (pending_valid_q & (pending_distance < 9'd58 + {2'd0, pending_length_q}));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hazard_q <= 1'b0;
    end else begin
      write_hazard_q <= next_hazard[write_advance];
    end
  end

  assign write_hazard = write_hazard_q;

  // Read requests and their tags until the data returns
  logic       read_enable_q;
  logic [7:0] read_address_q;
  logic [2:0] tag_valid_q;
  logic [2:0] tag_pointer_q;
  logic [2:0] tag_initial_q;
  logic [2:0] tag_decode_q;
  logic [2:0] tag_last_q;
  logic [2:0] tag_first_q;
  logic [2:0] tag_slot_q;

  assign read_enable = read_enable_q;
  assign read_address = read_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      tag_valid_q <= 3'b000;
    end else begin
      read_enable_q <= issue & memory_read;
      tag_valid_q <= {tag_valid_q[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= address_q[issuer];
    tag_pointer_q <= {tag_pointer_q[1:0], issuer};
    tag_initial_q <= {tag_initial_q[1:0], ~started_q[issuer]};
    tag_decode_q <= {tag_decode_q[1:0], decode_read};
    tag_last_q <= {tag_last_q[1:0], remaining_q[issuer] == 8'd1};
    tag_first_q <= {tag_first_q[1:0], first_q[issuer]};
    tag_slot_q <= {tag_slot_q[1:0], slot_q[issuer]};
  end

  // Path step: the decision of the current state selects its predecessor
  logic [63:0] survivor;
  logic [5:0]  path_state_q [2];
  logic        data_valid;
  logic        data_pointer;
  logic [5:0]  path_state;
  logic        decision;

  for (genvar state = 0; state < 64; state++) begin : g_survivor
    assign survivor[state] = read_data[survivor_bit(state)];
  end

  assign data_valid = tag_valid_q[2];
  assign data_pointer = tag_pointer_q[2];
  assign path_state = tag_initial_q[2] ? start_q[data_pointer] : path_state_q[data_pointer];
  assign decision = survivor[path_state];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (data_valid && (data_pointer == 1'(p))) begin
        path_state_q[p] <= {path_state[4:0], decision};
      end
    end
  end

  // Bit-reversal stacks
  logic [63:0] stack_q [2];
  logic [6:0]  stack_count_q [2];
  logic [1:0]  stack_first_q;
  logic [1:0]  stack_slot_q;
  logic        turn_q;
  logic        pop;
  logic        bit_valid_q;
  logic        bit_value_q;
  logic        bit_first_q;
  logic        bit_slot_q;

  assign pop = stack_done_q[turn_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stack_done_q <= 2'b00;
      turn_q <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        stack_count_q[p] <= 7'd0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (data_valid && tag_decode_q[2] && (data_pointer == 1'(p))) begin
          stack_count_q[p] <= stack_count_q[p] + 7'd1;
          if (tag_last_q[2]) begin
            stack_done_q[p] <= 1'b1;
          end
        end else if (pop && (turn_q == 1'(p))) begin
          stack_count_q[p] <= stack_count_q[p] - 7'd1;
          if (stack_count_q[p] == 7'd1) begin
            stack_done_q[p] <= 1'b0;
          end
        end
      end
      if (pop && (stack_count_q[turn_q] == 7'd1)) begin
        turn_q <= ~turn_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (data_valid && tag_decode_q[2] && (data_pointer == 1'(p))) begin
        stack_q[p] <= {stack_q[p][62:0], path_state[5]};
        if (tag_last_q[2]) begin
          stack_first_q[p] <= tag_first_q[2];
          stack_slot_q[p] <= tag_slot_q[2];
        end
      end else if (pop && (turn_q == 1'(p))) begin
        stack_q[p] <= {1'b0, stack_q[p][63:1]};
        stack_first_q[p] <= 1'b0;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_valid_q <= 1'b0;
      bit_value_q <= 1'b0;
      bit_first_q <= 1'b0;
      bit_slot_q <= 1'b0;
    end else begin
      bit_valid_q <= pop;
      if (pop) begin
        bit_value_q <= stack_q[turn_q][0];
        bit_first_q <= stack_first_q[turn_q];
        bit_slot_q <= stack_slot_q[turn_q];
      end
    end
  end

  assign bit_valid = bit_valid_q;
  assign bit_value = bit_value_q;
  assign bit_first = bit_first_q;
  assign bit_slot = bit_slot_q;

endmodule
