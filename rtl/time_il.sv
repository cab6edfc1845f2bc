// Time interleave engine: both time-interleave delay lines and the SDRAM slot schedule
//
// Each strobe starts a pass over the 13 * Nc carriers of the previous input symbol:
// one TMCC slot, then one slot per carrier j with the receive write and read of j, the
// transmit read of j for the next output symbol and a transmit write of the next
// placed point, and after the last carrier slots that only drain points. A strobe
// that comes before a pass is done ends it there. All slot logic runs on core_clk,
// but the registers that sdram_ctrl samples change only on the core edges between
// sdram_clk edges, and its outputs are sampled only on the shared edges, so both
// clocks see every transfer in the same cycle.
module time_il
  import oleander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sdram_clk,
  input  logic         count_rst_n,
  input  chip_config_t config_q,

  input  logic         symbol_strobe,
  input  symbol_tag_t  input_tag,

  input  logic         deint_valid,
  output logic         deint_ready,
  input  logic [15:0]  deint_carrier,
  input  logic         deint_first,

  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [15:0]  rx_carrier,
  output logic [1:0]   rx_layer,
  output logic         rx_first,
  output logic         rx_last,
  output symbol_tag_t  rx_tag,

  input  logic         point_valid,
  output logic         point_ready,
  input  logic [5:0]   point_value,
  input  logic [12:0]  point_carrier,
  input  symbol_tag_t  point_tag,

  output logic         tx_valid,
  output logic [5:0]   tx_point,
  output logic         tx_first,

  input  logic         tmcc_store_valid,
  input  logic [15:0]  tmcc_store_word,
  output logic         tmcc_load_valid,
  output logic [15:0]  tmcc_load_word,

  output logic         stg0_enable,
  output logic         stg0_write,
  output logic [7:0]   stg0_address,
  output logic [31:0]  stg0_write_data,
  input  logic [31:0]  stg0_read_data,

  output logic         slot_request,
  input  logic         slot_accept,
  output logic         slot_rx_write_enable,
  output logic [21:0]  slot_rx_write_address,
  output logic [15:0]  slot_rx_write_data,
  output logic         slot_tx_write_enable,
  output logic [21:0]  slot_tx_write_address,
  output logic [15:0]  slot_tx_write_data,
  output logic         slot_rx_read_enable,
  output logic [21:0]  slot_rx_read_address,
  output logic         slot_tx_read_enable,
  output logic [21:0]  slot_tx_read_address,
  input  logic         rx_read_valid,
  input  logic [15:0]  rx_read_data,
  input  logic         tx_read_valid,
  input  logic [15:0]  tx_read_data,
  input  logic         sdram_ready,

  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  output logic         bist_fail
);

  // Wait for the first carrier of a pass, in sdram_clk cycles; none comes after the
  // first strobe following a reset, and that pass still reads the transmit ring.
  localparam logic [4:0] DATA_WAIT_LIMIT = 5'd16;

  // A slot waits this many sdram_clk cycles for room in the receive FIFO, then its
  // entries are dropped up to the next block start that fits, so the schedule runs on
  // while soft_demap is held (codec reset).
  localparam logic [5:0] ROOM_WAIT_LIMIT = 6'd48;

  localparam logic [9:0] TMCC_BASE = 10'h3FF;

  // ---------------------------------------------------------------------------
  // Clock phase: which core edges are also sdram_clk edges
  // ---------------------------------------------------------------------------

  logic sdram_toggle;
  logic toggle_seen;
  logic slot_edge;
  logic sample_edge;

  always_ff @(posedge sdram_clk or negedge rst_n) begin
    if (!rst_n) begin
      sdram_toggle <= 1'b0;
    end else begin
      sdram_toggle <= ~sdram_toggle;
    end
  end

  // slot_edge is high in the core cycle that ends between two sdram_clk edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      slot_edge <= 1'b0;
    end else begin
      toggle_seen <= sdram_toggle;
      slot_edge <= (sdram_toggle == toggle_seen);
    end
  end

  assign sample_edge = ~slot_edge;

  // Controller outputs, taken on shared edges only
  logic accept_seen;
  logic ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_seen <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      accept_seen <= sample_edge & slot_accept;
      if (sample_edge) begin
        ready_seen <= sdram_ready;
      end
    end
  end

  // A slot accepted before a stream reset still returns its reads two slots later
  logic [5:0] startup_count;
  logic       startup_done;

  assign startup_done = &startup_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (!startup_done) begin
      startup_count <= startup_count + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [1:0]  mode;
  logic [10:0] delay;
  logic [11:0] span;
  logic [8:0]  segment_last_carrier;
  logic [10:0] receive_rows;
  logic [3:0]  segments_a;
  logic [4:0]  segments_ab;

  assign mode = config_q.mode;
  assign delay = config_q.delay;
  assign span = {1'b0, delay} + 12'd1;
  assign segments_a = config_q.layer[0].segments;
  assign segments_ab = {1'b0, config_q.layer[0].segments} + {1'b0, config_q.layer[1].segments};

  always_comb begin
    case (mode)
      2'd2: begin
        segment_last_carrier = 9'd191;
        receive_rows = 11'd761;
      end
      2'd3: begin
        segment_last_carrier = 9'd383;
        receive_rows = 11'd381;
      end
      default: begin
        segment_last_carrier = 9'd95;
        receive_rows = 11'd1521;
      end
    endcase
  end

  // Tag of the symbol 95 * I earlier: 95 * I is q frames and r symbols of 204
  function automatic symbol_tag_t tag_back(input symbol_tag_t tag, input logic [4:0] length);
    logic [3:0] frames;
    logic [7:0] symbols;
    logic [8:0] difference;
    case (length)
      5'd1: begin
        frames = 4'd0;
        symbols = 8'd95;
      end
      5'd2: begin
        frames = 4'd0;
        symbols = 8'd190;
      end
      5'd4: begin
        frames = 4'd1;
        symbols = 8'd176;
      end
      5'd8: begin
        frames = 4'd3;
        symbols = 8'd148;
      end
      5'd16: begin
        frames = 4'd7;
        symbols = 8'd92;
      end
      default: begin
        frames = 4'd0;
        symbols = 8'd0;
      end
    endcase
    difference = {1'b0, tag.symbol} - {1'b0, symbols};
    tag_back.locked = tag.locked;
    if (difference[8]) begin
      tag_back.symbol = 8'(difference + 9'd204);
      tag_back.frame = tag.frame - frames - 4'd1;
    end else begin
      tag_back.symbol = difference[7:0];
      tag_back.frame = tag.frame - frames;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Strobes and the TMCC word to store
  // ---------------------------------------------------------------------------

  // input_tag and the TMCC store word settle two cycles after the strobe. Strobes
  // and the pending TMCC word count from rst_n alone, so that a strobe given during a
  // BIST run gets its rows, TMCC word and a pass from the run's end to the next strobe.
  logic [2:0] strobe_delay;
  logic [1:0] strobe_count;
  logic       store_pending;
  logic       pass_start;
  logic       tmcc_form;

  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      strobe_delay <= '0;
      strobe_count <= '0;
      store_pending <= 1'b0;
    end else begin
      strobe_delay <= {strobe_delay[1:0], symbol_strobe};
      if (strobe_delay[2] & ~pass_start & (strobe_count != 2'd3)) begin
        strobe_count <= strobe_count + 2'd1;
      end else if (~strobe_delay[2] & pass_start) begin
        strobe_count <= strobe_count - 2'd1;
      end
      if (tmcc_store_valid) begin
        store_pending <= 1'b1;
      end else if (tmcc_form) begin
        store_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Carrier from freq_deint
  // ---------------------------------------------------------------------------

  // In a slot the carrier stays in the buffer, as the slot's write data, until the
  // slot is accepted
  logic        buffer_full;
  logic [15:0] buffer_carrier;
  logic        buffer_first;
  logic        buffer_take;
  logic        buffer_fill;
  logic        buffer_held;
  logic        buffer_hold;

  assign buffer_fill = deint_valid & deint_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      buffer_carrier <= '0;
      buffer_first <= 1'b0;
      buffer_held <= 1'b0;
      deint_ready <= 1'b0;
    end else begin
      if (buffer_take) begin
        buffer_held <= 1'b0;
      end else if (buffer_hold) begin
        buffer_held <= 1'b1;
      end
      if (buffer_fill) begin
        buffer_full <= 1'b1;
        buffer_carrier <= deint_carrier;
        buffer_first <= deint_first;
      end else if (buffer_take) begin
        buffer_full <= 1'b0;
      end
      deint_ready <= ~buffer_fill & (~buffer_full | buffer_take);
    end
  end

  // ---------------------------------------------------------------------------
  // Pass sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_TMCC,
    PASS_CARRIERS
  } pass_state_t;

  pass_state_t pass_state;
  logic        pass_sdram;
  logic        has_data;
  logic        first_of_pass;
  logic [4:0]  wait_count;
  logic        counting;
  logic [10:0] receive_row;
  logic [10:0] transmit_row;
  logic [11:0] tmcc_row;
  symbol_tag_t pass_tag;
  logic        tag_valid;

  // Carrier position: segment, index in the segment and m_i = 5 i mod 96. What follows
  // from it is registered on the shared edges, between the slot edges that move it.
  logic [3:0]  segment;
  logic [8:0]  carrier_index;
  logic [6:0]  delay_index;
  logic [1:0]  layer_now;
  logic [4:0]  length_now;
  logic [6:0]  lag_index;
  logic [1:0]  layer;
  logic [4:0]  length;
  logic [10:0] lag;
  logic        segment_end;
  logic        pass_end;
  logic        block_first;

  always_comb begin
    if ({1'b0, segment} < {1'b0, segments_a}) begin
      layer_now = 2'd0;
    end else if ({1'b0, segment} < segments_ab) begin
      layer_now = 2'd1;
    end else begin
      layer_now = 2'd2;
    end
  end

  assign length_now = interleave_length(mode, config_q.layer[layer_now].interleave);

  // Receive read row: (95 - m_i) * I rows back
  assign lag_index = 7'd95 - delay_index;

  always_comb begin
    case (length)
      5'd1: lag = {4'd0, lag_index};
      5'd2: lag = {3'd0, lag_index, 1'b0};
      5'd4: lag = {2'd0, lag_index, 2'b00};
      5'd8: lag = {1'd0, lag_index, 3'b000};
      5'd16: lag = {lag_index, 4'b0000};
      default: lag = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer <= '0;
      length <= '0;
      segment_end <= 1'b0;
      pass_end <= 1'b0;
      block_first <= 1'b0;
    end else if (sample_edge) begin
      layer <= layer_now;
      length <= length_now;
      segment_end <= (carrier_index == segment_last_carrier);
      pass_end <= (carrier_index == segment_last_carrier) & (segment == 4'd12);
      block_first <= (carrier_index == 9'd0) & ((segment == 4'd0) | (segment == segments_a) | ({1'b0, segment} == segments_ab));
    end
  end

  // The read address moves by -lag, or by W - lag across the ring's start
  logic [11:0] read_delta_next;

  assign read_delta_next = (receive_row < lag) ? {1'b0, receive_rows} - {1'b0, lag} : 12'd0 - {1'b0, lag};

  // ---------------------------------------------------------------------------
  // Slot decisions, taken on slot edges
  // ---------------------------------------------------------------------------

  logic        queue_open;
  logic        fifo_room;
  logic        prepared_valid;
  logic [21:0] prepared_address;
  logic [7:0]  prepared_data;

  logic        zero_pending;
  logic        form_drop;
  logic        form_first;
  logic [1:0]  form_layer;
  symbol_tag_t form_tag;
  logic [11:0] read_delta;
  logic        dropping;
  logic [5:0]  room_wait;
  logic        slot_rx_enable;
  logic        slot_is_tmcc;
  logic        slot_tx_first;

  logic        slot_free;
  logic        sdram_lost;
  logic        edge_ok;
  logic        idle_edge;
  logic        pass_edge;
  logic        carrier_here;
  logic        keep_entry;
  logic        entry_ok;
  logic        entry_ready;
  logic        room_blocked;
  logic        do_wait_found;
  logic        do_wait_discard;
  logic        do_wait_timeout;
  logic        do_tmcc_skip;
  logic        do_form;
  logic        do_nodata_end;
  logic        do_tx_only;
  logic        tx_only_allowed;
  logic        flush;
  logic        flush_slot;

  assign slot_free = ~slot_request | accept_seen;
  assign sdram_lost = pass_sdram & ~ready_seen;
  assign edge_ok = slot_edge & ~sdram_lost;
  assign idle_edge = edge_ok & ~zero_pending;
  assign pass_edge = idle_edge & ~pass_start;

  assign carrier_here = buffer_full & ~buffer_held & (buffer_first == first_of_pass);

  // An entry is kept when the FIFO has room, and after a drop only from a block start
  assign keep_entry = fifo_room & (~dropping | block_first);
  assign entry_ok = keep_entry | dropping | (room_wait == ROOM_WAIT_LIMIT);
  assign entry_ready = ~has_data | (queue_open & entry_ok & carrier_here);
  assign room_blocked = has_data & carrier_here & ~entry_ok;

  assign pass_start = idle_edge & (strobe_count != 2'd0) & startup_done;
  assign do_wait_found = pass_edge & (pass_state == PASS_WAIT) & buffer_full & ~buffer_held & buffer_first;
  assign do_wait_discard = pass_edge & (pass_state == PASS_WAIT) & buffer_full & ~buffer_held & ~buffer_first;
  assign do_wait_timeout = pass_edge & (pass_state == PASS_WAIT) & ~buffer_full & (wait_count == DATA_WAIT_LIMIT);
  assign tmcc_form = pass_edge & (pass_state == PASS_TMCC) & pass_sdram & slot_free;
  assign do_tmcc_skip = pass_edge & (pass_state == PASS_TMCC) & ~pass_sdram;
  assign do_form = pass_edge & (pass_state == PASS_CARRIERS) & entry_ready & (pass_sdram ? slot_free : has_data);
  assign do_nodata_end = pass_edge & (pass_state == PASS_CARRIERS) & ~pass_sdram & ~has_data;

  // Transmit writes alone, while no carrier slot can go
  always_comb begin
    case (pass_state)
      PASS_IDLE: tx_only_allowed = (strobe_count == 2'd0);
      PASS_WAIT: tx_only_allowed = ~buffer_full;
      PASS_CARRIERS: tx_only_allowed = has_data & ((~buffer_full & ~deint_valid) | room_blocked);
      default: tx_only_allowed = 1'b0;
    endcase
  end

  assign do_tx_only = pass_edge & slot_free & pass_sdram & prepared_valid & tx_only_allowed;

  assign buffer_hold = do_form & has_data & pass_sdram;
  assign buffer_take = do_wait_discard | (do_form & has_data & ~pass_sdram) | (slot_edge & accept_seen & slot_rx_enable) | flush_slot;

  // Losing the SDRAM turns every receive entry still in flight into a zero carrier
  assign flush = slot_edge & sdram_lost;
  assign flush_slot = flush & slot_request & ~accept_seen & slot_rx_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      pass_sdram <= 1'b0;
      has_data <= 1'b0;
      first_of_pass <= 1'b0;
      wait_count <= '0;
      pass_tag <= '0;
      tag_valid <= 1'b0;
      segment <= '0;
      carrier_index <= '0;
      delay_index <= '0;
      dropping <= 1'b0;
      room_wait <= '0;
      zero_pending <= 1'b0;
      form_drop <= 1'b0;
      form_first <= 1'b0;
      form_layer <= '0;
      form_tag <= '0;
      read_delta <= '0;
    end else if (slot_edge) begin
      if (flush) begin
        pass_sdram <= 1'b0;
      end

      if (pass_start) begin
        pass_state <= PASS_WAIT;
        pass_sdram <= ready_seen;
        has_data <= 1'b0;
        first_of_pass <= 1'b1;
        wait_count <= '0;
        tag_valid <= 1'b0;
        segment <= '0;
        carrier_index <= '0;
        delay_index <= '0;
      end

      // The wait counts only while the buffer is empty, because a carrier of a cut pass
      // can stay held by its slot past the limit and the new first carrier comes after it
      if (pass_edge & (pass_state == PASS_WAIT) & ~buffer_full) begin
        wait_count <= wait_count + 5'd1;
      end
      if (do_wait_found) begin
        has_data <= 1'b1;
        pass_tag <= input_tag;
        tag_valid <= 1'b1;
      end
      if (do_wait_found | do_wait_timeout) begin
        pass_state <= pass_sdram ? PASS_TMCC : PASS_CARRIERS;
      end
      if (tmcc_form | do_tmcc_skip) begin
        pass_state <= PASS_CARRIERS;
      end
      if (do_nodata_end) begin
        pass_state <= PASS_IDLE;
      end

      if (room_blocked & pass_edge & (pass_state == PASS_CARRIERS) & (room_wait != ROOM_WAIT_LIMIT)) begin
        room_wait <= room_wait + 6'd1;
      end

      if (do_form) begin
        zero_pending <= has_data & ~pass_sdram;
        form_drop <= ~keep_entry;
        form_first <= block_first;
        form_layer <= layer;
        form_tag <= tag_back(pass_tag, length);
        read_delta <= read_delta_next;
        first_of_pass <= 1'b0;
        room_wait <= '0;
        if (has_data) begin
          dropping <= ~keep_entry;
        end
        if (segment_end) begin
          carrier_index <= '0;
          delay_index <= '0;
          segment <= segment + 4'd1;
        end else begin
          carrier_index <= carrier_index + 9'd1;
          delay_index <= (delay_index >= 7'd91) ? delay_index - 7'd91 : delay_index + 7'd5;
        end
        if (pass_end) begin
          pass_state <= PASS_IDLE;
        end
      end

      // A zero carrier waits for its place in the receive queue
      if (zero_pending & edge_ok & queue_open) begin
        zero_pending <= 1'b0;
      end
    end
  end

  // Rows of symbol N (counted from the first strobe): receive (N - 1) mod W, transmit
  // read r, TMCC (N - 1) mod 4096. r is 1 at the first strobe and wraps to 0 after D, also
  // when a smaller D is written, so r = (N + 1) mod (D + 1) only until D changes. Only rst_n
  // clears them, so that after a BIST run the rows go on with the chip's symbol count.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      counting <= 1'b0;
      receive_row <= '0;
      transmit_row <= '0;
      tmcc_row <= '0;
    end else if (slot_edge & pass_start) begin
      counting <= 1'b1;
      if (!counting) begin
        receive_row <= receive_rows - 11'd1;
        transmit_row <= (delay == 11'd0) ? 11'd0 : 11'd1;
        tmcc_row <= 12'hFFF;
      end else begin
        receive_row <= (receive_row >= receive_rows - 11'd1) ? 11'd0 : receive_row + 11'd1;
        transmit_row <= (transmit_row >= delay) ? 11'd0 : transmit_row + 11'd1;
        tmcc_row <= tmcc_row + 12'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot registers, changed on slot edges only
  // ---------------------------------------------------------------------------

  // The write and read addresses of carrier j advance by W and D + 1 from carrier
  // j - 1, so they are held in the slot registers themselves.
  logic [21:0] receive_write_next;
  logic [21:0] transmit_read_next;
  logic [7:0]  slot_point_data;

  assign receive_write_next = first_of_pass ? {11'd0, receive_row} : slot_rx_write_address + {11'd0, receive_rows};
  assign transmit_read_next = first_of_pass ? {11'd0, transmit_row} : slot_tx_read_address + {10'd0, span};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_request <= 1'b0;
      slot_rx_enable <= 1'b0;
      slot_tx_write_enable <= 1'b0;
      slot_tx_read_enable <= 1'b0;
      slot_rx_write_address <= '0;
      slot_tx_write_address <= '0;
      slot_point_data <= '0;
      slot_tx_read_address <= '0;
      slot_is_tmcc <= 1'b0;
      slot_tx_first <= 1'b0;
    end else if (slot_edge) begin
      if (accept_seen | flush) begin
        slot_request <= 1'b0;
      end

      if (tmcc_form) begin
        slot_request <= 1'b1;
        slot_rx_enable <= 1'b0;
        slot_tx_read_enable <= 1'b1;
        slot_tx_write_enable <= store_pending;
        slot_tx_write_address <= {TMCC_BASE, tmcc_row};
        slot_tx_read_address <= {TMCC_BASE, tmcc_row + 12'd2 - {1'b0, delay}};
        slot_is_tmcc <= 1'b1;
        slot_tx_first <= 1'b0;
      end

      if (do_tx_only) begin
        slot_request <= 1'b1;
        slot_rx_enable <= 1'b0;
        slot_tx_read_enable <= 1'b0;
        slot_tx_write_enable <= 1'b1;
        slot_tx_write_address <= prepared_address;
        slot_point_data <= prepared_data;
        slot_is_tmcc <= 1'b0;
      end

      if (do_form) begin
        slot_rx_write_address <= receive_write_next;
        slot_tx_read_address <= transmit_read_next;
        slot_request <= pass_sdram;
        slot_rx_enable <= has_data;
        slot_tx_read_enable <= 1'b1;
        slot_tx_write_enable <= prepared_valid;
        slot_tx_write_address <= prepared_address;
        slot_point_data <= prepared_data;
        slot_is_tmcc <= 1'b0;
        slot_tx_first <= first_of_pass;
      end
    end
  end

  assign slot_rx_write_enable = slot_rx_enable;
  assign slot_rx_read_enable = slot_rx_enable;
  assign slot_rx_read_address = slot_rx_write_address + {{10{read_delta[11]}}, read_delta};
  assign slot_rx_write_data = buffer_carrier;

  // tmcc_regen holds its word from two cycles after the strobe to the next strobe
  assign slot_tx_write_data = slot_is_tmcc ? tmcc_store_word : {8'd0, slot_point_data};

  // ---------------------------------------------------------------------------
  // Receive side
  // ---------------------------------------------------------------------------

  logic        accept_push;
  logic        zero_push;
  logic [16:0] form_entry_word;

  assign form_entry_word = {form_drop, form_tag, form_first, form_layer};
  assign accept_push = sample_edge & slot_accept & slot_rx_enable;
  assign zero_push = (zero_pending & edge_ok & queue_open) | flush_slot;

  time_il_receive u_receive (
    .clk(clk),
    .rst_n(rst_n),
    .config_q(config_q),
    .accept_push(accept_push),
    .accept_entry(form_entry_word),
    .zero_push(zero_push),
    .zero_entry(form_entry_word),
    .flush(flush),
    .return_valid(sample_edge & rx_read_valid),
    .return_data(rx_read_data),
    .queue_open(queue_open),
    .fifo_room(fifo_room),
    .stg0_enable(stg0_enable),
    .stg0_write(stg0_write),
    .stg0_address(stg0_address),
    .stg0_write_data(stg0_write_data),
    .stg0_read_data(stg0_read_data),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_carrier(rx_carrier),
    .rx_layer(rx_layer),
    .rx_first(rx_first),
    .rx_last(rx_last),
    .rx_tag(rx_tag)
  );

  // ---------------------------------------------------------------------------
  // Transmit reads: points to freq_reint, TMCC words to tmcc_regen
  // ---------------------------------------------------------------------------

  logic [1:0] read_valid;
  logic [1:0] read_tmcc;
  logic [1:0] read_first;
  logic       read_push;
  logic       read_pop;
  logic [1:0] kept_valid;
  logic [1:0] kept_tmcc;
  logic [1:0] kept_first;
  logic       push_place;

  assign read_push = sample_edge & slot_accept & slot_tx_read_enable;
  assign read_pop = sample_edge & tx_read_valid & read_valid[0];

  always_comb begin
    kept_valid = read_valid;
    kept_tmcc = read_tmcc;
    kept_first = read_first;
    if (read_pop) begin
      kept_valid = {1'b0, read_valid[1]};
      kept_tmcc = {1'b0, read_tmcc[1]};
      kept_first = {1'b0, read_first[1]};
    end
  end

  assign push_place = kept_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_tmcc <= '0;
      read_first <= '0;
    end else if (flush) begin
      read_valid <= '0;
    end else begin
      read_valid <= kept_valid;
      read_tmcc <= kept_tmcc;
      read_first <= kept_first;
      if (read_push) begin
        read_valid[push_place] <= 1'b1;
        read_tmcc[push_place] <= slot_is_tmcc;
        read_first[push_place] <= slot_tx_first;
      end
    end
  end

  logic [15:0] transmit_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
      tmcc_load_valid <= 1'b0;
      transmit_word <= '0;
    end else begin
      tx_valid <= read_pop & ~read_tmcc[0];
      tmcc_load_valid <= read_pop & read_tmcc[0];
      if (read_pop) begin
        tx_first <= read_first[0];
        transmit_word <= tx_read_data;
      end
    end
  end

  assign tx_point = transmit_word[5:0];
  assign tmcc_load_word = transmit_word;

  // ---------------------------------------------------------------------------
  // Point placement and STG1
  // ---------------------------------------------------------------------------

  logic        prepared_take;
  logic        stg1_write_enable;
  logic [7:0]  stg1_write_address;
  logic [31:0] stg1_write_data;
  logic        stg1_read_enable;
  logic [7:0]  stg1_read_address;
  logic [31:0] stg1_read_data;
  logic [31:0] stg1_unused_data;

  assign prepared_take = do_tx_only | (do_form & pass_sdram & prepared_valid);

  time_il_point u_point (
    .clk(clk),
    .rst_n(rst_n),
    .config_q(config_q),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_value(point_value),
    .point_carrier(point_carrier),
    .point_tag(point_tag),
    .symbol_tag(pass_tag),
    .symbol_tag_valid(tag_valid),
    .read_row(transmit_row),
    .discard(~pass_sdram),
    .prepared_valid(prepared_valid),
    .prepared_address(prepared_address),
    .prepared_data(prepared_data),
    .prepared_take(prepared_take),
    .fifo_write_enable(stg1_write_enable),
    .fifo_write_address(stg1_write_address),
    .fifo_write_data(stg1_write_data),
    .fifo_read_enable(stg1_read_enable),
    .fifo_read_address(stg1_read_address),
    .fifo_read_data(stg1_read_data)
  );

  sram_tp_256x32 u_stg1 (
    .clk(clk),
    .a_enable(stg1_write_enable),
    .a_write(1'b1),
    .a_address(stg1_write_address),
    .a_write_data(stg1_write_data),
    .a_write_mask({32{1'b1}}),
    .a_read_data(stg1_unused_data),
    .b_enable(stg1_read_enable),
    .b_write(1'b0),
    .b_address(stg1_read_address),
    .b_write_data({32{1'b0}}),
    .b_write_mask({32{1'b0}}),
    .b_read_data(stg1_read_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail)
  );

endmodule
