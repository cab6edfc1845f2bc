// RS(204,188) decoder: inversionless Berlekamp-Massey, error evaluator, Chien and Forney
module rs_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  start_layer,
  output logic        busy,

  // BYI reads of the finished syndromes
  output logic        memory_request,
  output logic [8:0]  memory_word,
  input  logic        memory_grant,
  input  logic [63:0] memory_read_data,

  // Corrections of a correctable packet, then the result
  output logic        correction_valid,
  output logic [7:0]  correction_position,
  output logic [7:0]  correction_value,
  input  logic        correction_accept,
  output logic        finish_valid,
  output logic        finish_correctable,
  output logic [3:0]  finish_count
);

  // The solver runs one coefficient a cycle, 10 cycles an iteration, with the
  // locator and the correction polynomial in rotating registers. The evaluator is
  // written over the low syndromes, and the Chien search then walks byte 203 down
  // to byte 0, so the locator terms step by a^-i and no start scaling is needed.
  // A root stops the search for four cycles while three multipliers form
  // a^254 = 1/a of the odd part, Y = omega / odd. Roots are kept in the free
  // correction-polynomial registers (positions) and high syndromes (values).

  function automatic logic [7:0] scale_inverse(input logic [7:0] value, input int power);
    logic [7:0] result;
    result = value;
    for (int n = 0; n < power; n++) begin
      result = {1'b0, result[7:1]} ^ (result[0] ? 8'h8E : 8'h00);
    end
    return result;
  endfunction

  function automatic logic [7:0] square(input logic [7:0] value);
    logic [7:0] result;
    logic [7:0] power;
    result = '0;
    power = 8'h01;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        result = result ^ power;
      end
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    return result;
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    LOAD_LOW,
    LOAD_HIGH,
    LOAD_WAIT,
    CHECK,
    SOLVE,
    EVALUATE,
    SEARCH,
    INVERT,
    REPORT,
    FINISH
  } state_t;

  state_t state;

  logic [7:0]  syndrome [16];
  logic [7:0]  lambda [9];
  logic [7:0]  bpoly [9];
  logic [7:0]  gamma;
  logic [7:0]  delta;
  logic [7:0]  accumulate;
  logic [7:0]  previous;
  logic [7:0]  lambda_new_q;
  logic        lambda_new_valid;
  logic signed [5:0] balance;
  logic [4:0]  degree;
  logic [3:0]  round;
  logic [3:0]  step;
  logic signed [5:0] syndrome_index;
  logic [7:0]  position;
  logic [3:0]  roots;
  logic [1:0]  invert_step;
  logic [1:0]  layer;
  logic        correctable;
  logic [2:0]  load_low_pipe;
  logic [2:0]  load_high_pipe;

  assign busy = (state != IDLE);

  // Shared multipliers
  logic [7:0] multiply_a1;
  logic [7:0] multiply_b1;
  logic [7:0] product_1;
  logic [7:0] multiply_a2;
  logic [7:0] multiply_b2;
  logic [7:0] product_2;
  logic [7:0] multiply_a3;
  logic [7:0] multiply_b3;
  logic [7:0] product_3;

  rs_gf_multiply u_multiply_1 (
    .a(multiply_a1),
    .b(multiply_b1),
    .product(product_1)
  );

  rs_gf_multiply u_multiply_2 (
    .a(multiply_a2),
    .b(multiply_b2),
    .product(product_2)
  );

  rs_gf_multiply u_multiply_3 (
    .a(multiply_a3),
    .b(multiply_b3),
    .product(product_3)
  );

  logic [7:0] syndrome_pick;
  logic       syndrome_in_range;

  assign syndrome_in_range = (syndrome_index >= 0) && (syndrome_index <= 15);
  assign syndrome_pick = syndrome_in_range ? syndrome[syndrome_index[3:0]] : 8'd0;

  // Forney inversion registers reuse the solver's: a in gamma, omega in accumulate,
  // a^3 then a^15 then a^254 in delta, a^14 in previous.
  always_comb begin
    multiply_a1 = gamma;
    multiply_b1 = lambda[0];
    multiply_a2 = delta;
    multiply_b2 = previous;
    multiply_a3 = lambda_new_q;
    multiply_b3 = syndrome_pick;
    if (state == EVALUATE) begin
      multiply_a3 = lambda[0];
    end
    if (state == INVERT) begin
      case (invert_step)
        2'd0: begin
          multiply_b1 = square(gamma);
        end
        2'd1: begin
          multiply_a1 = square(square(delta));
          multiply_b1 = delta;
          multiply_a2 = square(square(delta));
          multiply_b2 = square(gamma);
        end
        2'd2: begin
          multiply_a1 = square(square(square(square(delta))));
          multiply_b1 = previous;
        end
        default: begin
          multiply_a1 = accumulate;
          multiply_b1 = delta;
        end
      endcase
    end
  end

  // Solver step values
  logic       swap;
  logic [7:0] lambda_new;
  logic [7:0] accumulate_next;

  assign swap = (delta != 8'd0) && (balance >= 0);
  assign lambda_new = product_1 ^ product_2;
  assign accumulate_next = accumulate ^ product_3;

  // Search sums
  logic [7:0] locator_sum;
  logic [7:0] odd_sum;
  logic [7:0] evaluator_sum;

  always_comb begin
    locator_sum = '0;
    odd_sum = '0;
    evaluator_sum = '0;
    for (int i = 0; i < 9; i++) begin
      locator_sum = locator_sum ^ lambda[i];
      if (i % 2 == 1) begin
        odd_sum = odd_sum ^ lambda[i];
      end
    end
    for (int j = 0; j < 8; j++) begin
      evaluator_sum = evaluator_sum ^ syndrome[j];
    end
  end

  logic search_stop;
  logic search_root;
  logic search_step;
  logic zero_syndromes;

  assign search_stop = (position == 8'd204) || (roots == degree[3:0]);
  assign search_root = (state == SEARCH) && !search_stop && (locator_sum == 8'd0);
  assign search_step = ((state == SEARCH) && !search_stop && !search_root) || ((state == INVERT) && (invert_step == 2'd3));

  always_comb begin
    zero_syndromes = 1'b1;
    for (int j = 0; j < 16; j++) begin
      if (syndrome[j] != 8'd0) begin
        zero_syndromes = 1'b0;
      end
    end
  end

  // Done words of the layer
  assign memory_request = (state == LOAD_LOW) || (state == LOAD_HIGH);
  assign memory_word = 9'd500 + {5'd0, layer, 2'd0} + {8'd0, state == LOAD_HIGH};

  assign correction_valid = (state == REPORT) && (position != 8'd0);
  assign correction_position = bpoly[0];
  assign correction_value = syndrome[8];

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      layer <= 2'd0;
      load_low_pipe <= '0;
      load_high_pipe <= '0;
      finish_valid <= 1'b0;
      finish_correctable <= 1'b0;
      finish_count <= 4'd0;
      round <= 4'd0;
      step <= 4'd0;
      invert_step <= 2'd0;
      correctable <= 1'b0;
    end else begin
      finish_valid <= 1'b0;
      load_low_pipe <= {load_low_pipe[1:0], (state == LOAD_LOW) && memory_grant};
      load_high_pipe <= {load_high_pipe[1:0], (state == LOAD_HIGH) && memory_grant};
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOAD_LOW;
            layer <= start_layer;
          end
        end
        LOAD_LOW: begin
          if (memory_grant) begin
            state <= LOAD_HIGH;
          end
        end
        LOAD_HIGH: begin
          if (memory_grant) begin
            state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (load_high_pipe[2]) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          round <= 4'd0;
          step <= 4'd0;
          correctable <= 1'b1;
          if (zero_syndromes) begin
            state <= FINISH;
          end else begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          if (step == 4'd9) begin
            step <= 4'd0;
            round <= round + 4'd1;
            if (round == 4'd15) begin
              state <= EVALUATE;
              round <= 4'd7;
            end
          end else begin
            step <= step + 4'd1;
          end
        end
        EVALUATE: begin
          if (step == 4'd8) begin
            step <= 4'd0;
            round <= round - 4'd1;
            if (round == 4'd0) begin
              if (degree > 5'd8) begin
                correctable <= 1'b0;
                state <= FINISH;
              end else begin
                state <= SEARCH;
              end
            end
          end else begin
            step <= step + 4'd1;
          end
        end
        SEARCH: begin
          if (search_stop) begin
            if (roots == degree[3:0]) begin
              state <= REPORT;
            end else begin
              correctable <= 1'b0;
              state <= FINISH;
            end
          end else if (search_root) begin
            state <= INVERT;
            invert_step <= 2'd0;
          end
        end
        INVERT: begin
          invert_step <= invert_step + 2'd1;
          if (invert_step == 2'd3) begin
            state <= SEARCH;
          end
        end
        REPORT: begin
          if (position == 8'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
          finish_valid <= 1'b1;
          finish_correctable <= correctable;
          finish_count <= correctable ? roots : 4'd0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    // Read data returns three cycles after each grant, whatever the state by then
    if (load_low_pipe[2]) begin
      for (int j = 0; j < 8; j++) begin
        syndrome[j] <= memory_read_data[8 * j +: 8];
      end
    end
    if (load_high_pipe[2]) begin
      for (int j = 0; j < 8; j++) begin
        syndrome[j + 8] <= memory_read_data[8 * j +: 8];
      end
    end

    case (state)
      CHECK: begin
        for (int i = 0; i < 9; i++) begin
          lambda[i] <= (i == 0) ? 8'd1 : 8'd0;
          bpoly[i] <= (i == 0) ? 8'd1 : 8'd0;
        end
        gamma <= 8'd1;
        delta <= syndrome[0];
        accumulate <= 8'd0;
        previous <= 8'd0;
        lambda_new_valid <= 1'b0;
        balance <= 6'sd0;
        degree <= 5'd0;
        syndrome_index <= 6'sd1;
        roots <= 4'd0;
        position <= 8'd0;
      end

      SOLVE: begin
        // Coefficient step: lambda_i <- gamma lambda_i + delta b_(i-1)
        if (step != 4'd9) begin
          for (int i = 0; i < 8; i++) begin
            lambda[i] <= lambda[i + 1];
            bpoly[i] <= bpoly[i + 1];
          end
          lambda[8] <= lambda_new;
          bpoly[8] <= swap ? lambda[0] : previous;
          previous <= bpoly[0];
        end
        lambda_new_q <= lambda_new;
        lambda_new_valid <= (step != 4'd9);

        // Next discrepancy, one term behind
        if (lambda_new_valid) begin
          accumulate <= accumulate_next;
          syndrome_index <= syndrome_index - 6'sd1;
        end

        if (step == 4'd9) begin
          delta <= accumulate_next;
          accumulate <= 8'd0;
          previous <= 8'd0;
          syndrome_index <= 6'(round) + 6'sd2;
          if (swap) begin
            gamma <= delta;
            balance <= -balance - 6'sd1;
            degree <= 5'(round) + 5'd1 - degree;
          end else begin
            balance <= balance + 6'sd1;
          end
          if (round == 4'd15) begin
            syndrome_index <= 6'sd7;
          end
        end
      end

      EVALUATE: begin
        // omega_j = sum lambda_i S_(j-i), written over S_j from j = 7 down
        for (int i = 0; i < 8; i++) begin
          lambda[i] <= lambda[i + 1];
        end
        lambda[8] <= lambda[0];
        if (step == 4'd8) begin
          syndrome[round] <= accumulate_next;
          accumulate <= 8'd0;
          syndrome_index <= 6'(round) - 6'sd1;
        end else begin
          accumulate <= accumulate_next;
          syndrome_index <= syndrome_index - 6'sd1;
        end
      end

      SEARCH: begin
        if (search_root) begin
          gamma <= odd_sum;
          accumulate <= evaluator_sum;
        end
      end

      INVERT: begin
        case (invert_step)
          2'd0: begin
            delta <= product_1;
          end
          2'd1: begin
            delta <= product_1;
            previous <= product_2;
          end
          2'd2: begin
            delta <= product_1;
          end
          default: begin
            for (int i = 0; i < 8; i++) begin
              bpoly[i + 1] <= bpoly[i];
            end
            for (int i = 8; i < 15; i++) begin
              syndrome[i + 1] <= syndrome[i];
            end
            bpoly[0] <= 8'd203 - position;
            syndrome[8] <= product_1;
            roots <= roots + 4'd1;
          end
        endcase
      end

      REPORT: begin
        if (correction_accept) begin
          for (int i = 0; i < 8; i++) begin
            bpoly[i] <= bpoly[i + 1];
          end
          for (int i = 8; i < 15; i++) begin
            syndrome[i] <= syndrome[i + 1];
          end
          position <= position - 8'd1;
        end
      end

      default: begin
      end
    endcase

    // One search step: every locator and evaluator term moves by a^-i
    if (search_step) begin
      for (int i = 1; i < 9; i++) begin
        lambda[i] <= scale_inverse(lambda[i], i);
      end
      for (int j = 1; j < 8; j++) begin
        syndrome[j] <= scale_inverse(syndrome[j], j);
      end
      position <= position + 8'd1;
    end

    // Report counts the roots down
    if ((state == SEARCH) && search_stop) begin
      position <= {4'd0, roots};
    end
  end

endmodule
