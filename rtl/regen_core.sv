// Oleander-REGEN core: every unit between the pad ring and the clock roots
module regen_core
  import oleander_pkg::*;
(
  // Clock, reset and test pads
  input  logic        core_clk_pad,
  input  logic        rst_n_pad,
  input  logic        test_mode,
  input  logic        scan_en,

  // Carrier input
  input  logic        car_clk_pad,
  input  logic [15:0] car_in_data,
  input  logic        car_in_valid,
  input  logic        car_in_tmcc,
  input  logic        car_in_sym,

  // Carrier output
  output logic [5:0]  car_out_point,
  output logic [1:0]  car_out_mod,
  output logic        car_out_valid,
  output logic        car_out_tmcc,
  output logic        car_out_sym,

  // SDRAM
  output logic        sdr_clk,
  output logic        sdr_cs_n,
  output logic        sdr_ras_n,
  output logic        sdr_cas_n,
  output logic        sdr_we_n,
  output logic [1:0]  sdr_ba,
  output logic [11:0] sdr_addr,
  output logic [1:0]  sdr_dqm,
  output logic [15:0] sdr_dq_out,
  output logic [15:0] sdr_dq_enable,
  input  logic [15:0] sdr_dq_in,

  // SPI
  input  logic        spi_sclk_pad,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk;
  logic sdram_clk;
  logic car_clk;
  logic spi_clk;
  logic core_rst_n;
  logic carrier_rst_n;
  logic carrier_car_rst_n;
  logic codec_rst_n;
  logic stream_rst_n;
  logic sdram_rst_n;
  logic spi_cs_rst_n;

  logic carrier_reset;
  logic codec_reset;
  logic sdram_reset;
  logic bist_busy;

  clock_reset u_clock_reset (
    .core_clk_pad(core_clk_pad),
    .car_clk_pad(car_clk_pad),
    .spi_sclk_pad(spi_sclk_pad),
    .rst_n_pad(rst_n_pad),
    .spi_cs_n(spi_cs_n),
    .test_mode(test_mode),
    .carrier_reset(carrier_reset),
    .codec_reset(codec_reset),
    .sdram_reset(sdram_reset),
    .bist_busy(bist_busy),
    .core_clk(core_clk),
    .sdram_clk(sdram_clk),
    .car_clk(car_clk),
    .spi_clk(spi_clk),
    .sdr_clk(sdr_clk),
    .core_rst_n(core_rst_n),
    .carrier_rst_n(carrier_rst_n),
    .carrier_car_rst_n(carrier_car_rst_n),
    .codec_rst_n(codec_rst_n),
    .stream_rst_n(stream_rst_n),
    .sdram_rst_n(sdram_rst_n),
    .spi_cs_rst_n(spi_cs_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Configuration, counters and status
  // ---------------------------------------------------------------------------

  chip_config_t config_q;
  logic         bist_start;
  logic         bist_done;
  logic [13:0]  bist_fail_map;
  logic         tmcc_locked;
  logic         sdram_ready;
  logic         count_decoded_bit;
  logic         count_busy_cycle;
  logic         count_packet;
  logic [3:0]   count_corrected;
  logic         count_failed;
  logic         count_tmcc_error;
  logic         count_carrier_error;

  spi_regs u_spi_regs (
    .spi_clk(spi_clk),
    .spi_cs_rst_n(spi_cs_rst_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .config_q(config_q),
    .carrier_reset(carrier_reset),
    .codec_reset(codec_reset),
    .sdram_reset(sdram_reset),
    .bist_start(bist_start),
    .tmcc_locked(tmcc_locked),
    .sdram_ready(sdram_ready),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail_map(bist_fail_map),
    .count_decoded_bit(count_decoded_bit),
    .count_busy_cycle(count_busy_cycle),
    .count_packet(count_packet),
    .count_corrected(count_corrected),
    .count_failed(count_failed),
    .count_tmcc_error(count_tmcc_error),
    .count_carrier_error(count_carrier_error)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST: one op stream for all macros, access gated by depth
  // ---------------------------------------------------------------------------

  logic        bist_enable;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic        bist_access_512;
  logic        bist_access_256;
  logic        bist_access_64;
  logic [13:0] bist_fail;

  mem_bist u_mem_bist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail_map(bist_fail_map),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_access_512(bist_access_512),
    .bist_access_256(bist_access_256),
    .bist_access_64(bist_access_64),
    .bist_fail(bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Carrier input and TMCC
  // ---------------------------------------------------------------------------

  logic        symbol_strobe;
  logic        data_valid;
  logic [15:0] data_carrier;
  logic        data_first;
  logic        tmcc_valid;
  logic [13:0] tmcc_sample;
  logic        tmcc_first;

  carrier_in u_carrier_in (
    .car_clk(car_clk),
    .car_rst_n(carrier_car_rst_n),
    .car_in_data(car_in_data),
    .car_in_valid(car_in_valid),
    .car_in_tmcc(car_in_tmcc),
    .car_in_sym(car_in_sym),
    .clk(core_clk),
    .rst_n(carrier_rst_n),
    .core_rst_n(core_rst_n),
    .mode(config_q.mode),
    .symbol_strobe(symbol_strobe),
    .data_valid(data_valid),
    .data_carrier(data_carrier),
    .data_first(data_first),
    .tmcc_valid(tmcc_valid),
    .tmcc_sample(tmcc_sample),
    .tmcc_first(tmcc_first),
    .carrier_error(count_carrier_error)
  );

  symbol_tag_t input_tag;
  logic        tmcc_store_valid;
  logic [15:0] tmcc_store_word;
  logic        tmcc_load_valid;
  logic [15:0] tmcc_load_word;
  logic        output_tmcc_phase;

  tmcc_regen u_tmcc_regen (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .symbol_strobe(symbol_strobe),
    .tmcc_valid(tmcc_valid),
    .tmcc_sample(tmcc_sample),
    .tmcc_first(tmcc_first),
    .locked(tmcc_locked),
    .input_tag(input_tag),
    .store_valid(tmcc_store_valid),
    .store_word(tmcc_store_word),
    .load_valid(tmcc_load_valid),
    .load_word(tmcc_load_word),
    .output_phase(output_tmcc_phase),
    .tmcc_error(count_tmcc_error)
  );

  // ---------------------------------------------------------------------------
  // Frequency deinterleave
  // ---------------------------------------------------------------------------

  logic        deint_valid;
  logic        deint_ready;
  logic [15:0] deint_carrier;
  logic        deint_first;
  logic [4:0]  fdi_bist_fail;

  // A symbol already in FDI is read out through a carrier reset, so freq_deint takes the
  // stream reset
  freq_deint u_freq_deint (
    .clk(core_clk),
    .rst_n(stream_rst_n),
    .mode(config_q.mode),
    .symbol_strobe(symbol_strobe),
    .data_valid(data_valid),
    .data_carrier(data_carrier),
    .data_first(data_first),
    .deint_valid(deint_valid),
    .deint_ready(deint_ready),
    .deint_carrier(deint_carrier),
    .deint_first(deint_first),
    .bist_enable(bist_enable),
    .bist_access(bist_access_512),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(fdi_bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Time interleave engine, staging memories and SDRAM port
  // ---------------------------------------------------------------------------

  // Receive staging: port A belongs to time_il, port B to the Viterbi replay store
  logic        stg0_a_enable;
  logic        stg0_a_write;
  logic [7:0]  stg0_a_address;
  logic [31:0] stg0_a_write_data;
  logic [31:0] stg0_a_read_data;
  logic        stg0_b_enable;
  logic        stg0_b_write;
  logic [7:0]  stg0_b_address;
  logic [31:0] stg0_b_write_data;
  logic [31:0] stg0_b_write_mask;
  logic [31:0] stg0_b_read_data;

  sram_tp_256x32 u_stg0 (
    .clk(core_clk),
    .a_enable(stg0_a_enable),
    .a_write(stg0_a_write),
    .a_address(stg0_a_address),
    .a_write_data(stg0_a_write_data),
    .a_write_mask({32{1'b1}}),
    .a_read_data(stg0_a_read_data),
    .b_enable(stg0_b_enable),
    .b_write(stg0_b_write),
    .b_address(stg0_b_address),
    .b_write_data(stg0_b_write_data),
    .b_write_mask(stg0_b_write_mask),
    .b_read_data(stg0_b_read_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access_256),
    .bist_write(bist_write),
    .bist_address(bist_address[7:0]),
    .bist_data(bist_data),
    .bist_fail(bist_fail[12])
  );

  logic        rx_valid;
  logic        rx_ready;
  logic [15:0] rx_carrier;
  logic [1:0]  rx_layer;
  logic        rx_first;
  logic        rx_last;
  symbol_tag_t rx_tag;

  logic        point_valid;
  logic        point_ready;
  logic [5:0]  point_value;
  logic [12:0] point_carrier;
  symbol_tag_t point_tag;

  logic        tx_valid;
  logic [5:0]  tx_point;
  logic        tx_first;

  logic        slot_request;
  logic        slot_accept;
  logic        slot_rx_write_enable;
  logic [21:0] slot_rx_write_address;
  logic [15:0] slot_rx_write_data;
  logic        slot_tx_write_enable;
  logic [21:0] slot_tx_write_address;
  logic [15:0] slot_tx_write_data;
  logic        slot_rx_read_enable;
  logic [21:0] slot_rx_read_address;
  logic        slot_tx_read_enable;
  logic [21:0] slot_tx_read_address;
  logic        rx_read_valid;
  logic [15:0] rx_read_data;
  logic        tx_read_valid;
  logic [15:0] tx_read_data;

  time_il u_time_il (
    .clk(core_clk),
    .rst_n(stream_rst_n),
    .sdram_clk(sdram_clk),
    .count_rst_n(core_rst_n),
    .config_q(config_q),
    .symbol_strobe(symbol_strobe),
    .input_tag(input_tag),
    .deint_valid(deint_valid),
    .deint_ready(deint_ready),
    .deint_carrier(deint_carrier),
    .deint_first(deint_first),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_carrier(rx_carrier),
    .rx_layer(rx_layer),
    .rx_first(rx_first),
    .rx_last(rx_last),
    .rx_tag(rx_tag),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_value(point_value),
    .point_carrier(point_carrier),
    .point_tag(point_tag),
    .tx_valid(tx_valid),
    .tx_point(tx_point),
    .tx_first(tx_first),
    .tmcc_store_valid(tmcc_store_valid),
    .tmcc_store_word(tmcc_store_word),
    .tmcc_load_valid(tmcc_load_valid),
    .tmcc_load_word(tmcc_load_word),
    .stg0_enable(stg0_a_enable),
    .stg0_write(stg0_a_write),
    .stg0_address(stg0_a_address),
    .stg0_write_data(stg0_a_write_data),
    .stg0_read_data(stg0_a_read_data),
    .slot_request(slot_request),
    .slot_accept(slot_accept),
    .slot_rx_write_enable(slot_rx_write_enable),
    .slot_rx_write_address(slot_rx_write_address),
    .slot_rx_write_data(slot_rx_write_data),
    .slot_tx_write_enable(slot_tx_write_enable),
    .slot_tx_write_address(slot_tx_write_address),
    .slot_tx_write_data(slot_tx_write_data),
    .slot_rx_read_enable(slot_rx_read_enable),
    .slot_rx_read_address(slot_rx_read_address),
    .slot_tx_read_enable(slot_tx_read_enable),
    .slot_tx_read_address(slot_tx_read_address),
    .rx_read_valid(rx_read_valid),
    .rx_read_data(rx_read_data),
    .tx_read_valid(tx_read_valid),
    .tx_read_data(tx_read_data),
    .sdram_ready(sdram_ready),
    .bist_enable(bist_enable),
    .bist_access(bist_access_256),
    .bist_write(bist_write),
    .bist_address(bist_address[7:0]),
    .bist_data(bist_data),
    .bist_fail(bist_fail[13])
  );

  // In test mode the SDRAM data inputs read as zero ahead of the read-data
  // register. Scan shift and capture let a tester change every input at the
  // core_clk edge at its pin, while the register's clock arrives 2 to 5 ns
  // later; the functional setup budget after sdr_clk leaves no room for the
  // delay that hold would need there (design review W10).
  logic [15:0] sdr_dq_sampled;

  assign sdr_dq_sampled = test_mode ? 16'h0000 : sdr_dq_in;

  sdram_ctrl u_sdram_ctrl (
    .clk(sdram_clk),
    .rst_n(sdram_rst_n),
    .ready(sdram_ready),
    .slot_request(slot_request),
    .slot_accept(slot_accept),
    .slot_rx_write_enable(slot_rx_write_enable),
    .slot_rx_write_address(slot_rx_write_address),
    .slot_rx_write_data(slot_rx_write_data),
    .slot_tx_write_enable(slot_tx_write_enable),
    .slot_tx_write_address(slot_tx_write_address),
    .slot_tx_write_data(slot_tx_write_data),
    .slot_rx_read_enable(slot_rx_read_enable),
    .slot_rx_read_address(slot_rx_read_address),
    .slot_tx_read_enable(slot_tx_read_enable),
    .slot_tx_read_address(slot_tx_read_address),
    .rx_read_valid(rx_read_valid),
    .rx_read_data(rx_read_data),
    .tx_read_valid(tx_read_valid),
    .tx_read_data(tx_read_data),
    .sdr_cs_n(sdr_cs_n),
    .sdr_ras_n(sdr_ras_n),
    .sdr_cas_n(sdr_cas_n),
    .sdr_we_n(sdr_we_n),
    .sdr_ba(sdr_ba),
    .sdr_addr(sdr_addr),
    .sdr_dqm(sdr_dqm),
    .sdr_dq_out(sdr_dq_out),
    .sdr_dq_enable(sdr_dq_enable),
    .sdr_dq_in(sdr_dq_sampled)
  );

  // ---------------------------------------------------------------------------
  // Inner decoder: soft demap, bit deinterleave and depuncture, Viterbi
  // ---------------------------------------------------------------------------

  logic        soft_valid;
  logic        soft_ready;
  logic [17:0] soft_bits;
  logic [1:0]  soft_layer;
  logic        soft_first;
  logic        soft_last;
  symbol_tag_t soft_tag;

  soft_demap u_soft_demap (
    .clk(core_clk),
    .rst_n(codec_rst_n),
    .config_q(config_q),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_carrier(rx_carrier),
    .rx_layer(rx_layer),
    .rx_first(rx_first),
    .rx_last(rx_last),
    .rx_tag(rx_tag),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_bits(soft_bits),
    .soft_layer(soft_layer),
    .soft_first(soft_first),
    .soft_last(soft_last),
    .soft_tag(soft_tag)
  );

  logic        step_valid;
  logic        step_ready;
  logic [2:0]  step_soft_x;
  logic [2:0]  step_soft_y;
  logic [1:0]  step_erase;
  logic [1:0]  step_layer;
  logic        step_first;
  logic        step_last;
  logic [22:0] step_position;
  logic [3:0]  step_frame;
  logic        step_locked;

  bit_deint u_bit_deint (
    .clk(core_clk),
    .rst_n(codec_rst_n),
    .config_q(config_q),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_bits(soft_bits),
    .soft_layer(soft_layer),
    .soft_first(soft_first),
    .soft_last(soft_last),
    .soft_tag(soft_tag),
    .step_valid(step_valid),
    .step_ready(step_ready),
    .step_soft_x(step_soft_x),
    .step_soft_y(step_soft_y),
    .step_erase(step_erase),
    .step_layer(step_layer),
    .step_first(step_first),
    .step_last(step_last),
    .step_position(step_position),
    .step_frame(step_frame),
    .step_locked(step_locked),
    .bist_enable(bist_enable),
    .bist_access(bist_access_64),
    .bist_write(bist_write),
    .bist_address(bist_address[5:0]),
    .bist_data(bist_data),
    .bist_fail(bist_fail[9])
  );

  logic        decoded_valid;
  logic        decoded_bit;
  logic [1:0]  decoded_layer;
  logic        decoded_first;
  logic [22:0] decoded_position;
  logic [3:0]  decoded_frame;
  logic        decoded_locked;

  viterbi u_viterbi (
    .clk(core_clk),
    .rst_n(codec_rst_n),
    .step_valid(step_valid),
    .step_ready(step_ready),
    .step_soft_x(step_soft_x),
    .step_soft_y(step_soft_y),
    .step_erase(step_erase),
    .step_layer(step_layer),
    .step_first(step_first),
    .step_last(step_last),
    .step_position(step_position),
    .step_frame(step_frame),
    .step_locked(step_locked),
    .config_q(config_q),
    .decoded_valid(decoded_valid),
    .decoded_bit(decoded_bit),
    .decoded_layer(decoded_layer),
    .decoded_first(decoded_first),
    .decoded_position(decoded_position),
    .decoded_frame(decoded_frame),
    .decoded_locked(decoded_locked),
    .busy_cycle(count_busy_cycle),
    .replay_enable(stg0_b_enable),
    .replay_write(stg0_b_write),
    .replay_address(stg0_b_address),
    .replay_write_data(stg0_b_write_data),
    .replay_write_mask(stg0_b_write_mask),
    .replay_read_data(stg0_b_read_data),
    .bist_enable(bist_enable),
    .bist_access(bist_access_256),
    .bist_write(bist_write),
    .bist_address(bist_address[7:0]),
    .bist_data(bist_data),
    .bist_fail(bist_fail[11:10])
  );

  assign count_decoded_bit = decoded_valid;

  // ---------------------------------------------------------------------------
  // Outer codec and re-encoder
  // ---------------------------------------------------------------------------

  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_value;
  logic [1:0]  byte_layer;
  logic [19:0] byte_position;
  logic [3:0]  byte_frame;

  outer_codec u_outer_codec (
    .clk(core_clk),
    .rst_n(codec_rst_n),
    .config_q(config_q),
    .decoded_valid(decoded_valid),
    .decoded_bit(decoded_bit),
    .decoded_layer(decoded_layer),
    .decoded_first(decoded_first),
    .decoded_position(decoded_position),
    .decoded_frame(decoded_frame),
    .decoded_locked(decoded_locked),
    .byte_valid(byte_valid),
    .byte_ready(byte_ready),
    .byte_value(byte_value),
    .byte_layer(byte_layer),
    .byte_position(byte_position),
    .byte_frame(byte_frame),
    .packet_done(count_packet),
    .packet_corrected(count_corrected),
    .packet_failed(count_failed),
    .bist_enable(bist_enable),
    .bist_access(bist_access_512),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[8:7])
  );

  reencoder u_reencoder (
    .clk(core_clk),
    .rst_n(codec_rst_n),
    .config_q(config_q),
    .byte_valid(byte_valid),
    .byte_ready(byte_ready),
    .byte_value(byte_value),
    .byte_layer(byte_layer),
    .byte_position(byte_position),
    .byte_frame(byte_frame),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point_value(point_value),
    .point_carrier(point_carrier),
    .point_tag(point_tag)
  );

  // ---------------------------------------------------------------------------
  // Frequency re-interleave and carrier output
  // ---------------------------------------------------------------------------

  logic        out_valid;
  logic        out_ready;
  logic [5:0]  out_point;
  logic [1:0]  out_mod;
  logic        out_tmcc;
  logic        out_first;

  // The output buffer keeps its symbol count through a carrier reset or a BIST run, so
  // that output resumes at the next strobe; its memories are then rewritten.
  freq_reint u_freq_reint (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .config_q(config_q),
    .symbol_strobe(symbol_strobe),
    .tx_valid(tx_valid),
    .tx_point(tx_point),
    .tx_first(tx_first),
    .output_tmcc_phase(output_tmcc_phase),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_point(out_point),
    .out_mod(out_mod),
    .out_tmcc(out_tmcc),
    .out_first(out_first),
    .bist_enable(bist_enable),
    .bist_access(bist_access_512),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_fail(bist_fail[6:5])
  );

  logic [5:0] functional_point;

  carrier_out u_carrier_out (
    .clk(core_clk),
    .rst_n(carrier_rst_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_point(out_point),
    .out_mod(out_mod),
    .out_tmcc(out_tmcc),
    .out_first(out_first),
    .car_clk(car_clk),
    .car_rst_n(carrier_car_rst_n),
    .car_out_point(functional_point),
    .car_out_mod(car_out_mod),
    .car_out_valid(car_out_valid),
    .car_out_tmcc(car_out_tmcc),
    .car_out_sym(car_out_sym)
  );

  assign bist_fail[4:0] = fdi_bist_fail;

  // ---------------------------------------------------------------------------
  // Scan outputs share car_out_point[5:0]
  // ---------------------------------------------------------------------------

  // The chain ends are tied low here and connected to the last scan flops by the
  // flow after scan stitching.
  for (genvar chain = 0; chain < 6; chain++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .functional(functional_point[chain]),
      .scan(1'b0),
      .test_mode(test_mode),
      .pad(car_out_point[chain])
    );
  end

endmodule
