// RS(204,188) syndromes of the de-dispersed bytes, one packet in work at a time
module rs_syndrome (
  input  logic        clk,
  input  logic        rst_n,

  // Bytes of decoded packets in stream order
  input  logic        byte_valid,
  input  logic [7:0]  byte_value,
  input  logic [1:0]  byte_layer,
  input  logic        byte_first,
  input  logic        byte_last,
  input  logic        byte_frame_start,
  output logic        ready,

  // Dispersal state from the position engine, and packets given up
  input  logic        prbs_load,
  input  logic [1:0]  prbs_layer,
  input  logic [14:0] prbs_state,
  input  logic        abort,
  input  logic [1:0]  abort_layer,

  // BYI port, spare words
  output logic        memory_request,
  output logic        memory_write,
  output logic [8:0]  memory_word,
  output logic [63:0] memory_data,
  input  logic        memory_grant,
  input  logic [63:0] memory_read_data,

  output logic        done_valid,
  output logic [1:0]  done_layer
);

  // The 16 running syndromes belong to one packet. A byte of another layer makes
  // us park them in the layer's partial words of BYI and fetch the other set, and
  // a finished set goes to the layer's done words for the decoder.

  localparam logic [14:0] PRBS_INIT = 15'b000000010101001;

  function automatic logic [7:0] scale_alpha(input logic [7:0] value, input int power);
    logic [7:0] result;
    result = value;
    for (int n = 0; n < power; n++) begin
      result = {result[6:0], 1'b0} ^ (result[7] ? 8'h1D : 8'h00);
    end
    return result;
  endfunction

  // Eight generator steps: stage 14 XOR stage 15 is the output and the new stage 1
  function automatic logic [22:0] prbs_advance(input logic [14:0] state);
    logic [14:0] next;
    logic [7:0]  pattern;
    logic        feedback;
    next = state;
    pattern = '0;
    for (int n = 0; n < 8; n++) begin
      feedback = next[13] ^ next[14];
      next = {next[13:0], feedback};
      pattern = {pattern[6:0], feedback};
    end
    return {next, pattern};
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    SAVE_LOW,
    SAVE_HIGH,
    LOAD_LOW,
    LOAD_HIGH,
    LOAD_WAIT,
    DONE_LOW,
    DONE_HIGH
  } state_t;

  state_t state;

  logic        input_valid;
  logic [7:0]  input_value;
  logic [1:0]  input_layer;
  logic        input_first;
  logic        input_last;
  logic        input_frame_start;

  logic [7:0]  syndrome [16];
  logic        work_valid;
  logic [1:0]  work_layer;
  logic [14:0] prbs [3];

  logic [2:0]  load_low_pipe;
  logic [2:0]  load_high_pipe;

  assign ready = !input_valid;

  // Which step the held byte needs
  logic holds_layer;
  logic process_now;
  logic need_save;

  assign holds_layer = work_valid && (work_layer == input_layer);
  assign process_now = (state == IDLE) && input_valid && (input_first ? !(work_valid && !holds_layer) : holds_layer);
  assign need_save = work_valid && !holds_layer;

  // Byte with the dispersal removed
  logic [22:0] prbs_step;
  logic [7:0]  clear_byte;

  assign prbs_step = prbs_advance(prbs[input_layer]);
  assign clear_byte = input_first ? input_value : input_value ^ prbs_step[7:0];

  // Spare words: partial set at 498 + 4 * layer, done set at 500 + 4 * layer
  logic [8:0] layer_words;
  assign layer_words = 9'd498 + {5'd0, work_layer, 2'd0};

  always_comb begin
    memory_request = 1'b0;
    memory_write = 1'b0;
    memory_word = layer_words;
    memory_data = {syndrome[7], syndrome[6], syndrome[5], syndrome[4],
                   syndrome[3], syndrome[2], syndrome[1], syndrome[0]};
    case (state)
      SAVE_LOW: begin
        memory_request = 1'b1;
        memory_write = 1'b1;
      end
      SAVE_HIGH: begin
        memory_request = 1'b1;
        memory_write = 1'b1;
        memory_word = layer_words + 9'd1;
        memory_data = {syndrome[15], syndrome[14], syndrome[13], syndrome[12],
                       syndrome[11], syndrome[10], syndrome[9], syndrome[8]};
      end
      LOAD_LOW: begin
        memory_request = 1'b1;
        memory_word = 9'd498 + {5'd0, input_layer, 2'd0};
      end
      LOAD_HIGH: begin
        memory_request = 1'b1;
        memory_word = 9'd499 + {5'd0, input_layer, 2'd0};
      end
      DONE_LOW: begin
        memory_request = 1'b1;
        memory_write = 1'b1;
        memory_word = layer_words + 9'd2;
      end
      DONE_HIGH: begin
        memory_request = 1'b1;
        memory_write = 1'b1;
        memory_word = layer_words + 9'd3;
        memory_data = {syndrome[15], syndrome[14], syndrome[13], syndrome[12],
                       syndrome[11], syndrome[10], syndrome[9], syndrome[8]};
      end
      default: begin
      end
    endcase
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      input_valid <= 1'b0;
      work_valid <= 1'b0;
      work_layer <= 2'd0;
      load_low_pipe <= '0;
      load_high_pipe <= '0;
      done_valid <= 1'b0;
      done_layer <= 2'd0;
    end else begin
      done_valid <= 1'b0;
      load_low_pipe <= {load_low_pipe[1:0], (state == LOAD_LOW) && memory_grant};
      load_high_pipe <= {load_high_pipe[1:0], (state == LOAD_HIGH) && memory_grant};

      case (state)
        IDLE: begin
          if (process_now) begin
            input_valid <= 1'b0;
            work_valid <= 1'b1;
            work_layer <= input_layer;
            if (input_last) begin
              state <= DONE_LOW;
            end
          end else if (input_valid && need_save) begin
            state <= SAVE_LOW;
          end else if (input_valid && !input_first) begin
            state <= LOAD_LOW;
          end
        end
        SAVE_LOW: begin
          if (memory_grant) begin
            state <= SAVE_HIGH;
          end
        end
        SAVE_HIGH: begin
          if (memory_grant) begin
            state <= IDLE;
            work_valid <= 1'b0;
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
            state <= IDLE;
            work_valid <= 1'b1;
            work_layer <= input_layer;
          end
        end
        DONE_LOW: begin
          if (memory_grant) begin
            state <= DONE_HIGH;
          end
        end
        DONE_HIGH: begin
          if (memory_grant) begin
            state <= IDLE;
            work_valid <= 1'b0;
            done_valid <= 1'b1;
            done_layer <= work_layer;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // A packet given up loses its held byte and its running set
      if (abort && input_valid && (input_layer == abort_layer)) begin
        input_valid <= 1'b0;
      end
      if (abort && (state == IDLE) && work_valid && (work_layer == abort_layer) && !process_now) begin
        work_valid <= 1'b0;
      end

      if (byte_valid) begin
        input_valid <= 1'b1;
      end
    end
  end

  // Held byte
  always_ff @(posedge clk) begin
    if (byte_valid) begin
      input_value <= byte_value;
      input_layer <= byte_layer;
      input_first <= byte_first;
      input_last <= byte_last;
      input_frame_start <= byte_frame_start;
    end
  end

  // Syndrome registers: Horner step, or the words fetched back from BYI
  always_ff @(posedge clk) begin
    if (process_now) begin
      for (int j = 0; j < 16; j++) begin
        if (input_first) begin
          syndrome[j] <= clear_byte;
        end else begin
          syndrome[j] <= scale_alpha(syndrome[j], j) ^ clear_byte;
        end
      end
    end else begin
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
    end
  end

  // Dispersal generators, one per layer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int layer = 0; layer < 3; layer++) begin
        prbs[layer] <= PRBS_INIT;
      end
    end else begin
      if (prbs_load) begin
        prbs[prbs_layer] <= prbs_state;
      end
      if (process_now) begin
        if (input_first && input_frame_start) begin
          prbs[input_layer] <= PRBS_INIT;
        end else if (!input_first) begin
          prbs[input_layer] <= prbs_step[22:8];
        end
      end
    end
  end

endmodule
