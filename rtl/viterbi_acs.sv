// Add-compare-select array and path metrics of the Viterbi decoder
module viterbi_acs
  import oleander_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 load,
  input  logic [2:0]           soft_x,
  input  logic [2:0]           soft_y,
  input  logic [1:0]           erase,
  input  logic                 clear,
  input  logic                 rank,
  output logic                 active,
  output logic [1:0]           phase,
  output logic [ACS_UNITS-1:0] decisions,
  output logic                 best_valid,
  output logic [5:0]           best_state
);

  // The 64 states are folded onto ACS_UNITS units, so one trellis step takes
  // 64/ACS_UNITS phases. In phase c butterfly b reads old states 2j and 2j+1, with
  // j = c * ACS_UNITS/2 + b, and gives new states j and j + 32. Decision bit b of a
  // phase belongs to state j and bit ACS_UNITS/2 + b to state j + 32. New upper
  // metrics of every phase but the last wait in a holding bank until the last
  // phase, because the old metrics that they replace have not been read yet.
  // For a step loaded with rank, the state with the smallest metric (lowest
  // number on a tie) is ready four cycles after the step's last phase.

  localparam int PHASES = 64 / ACS_UNITS;
  localparam int BUTTERFLIES = ACS_UNITS / 2;
  localparam int PHASE_BITS = (PHASES > 1) ? $clog2(PHASES) : 1;

  // Expected {X, Y} on the branch from state 2j into state j (d = 0)
  function automatic logic [1:0] branch_pair(input int j);
    logic [4:0] bits;
    bits = j[4:0];
    branch_pair = {bits[4] ^ bits[3] ^ bits[2], bits[3] ^ bits[2] ^ bits[0]};
  endfunction

  // Step phase
  logic       active_q;
  logic [1:0] phase_q;
  logic       active_next;
  logic [1:0] phase_next;
  logic       finishing;

  assign finishing = active_q & (phase_q == 2'(PHASES - 1));
  assign active_next = load | (active_q & ~finishing);
  assign phase_next = (load | finishing) ? 2'd0 : phase_q + {1'b0, active_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      phase_q <= 2'd0;
    end else begin
      active_q <= active_next;
      phase_q <= phase_next;
    end
  end

  assign active = active_q;
  assign phase = phase_q;

  // Branch metrics
  logic [2:0] x_cost [2];
  logic [2:0] y_cost [2];
  logic [3:0] pair_cost [4];
  logic [3:0] cost_q [4];
  logic [4:0] delta_q [4];

  assign x_cost[0] = erase[1] ? 3'd0 : soft_x;
  assign x_cost[1] = erase[1] ? 3'd0 : ~soft_x;
  assign y_cost[0] = erase[0] ? 3'd0 : soft_y;
  assign y_cost[1] = erase[0] ? 3'd0 : ~soft_y;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_cost[pair] = {1'b0, x_cost[pair >> 1]} + {1'b0, y_cost[pair & 1]};
  end

  // Costs are taken in every cycle in which a step may load, to keep them off
  // the load decision. Without a load no phase runs, so the value is unused.
  always_ff @(posedge clk) begin
    if (~active_q | finishing) begin
      for (int pair = 0; pair < 4; pair++) begin
        cost_q[pair] <= pair_cost[pair];
        delta_q[pair] <= {1'b0, pair_cost[pair]} - {1'b0, pair_cost[3 - pair]};
      end
    end
  end

  // Butterflies
  localparam int HELD_BANKS = (PHASES > 1) ? PHASES - 1 : 1;

  logic [7:0] metric_q [64];
  logic [7:0] held_q [HELD_BANKS][BUTTERFLIES];

  for (genvar b = 0; b < BUTTERFLIES; b++) begin : g_butterfly
    logic [7:0] even_metric;
    logic [7:0] odd_metric;
    logic [1:0] pair;
    logic [7:0] lower_metric;
    logic [7:0] upper_metric;
    logic       local_active_q;
    logic [1:0] local_choice;
    logic       last_phase;

    // Each butterfly keeps its own copy of the phase, so the multiplexer selects
    // and write enables in the metric loop see a small fanout. The keep attribute
    // stops synthesis from merging the copies again.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        local_active_q <= 1'b0;
      end else begin
        local_active_q <= active_next;
      end
    end

    if (PHASES == 1) begin : g_single
      assign local_choice = 2'd0;
    end else begin : g_phased
      logic [1:0] local_phase_q;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          local_phase_q <= 2'd0;
        end else begin
          local_phase_q <= phase_next;
        end
      end

      assign local_choice = local_phase_q;
    end

    assign last_phase = local_choice == 2'(PHASES - 1);

    if (PHASES == 1) begin : g_direct
      assign even_metric = metric_q[2 * b];
      assign odd_metric = metric_q[2 * b + 1];
      assign pair = branch_pair(b);
    end else begin : g_folded
      logic [7:0] even_choice [PHASES];
      logic [7:0] odd_choice [PHASES];
      logic [1:0] pair_choice [PHASES];

      for (genvar c = 0; c < PHASES; c++) begin : g_phase
        assign even_choice[c] = metric_q[2 * (BUTTERFLIES * c + b)];
        assign odd_choice[c] = metric_q[2 * (BUTTERFLIES * c + b) + 1];
        assign pair_choice[c] = branch_pair(BUTTERFLIES * c + b);
      end

      assign even_metric = even_choice[local_choice[PHASE_BITS-1:0]];
      assign odd_metric = odd_choice[local_choice[PHASE_BITS-1:0]];
      assign pair = pair_choice[local_choice[PHASE_BITS-1:0]];
    end

    // Branch costs: the pair itself and its complement
    logic [7:0] own_cost;
    logic [7:0] other_cost;
    logic [7:0] own_delta;
    logic [7:0] other_delta;

    assign own_cost = {4'd0, cost_q[pair]};
    assign other_cost = {4'd0, cost_q[~pair]};
    assign own_delta = {{3{delta_q[pair][4]}}, delta_q[pair]};
    assign other_delta = {{3{delta_q[~pair][4]}}, delta_q[~pair]};

    // Metric difference shared by both compares
    logic [7:0] metric_difference;

    assign metric_difference = odd_metric - even_metric;

    // Lower state j: own pair from 2j, complement from 2j+1
    logic [7:0] lower_from_even;
    logic [7:0] lower_from_odd;
    logic [7:0] lower_difference;

    assign lower_from_even = even_metric + own_cost;
    assign lower_from_odd = odd_metric + other_cost;
    assign lower_difference = metric_difference + other_delta;
    assign decisions[b] = lower_difference[7];
    assign lower_metric = lower_difference[7] ? lower_from_odd : lower_from_even;

    // Upper state j + 32: complement from 2j, own pair from 2j+1
    logic [7:0] upper_from_even;
    logic [7:0] upper_from_odd;
    logic [7:0] upper_difference;

    assign upper_from_even = even_metric + other_cost;
    assign upper_from_odd = odd_metric + own_cost;
    assign upper_difference = metric_difference + own_delta;
    assign decisions[BUTTERFLIES + b] = upper_difference[7];
    assign upper_metric = upper_difference[7] ? upper_from_odd : upper_from_even;

    // Metric registers written by this butterfly
    for (genvar c = 0; c < PHASES; c++) begin : g_register
      localparam int STATE = BUTTERFLIES * c + b;

      always_ff @(posedge clk) begin
        if (local_active_q && (local_choice == 2'(c))) begin
          metric_q[STATE] <= lower_metric;
        end else if (clear) begin
          metric_q[STATE] <= 8'd0;
        end
      end

      if (c == PHASES - 1) begin : g_direct
        always_ff @(posedge clk) begin
          if (local_active_q && last_phase) begin
            metric_q[32 + STATE] <= upper_metric;
          end else if (clear) begin
            metric_q[32 + STATE] <= 8'd0;
          end
        end
      end else begin : g_held
        always_ff @(posedge clk) begin
          if (local_active_q && (local_choice == 2'(c))) begin
            held_q[c][b] <= upper_metric;
          end
        end

        always_ff @(posedge clk) begin
          if (local_active_q && last_phase) begin
            metric_q[32 + STATE] <= held_q[c][b];
          end else if (clear) begin
            metric_q[32 + STATE] <= 8'd0;
          end
        end
      end
    end
  end

  // Best state of a ranked step. The new metrics of a phase stand in registers
  // for the cycle after it (lower states in metric_q, upper ones in the holding
  // bank, or in metric_q after the last phase), and are ranked from there in two
  // halves, states below 32 and states from 32 on. Each half keeps a running
  // winner over the phases, which come in rising state order, so the earlier
  // entry wins a tie. The two winners meet in a last cycle, the lower half
  // winning a tie. Metrics are modular, and the spread of at most 84 keeps the
  // sign of each difference right.
  localparam int GROUPS = BUTTERFLIES / 8;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic       rank_q;
  logic       phase_ready_q;
  logic       phase_last_q;
  logic [1:0] phase_done_q;
  logic       group_valid_q;
  logic       group_last_q;
  logic [1:0] group_phase_q;
  logic [7:0] group_metric_q [2][GROUPS];
  logic [2:0] group_index_q [2][GROUPS];
  logic       half_valid_q;
  logic [7:0] half_metric_q [2];
  logic [5:0] half_state_q [2];
  logic       best_valid_q;
  logic [5:0] best_state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank_q <= 1'b0;
      phase_ready_q <= 1'b0;
      group_valid_q <= 1'b0;
      half_valid_q <= 1'b0;
      best_valid_q <= 1'b0;
    end else begin
      if (load) begin
        rank_q <= rank;
      end
      phase_ready_q <= active_q & rank_q;
      group_valid_q <= phase_ready_q;
      half_valid_q <= group_valid_q & group_last_q;
      best_valid_q <= half_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    phase_done_q <= phase_q;
    phase_last_q <= finishing;
    if (phase_ready_q) begin
      group_phase_q <= phase_done_q;
      group_last_q <= phase_last_q;
    end
  end

  // First cycle: three rounds inside each group of eight states of a half
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [7:0] round_metric [15];
      logic [2:0] round_index [15];

      for (genvar entry = 0; entry < 8; entry++) begin : g_entry
        localparam int UNIT = 8 * group + entry;

        // Own copy of the phase for this entry's multiplexer, as in the butterflies
        logic [1:0] entry_phase_q;

        (* keep *)
        always_ff @(posedge clk) begin
          entry_phase_q <= phase_q;
        end

        logic [7:0] entry_metric;

        always_comb begin
          entry_metric = metric_q[32 * half + BUTTERFLIES * (PHASES - 1) + UNIT];
          for (int c = 0; c < PHASES - 1; c++) begin
            if (entry_phase_q == 2'(c)) begin
              entry_metric = (half == 0) ? metric_q[BUTTERFLIES * c + UNIT] : held_q[c][UNIT];
            end
          end
        end

        assign round_metric[entry] = entry_metric;
        assign round_index[entry] = 3'(entry);
      end

      for (genvar node = 0; node < 7; node++) begin : g_node
        logic [7:0] difference;
        logic       right_wins;

        assign difference = round_metric[2 * node + 1] - round_metric[2 * node];
        assign right_wins = difference[7];
        assign round_metric[8 + node] = right_wins ? round_metric[2 * node + 1] : round_metric[2 * node];
        assign round_index[8 + node] = right_wins ? round_index[2 * node + 1] : round_index[2 * node];
      end

      always_ff @(posedge clk) begin
        if (phase_ready_q) begin
          group_metric_q[half][group] <= round_metric[14];
          group_index_q[half][group] <= round_index[14];
        end
      end
    end

    // Second cycle: the group winners, then the running winner of the half
    logic [7:0]            final_metric [2 * GROUPS - 1];
    logic [GROUP_BITS+2:0] final_unit [2 * GROUPS - 1];
    logic [5:0]            phase_state;
    logic [7:0]            running_difference;
    logic                  take_phase;
    logic [7:0]            node_difference;

    always_comb begin
      for (int entry = 0; entry < GROUPS; entry++) begin
        final_metric[entry] = group_metric_q[half][entry];
        final_unit[entry] = {GROUP_BITS'(entry), group_index_q[half][entry]};
      end
      for (int node = 0; node < GROUPS - 1; node++) begin
        node_difference = final_metric[2 * node + 1] - final_metric[2 * node];
        if (node_difference[7]) begin
          final_metric[GROUPS + node] = final_metric[2 * node + 1];
          final_unit[GROUPS + node] = final_unit[2 * node + 1];
        end else begin
          final_metric[GROUPS + node] = final_metric[2 * node];
          final_unit[GROUPS + node] = final_unit[2 * node];
        end
      end
    end

    assign phase_state = 6'(32 * half + BUTTERFLIES * group_phase_q + final_unit[2 * GROUPS - 2]);
    assign running_difference = final_metric[2 * GROUPS - 2] - half_metric_q[half];
    assign take_phase = (PHASES == 1) | (group_phase_q == 2'd0) | running_difference[7];

    always_ff @(posedge clk) begin
      if (group_valid_q && take_phase) begin
        half_metric_q[half] <= final_metric[2 * GROUPS - 2];
        half_state_q[half] <= phase_state;
      end
    end
  end

  // Third cycle: lower half against upper half
  logic [7:0] half_difference;

  assign half_difference = half_metric_q[1] - half_metric_q[0];

  always_ff @(posedge clk) begin
    if (half_valid_q) begin
      best_state_q <= half_difference[7] ? half_state_q[1] : half_state_q[0];
    end
  end

  assign best_valid = best_valid_q;
  assign best_state = best_state_q;

endmodule
