// Oleander-REGEN shared parameters, types and configuration helpers
package oleander_pkg;

  // Viterbi size parameter: 16, 32 or 64 add-compare-select units
  parameter int ACS_UNITS = 32;

  // Traceback sub-block and replay lengths, in trellis steps
  parameter int TRACEBACK_DEPTH = 64;
  parameter int REPLAY_STEPS = 2 * TRACEBACK_DEPTH;

  // Layer and modulation codes
  typedef enum logic [1:0] {
    LAYER_A = 2'd0,
    LAYER_B = 2'd1,
    LAYER_C = 2'd2,
    LAYER_NONE = 2'd3
  } layer_t;

  localparam logic [1:0] MOD_OFF = 2'd0;
  localparam logic [1:0] MOD_QPSK = 2'd1;
  localparam logic [1:0] MOD_16QAM = 2'd2;
  localparam logic [1:0] MOD_64QAM = 2'd3;

  localparam logic [2:0] RATE_1_2 = 3'd0;
  localparam logic [2:0] RATE_2_3 = 3'd1;
  localparam logic [2:0] RATE_3_4 = 3'd2;
  localparam logic [2:0] RATE_5_6 = 3'd3;
  localparam logic [2:0] RATE_7_8 = 3'd4;

  // One hierarchical layer, in the bit order of the LAYER registers
  typedef struct packed {
    logic [1:0] interleave;
    logic [2:0] rate;
    logic [1:0] modulation;
    logic [3:0] segments;
  } layer_config_t;

  // Whole-chip configuration, held stable by spi_regs
  typedef struct packed {
    logic [1:0] mode;
    layer_config_t [2:0] layer;
    logic [10:0] delay;
  } chip_config_t;

  // Symbol position tag: frame count and symbol within the 204-symbol frame
  typedef struct packed {
    logic locked;
    logic [3:0] frame;
    logic [7:0] symbol;
  } symbol_tag_t;

  // Data carriers per segment: 96, 192 or 384
  function automatic logic [8:0] segment_carriers(input logic [1:0] mode);
    case (mode)
      2'd2: segment_carriers = 9'd192;
      2'd3: segment_carriers = 9'd384;
      default: segment_carriers = 9'd96;
    endcase
  endfunction

  // TMCC carriers per segment: 1, 2 or 4
  function automatic logic [2:0] segment_tmcc(input logic [1:0] mode);
    case (mode)
      2'd2: segment_tmcc = 3'd2;
      2'd3: segment_tmcc = 3'd4;
      default: segment_tmcc = 3'd1;
    endcase
  endfunction

  // Coded bits per carrier
  function automatic logic [2:0] point_bits(input logic [1:0] modulation);
    case (modulation)
      MOD_16QAM: point_bits = 3'd4;
      MOD_64QAM: point_bits = 3'd6;
      default: point_bits = 3'd2;
    endcase
  endfunction

  // Time-interleave length I from the 2-bit code and the mode
  function automatic logic [4:0] interleave_length(input logic [1:0] mode, input logic [1:0] code);
    logic [4:0] mode1_length;
    case (code)
      2'd1: mode1_length = 5'd4;
      2'd2: mode1_length = 5'd8;
      2'd3: mode1_length = 5'd16;
      default: mode1_length = 5'd0;
    endcase
    case (mode)
      2'd2: interleave_length = mode1_length >> 1;
      2'd3: interleave_length = mode1_length >> 2;
      default: interleave_length = mode1_length;
    endcase
  endfunction

  // Puncture period in information bits (k of rate k/(k+1), 1 for rate 1/2)
  function automatic logic [2:0] puncture_period(input logic [2:0] rate);
    case (rate)
      RATE_2_3: puncture_period = 3'd2;
      RATE_3_4: puncture_period = 3'd3;
      RATE_5_6: puncture_period = 3'd5;
      RATE_7_8: puncture_period = 3'd7;
      default: puncture_period = 3'd1;
    endcase
  endfunction

endpackage
