// TMCC regeneration: bit decision, frame lock, parity check and output phase
//
// Each TMCC carrier's I sign is compared with the same carrier of the previous
// symbol, and a majority of the symbol's carriers gives its bit at the next
// strobe (a tie gives 0). The last 16 bits are matched against the sync word to
// lock and place the frame, and a division register over B20..B203 checks the
// parity. On the output side the words read back from the TMCC ring give the
// phase of the next output symbol, with B122..B203 recomputed from the delayed
// B20..B121 by a second division register.
//
// Ring word (store_word and load_word): bit 13 the received TMCC bit, bit 12
// locked, bits 11:8 frame number, bits 7:0 frame position, bits 15:14 zero.
module tmcc_regen
  import oleander_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_strobe,
  input  logic        tmcc_valid,
  input  logic [13:0] tmcc_sample,
  input  logic        tmcc_first,

  output logic        locked,
  output symbol_tag_t input_tag,
  output logic        store_valid,
  output logic [15:0] store_word,
  input  logic        load_valid,
  input  logic [15:0] load_word,
  output logic        output_phase,
  output logic        tmcc_error
);

  localparam int MAX_CARRIERS = 52;
  localparam logic [15:0] SYNC_WORD = 16'b0011010111101110;
  localparam logic [7:0] LAST_POSITION = 8'd203;

  // g(x) without its x^82 term
  localparam logic [81:0] PARITY_POLY = (82'd1 << 77) | (82'd1 << 76) | (82'd1 << 71) | (82'd1 << 67)
                                      | (82'd1 << 66) | (82'd1 << 56) | (82'd1 << 52) | (82'd1 << 48)
                                      | (82'd1 << 40) | (82'd1 << 36) | (82'd1 << 34) | (82'd1 << 24)
                                      | (82'd1 << 22) | (82'd1 << 18) | (82'd1 << 10) | (82'd1 << 4)
                                      | 82'd1;

  // One step of division by g(x), highest term first
  function automatic logic [81:0] divide_step(input logic [81:0] remainder, input logic bit_in);
    logic feedback;
    feedback = bit_in ^ remainder[81];
    divide_step = {remainder[80:0], 1'b0} ^ (feedback ? PARITY_POLY : 82'd0);
  endfunction

  // ---------------------------------------------------------------------------
  // Differential decision per carrier
  // ---------------------------------------------------------------------------

  logic [MAX_CARRIERS-1:0] previous_sign;
  logic [5:0]              carrier_index;
  logic [5:0]              ones;
  logic [5:0]              total;
  logic [5:0]              index;
  logic                    sign;
  logic                    counted;
  logic                    difference;

  assign index = tmcc_first ? 6'd0 : carrier_index;
  assign sign = tmcc_sample[6];
  assign counted = tmcc_valid & (index < 6'(MAX_CARRIERS));
  assign difference = sign ^ previous_sign[index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_sign <= '0;
      carrier_index <= '0;
    end else begin
      if (counted) begin
        previous_sign[index] <= sign;
      end
      if (symbol_strobe) begin
        carrier_index <= 6'(counted);
      end else if (counted) begin
        carrier_index <= index + 6'd1;
      end
    end
  end

  // Majority at the strobe, counts restart with the new symbol
  logic decided_bit;
  logic decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ones <= '0;
      total <= '0;
      decided_bit <= 1'b0;
      decide <= 1'b0;
    end else begin
      decide <= symbol_strobe;
      if (symbol_strobe) begin
        decided_bit <= ({ones, 1'b0} > {1'b0, total});
        ones <= 6'(counted & difference);
        total <= 6'(counted);
      end else if (counted) begin
        ones <= ones + 6'(difference);
        total <= total + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame lock and parity check
  // ---------------------------------------------------------------------------

  logic [14:0] history;
  logic [15:0] history_next;
  logic        sync_match;
  logic [7:0]  position;
  logic [7:0]  position_next;
  logic [3:0]  frame;
  logic        sync_missed;
  logic        frame_sync_bad;
  logic [81:0] check;
  logic [81:0] check_next;

  assign history_next = {history, decided_bit};
  assign sync_match = (history_next == SYNC_WORD) | (history_next == ~SYNC_WORD);
  assign position_next = (position == LAST_POSITION) ? 8'd0 : position + 8'd1;
  assign check_next = divide_step((position_next == 8'd20) ? 82'd0 : check, decided_bit);

  // The first strobe after reset starts symbol 0, so the symbol it closes is 203
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      locked <= 1'b0;
      position <= 8'd202;
      frame <= '0;
      sync_missed <= 1'b0;
      frame_sync_bad <= 1'b0;
      check <= '0;
      tmcc_error <= 1'b0;
    end else begin
      tmcc_error <= 1'b0;
      if (decide) begin
        history <= history_next[14:0];
        if (!locked) begin
          if (sync_match) begin
            locked <= 1'b1;
            position <= 8'd16;
            frame <= '0;
            sync_missed <= 1'b0;
            frame_sync_bad <= 1'b0;
          end else begin
            position <= position_next;
          end
        end else begin
          position <= position_next;
          if (position == LAST_POSITION) begin
            frame <= frame + 4'd1;
            frame_sync_bad <= 1'b0;
          end
          if (position_next >= 8'd20) begin
            check <= check_next;
          end

          // Sync word ends at B16: two wrong frames in a row drop the lock
          if (position_next == 8'd16) begin
            if (sync_match) begin
              sync_missed <= 1'b0;
            end else if (sync_missed) begin
              locked <= 1'b0;
              frame <= '0;
              tmcc_error <= 1'b1;
            end else begin
              sync_missed <= 1'b1;
              frame_sync_bad <= 1'b1;
            end
          end

          if (position_next == LAST_POSITION) begin
            tmcc_error <= frame_sync_bad | (check_next != 82'd0);
          end
        end
      end
    end
  end

  // Tag and ring word of the symbol that just ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= decide;
    end
  end

  assign input_tag = {locked, frame, position};
  assign store_word = {2'd0, decided_bit, locked, frame, position};

  // ---------------------------------------------------------------------------
  // Output phase from the delayed words
  // ---------------------------------------------------------------------------

  logic        load_pending;
  logic [9:0]  loaded;
  logic        loaded_locked;
  logic [7:0]  loaded_position;
  logic        loaded_bit;
  logic        load_phase;
  logic [81:0] parity;
  logic        sent_bit;

  assign loaded_bit = loaded[9];
  assign loaded_locked = loaded[8];
  assign loaded_position = loaded[7:0];
  assign sent_bit = (loaded_position >= 8'd122) ? parity[81] : loaded_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      loaded <= '0;
    end else begin
      load_pending <= load_valid;
      if (load_valid) begin
        loaded <= {load_word[13:12], load_word[7:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_phase <= 1'b0;
      parity <= '0;
    end else if (load_pending) begin
      if (!loaded_locked | (loaded_position == 8'd0)) begin
        load_phase <= 1'b0;
      end else begin
        load_phase <= load_phase ^ sent_bit;
      end

      // Parity bits leave from the top of the register
      if (loaded_locked) begin
        if (loaded_position == 8'd20) begin
          parity <= divide_step(82'd0, loaded_bit);
        end else if ((loaded_position > 8'd20) & (loaded_position < 8'd122)) begin
          parity <= divide_step(parity, loaded_bit);
        end else if (loaded_position >= 8'd122) begin
          parity <= {parity[80:0], 1'b0};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_phase <= 1'b0;
    end else if (symbol_strobe) begin
      output_phase <= load_phase;
    end
  end

endmodule
