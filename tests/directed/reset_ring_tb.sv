`timescale 1ns / 1ps
// Directed chip-level runs: each reset alone in mid-traffic, and the TMCC delay ring.
// +test=resets or +test=tmcc_ring. Short symbols (TMCC carriers and a few data carriers).
module reset_ring_tb;

  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime CAR_PERIOD = 30.76;
  localparam int SYMBOL_CYCLES = 1400;
  localparam int DATA_PER_SEGMENT = 8;
  localparam logic [15:0] SYNC_WORD = 16'b0011010111101110;

  string   test_name;
  int      errors;
  int      delay_symbols;
  int      symbol_total;

  logic        core_clk = 0;
  logic        car_clk = 0;
  logic        rst_n = 1;
  logic [15:0] car_in_data = 0;
  logic        car_in_valid = 0;
  logic        car_in_tmcc = 0;
  logic        car_in_sym = 0;
  logic [5:0]  car_out_point;
  logic [1:0]  car_out_mod;
  logic        car_out_valid;
  logic        car_out_tmcc;
  logic        car_out_sym;
  logic        sdr_clk;
  logic        sdr_cs_n;
  logic        sdr_ras_n;
  logic        sdr_cas_n;
  logic        sdr_we_n;
  logic [1:0]  sdr_ba;
  logic [11:0] sdr_addr;
  logic [1:0]  sdr_dqm;
  wire  [15:0] sdr_dq;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #4.17;
    forever #(CAR_PERIOD / 2.0) car_clk = ~car_clk;
  end

  oleander_regen dut (
    .core_clk(core_clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0),
    .car_clk(car_clk), .car_in_data(car_in_data), .car_in_valid(car_in_valid),
    .car_in_tmcc(car_in_tmcc), .car_in_sym(car_in_sym),
    .car_out_point(car_out_point), .car_out_mod(car_out_mod), .car_out_valid(car_out_valid),
    .car_out_tmcc(car_out_tmcc), .car_out_sym(car_out_sym),
    .sdr_clk(sdr_clk), .sdr_cs_n(sdr_cs_n), .sdr_ras_n(sdr_ras_n), .sdr_cas_n(sdr_cas_n),
    .sdr_we_n(sdr_we_n), .sdr_ba(sdr_ba), .sdr_addr(sdr_addr), .sdr_dqm(sdr_dqm), .sdr_dq(sdr_dq),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso)
  );

  sdram_model u_sdram (
    .sdr_clk(sdr_clk), .sdr_cs_n(sdr_cs_n), .sdr_ras_n(sdr_ras_n), .sdr_cas_n(sdr_cas_n),
    .sdr_we_n(sdr_we_n), .sdr_ba(sdr_ba), .sdr_addr(sdr_addr), .sdr_dqm(sdr_dqm), .sdr_dq(sdr_dq)
  );

  spi_master u_spi (.spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("FAIL at %0.3f us: %s", $realtime / 1000.0, text);
  endfunction

  // ---------------------------------------------------------------------------
  // TMCC frame as sent: bit and phase of every frame position
  // ---------------------------------------------------------------------------

  bit tmcc_bit [204];
  bit tx_phase [204];
  bit info_seed [102];

  function automatic logic [81:0] divide_step(input logic [81:0] remainder, input logic bit_in);
    logic [81:0] poly;
    logic feedback;
    poly = (82'd1 << 77) | (82'd1 << 76) | (82'd1 << 71) | (82'd1 << 67) | (82'd1 << 66) | (82'd1 << 56)
         | (82'd1 << 52) | (82'd1 << 48) | (82'd1 << 40) | (82'd1 << 36) | (82'd1 << 34) | (82'd1 << 24)
         | (82'd1 << 22) | (82'd1 << 18) | (82'd1 << 10) | (82'd1 << 4) | 82'd1;
    feedback = bit_in ^ remainder[81];
    return {remainder[80:0], 1'b0} ^ (feedback ? poly : 82'd0);
  endfunction

  // Frame f: sync word w0 or w1, fixed information bits, parity; tables for even and odd frames
  bit bit_table [2][204];
  bit phase_table [2][204];

  function automatic bit build_bit(input int parity_of_frame, input int position);
    logic [81:0] remainder;
    if (position == 0) return 1'b0;
    if (position <= 16) return SYNC_WORD[16 - position] ^ parity_of_frame[0];
    if (position < 20) return 1'b0;
    if (position < 122) return info_seed[position - 20];
    remainder = '0;
    for (int k = 20; k < 122; k++) remainder = divide_step(remainder, info_seed[k - 20]);
    return remainder[81 - (position - 122)];
  endfunction

  task automatic build_tables();
    for (int f = 0; f < 2; f++) begin
      bit phase;
      phase = 1'b0;
      for (int position = 0; position < 204; position++) begin
        bit_table[f][position] = build_bit(f, position);
        phase ^= bit_table[f][position];
        phase_table[f][position] = phase;
      end
    end
  endtask

  function automatic bit frame_bit(input int frame, input int position);
    return bit_table[frame % 2][position];
  endfunction

  function automatic bit sent_phase(input int frame, input int position);
    return phase_table[frame % 2][position];
  endfunction

  // Bit that the chip decides for symbol n: the phase step from symbol n - 1
  function automatic bit decided_bit(input int n);
    if (n == 0) return sent_phase(0, 0);
    return sent_phase(n / 204, n % 204) ^ sent_phase((n - 1) / 204, (n - 1) % 204);
  endfunction

  // ---------------------------------------------------------------------------
  // Demodulator: symbol n (chip count from the first symbol after SDRAM ready)
  // ---------------------------------------------------------------------------

  int  sent_symbols;
  int  frame_of_first;
  bit  driver_hold;

  task automatic launch(input logic [15:0] data, input logic valid, input logic tmcc, input logic first);
    @(posedge car_clk);
    #3.0;
    car_in_data = data;
    car_in_valid = valid;
    car_in_tmcc = valid & tmcc;
    car_in_sym = valid & first;
  endtask

  // Each symbol: per segment, a few data carriers and one TMCC carrier
  task automatic send_symbol(input int number);
    bit   phase;
    int   cycles;
    phase = sent_phase(number / 204, number % 204);
    cycles = 0;
    for (int segment = 0; segment < 13; segment++) begin
      for (int k = 0; k < DATA_PER_SEGMENT; k++) begin
        launch({2'b11, 7'((number * 7 + segment * 3 + k) & 7'h3F), 7'((segment * 8 + k + number) & 7'h7F)}, 1'b1, 1'b0,
               (segment == 0) && (k == 0));
        cycles++;
      end
      launch({2'b11, 7'd0, phase ? 7'h60 : 7'h20}, 1'b1, 1'b1, 1'b0);
      cycles++;
    end
    launch('0, 1'b0, 1'b0, 1'b0);
    cycles++;
    repeat (SYMBOL_CYCLES - cycles) @(posedge car_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------

  realtime debug_t0, debug_t1;
  initial begin
    if (!$value$plusargs("dbg0=%f", debug_t0)) debug_t0 = 0;
    if (!$value$plusargs("dbg1=%f", debug_t1)) debug_t1 = 0;
  end
  always @(posedge core_clk) begin
    if ($realtime > debug_t0 && $realtime < debug_t1) begin
      if (dut.u_regen_core.symbol_strobe || dut.u_regen_core.u_time_il.pass_start || dut.u_regen_core.u_time_il.do_wait_found
          || dut.u_regen_core.u_time_il.do_wait_discard || dut.u_regen_core.u_time_il.do_wait_timeout || dut.u_regen_core.u_time_il.tmcc_form
          || (dut.u_regen_core.deint_valid && dut.u_regen_core.deint_ready) || dut.u_regen_core.tmcc_store_valid)
        $display("%0.2f strobe=%b start=%b found=%b discard=%b timeout=%b tmcc_form=%b state=%0d wait=%0d buf=%b/%b/%b deint=%b/%b/%b store=%b pend=%b has=%b",
          $realtime, dut.u_regen_core.symbol_strobe, dut.u_regen_core.u_time_il.pass_start, dut.u_regen_core.u_time_il.do_wait_found,
          dut.u_regen_core.u_time_il.do_wait_discard, dut.u_regen_core.u_time_il.do_wait_timeout, dut.u_regen_core.u_time_il.tmcc_form,
          dut.u_regen_core.u_time_il.pass_state, dut.u_regen_core.u_time_il.wait_count,
          dut.u_regen_core.u_time_il.buffer_full, dut.u_regen_core.u_time_il.buffer_held, dut.u_regen_core.u_time_il.buffer_first,
          dut.u_regen_core.deint_valid, dut.u_regen_core.deint_ready, dut.u_regen_core.deint_first, dut.u_regen_core.tmcc_store_valid,
          dut.u_regen_core.u_time_il.store_pending, dut.u_regen_core.u_time_il.has_data);
    end
  end

  // Receive stream into soft_demap: zero and other carriers, counted while enabled
  bit rx_counting;
  int rx_zero;
  int rx_other;
  always @(posedge core_clk) begin
    if (rx_counting && dut.u_regen_core.rx_valid && dut.u_regen_core.rx_ready) begin
      if (dut.u_regen_core.rx_carrier == 16'd0) rx_zero++;
      else rx_other++;
    end
  end

  // Chip symbol strobes
  int strobe_count;
  always @(posedge core_clk) begin
    if (dut.u_regen_core.symbol_strobe) strobe_count++;
  end

  // SDRAM commands at the pins: TMCC ring, receive rows, transmit point writes
  int  tmcc_writes;
  int  tmcc_reads;
  int  point_writes;
  int  receive_writes;
  int  commands;
  int  activates;
  int  last_receive_row;
  int  last_receive_strobe;
  logic [15:0] ring_word [4096];
  bit          ring_known [4096];
  int          ring_write_symbol [4096];
  int          next_tmcc_symbol;
  int          last_write_index;
  int          last_read_index;
  realtime     last_write_time;
  logic [11:0] open_row [4];

  always @(posedge sdr_clk) begin
    int bank;
    int address;
    #0.1;
    if (!sdr_cs_n) begin
      if ({sdr_ras_n, sdr_cas_n, sdr_we_n} != 3'b111) commands++;
      bank = sdr_ba;
      if ({sdr_ras_n, sdr_cas_n, sdr_we_n} == 3'b011) begin
        open_row[bank] = sdr_addr;
        activates++;
      end
      if ({sdr_ras_n, sdr_cas_n} == 2'b10) begin
        address = {bank[0], open_row[bank], sdr_addr[8:0]};
        if (bank >= 2 && address >= 22'h3FF000) begin
          int index;
          index = address - 22'h3FF000;
          if (!sdr_we_n) begin
            tmcc_writes++;
            last_write_index = index;
            last_write_time = $realtime;
            if (test_name == "tmcc_ring") check_tmcc_write(index, sdr_dq);
          end else begin
            tmcc_reads++;
            last_read_index = index;
            if ($realtime - last_write_time < 150.0) check_tmcc_read(index);
          end
        end else if (bank >= 2 && !sdr_we_n) begin
          point_writes++;
        end else if (bank < 2 && !sdr_we_n) begin
          receive_writes++;
          last_receive_row = address % receive_rows();
          last_receive_strobe = strobe_count;
        end
      end
    end
  end

  function automatic int receive_rows();
    return 1521;
  endfunction

  // Word of symbol n: bit, lock, frame, position; written at row n mod 4096. The first
  // strobe writes the word of the symbol before it (n = -1, position 203, bit 0), since no
  // TMCC carrier came before it.
  task automatic check_tmcc_write(input int index, input logic [15:0] word);
    int n;
    int position;
    int row;
    bit expected_bit;
    n = next_tmcc_symbol;
    next_tmcc_symbol++;
    row = (n + 4096) % 4096;
    if (index != row) fail($sformatf("TMCC word of symbol %0d written at ring row %0d, expected %0d", n, index, row));
    position = (n + 204) % 204;
    expected_bit = (n < 0) ? 1'b0 : decided_bit(n);
    if (word[7:0] != 8'(position)) fail($sformatf("TMCC word 0x%04h of symbol %0d: position %0d, expected %0d", word, n, word[7:0], position));
    if (word[13] != expected_bit) fail($sformatf("TMCC word 0x%04h of symbol %0d: bit %b, expected %b", word, n, word[13], expected_bit));
    if (n >= 17 && !word[12]) fail($sformatf("TMCC word 0x%04h of symbol %0d not locked", word, n));
    if (word[12] && word[11:8] != 4'(n / 204)) fail($sformatf("TMCC word 0x%04h of symbol %0d: frame %0d, expected %0d", word, n, word[11:8], n / 204));
    ring_word[index] = word;
    ring_known[index] = 1'b1;
    ring_write_symbol[index] = n;
  endtask

  // In the slot that writes row n - 1 the read takes row n + 1 - D
  int read_rows_checked;
  task automatic check_tmcc_read(input int index);
    int expected;
    expected = (last_write_index + 2 - delay_symbols + 4096) % 4096;
    if (index != expected) fail($sformatf("TMCC read of ring row %0d in the slot after the write of row %0d, expected row %0d", index, last_write_index, expected));
    else read_rows_checked++;
  endtask

  // Word handed to tmcc_regen must be the word written D symbols back
  int loads_checked;
  always @(posedge core_clk) begin
    if (dut.u_regen_core.tmcc_load_valid) begin
      int index;
      index = last_read_index;
      if (ring_known[index]) begin
        if (dut.u_regen_core.tmcc_load_word !== ring_word[index])
          fail($sformatf("TMCC load 0x%04h from row %0d, written 0x%04h", dut.u_regen_core.tmcc_load_word, index, ring_word[index]));
        else loads_checked++;
      end
    end
  end

  // Output TMCC phase of the symbol after strobe m: that of received symbol m - D
  int phase_checked;
  int output_strobe;
  int output_tmcc_seen;
  bit output_phase_value;
  always @(negedge car_clk) begin
    if (car_out_valid && car_out_sym) begin
      output_strobe = strobe_count - 1;
      output_tmcc_seen = 0;
    end
    if (car_out_valid && car_out_tmcc && test_name == "tmcc_ring") begin
      int n;
      bit expected;
      n = output_strobe - delay_symbols;
      if (n >= 17 + 1 && n < sent_symbols) begin
        expected = sent_phase(n / 204, n % 204);
        if (car_out_point[0] !== expected)
          fail($sformatf("output TMCC phase %b after strobe %0d (symbol %0d, position %0d), expected %b", car_out_point[0],
                         output_strobe, n, n % 204, expected));
        else phase_checked++;
      end
      output_tmcc_seen++;
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  task automatic read_expect(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    u_spi.read_register(address, value);
    if (value !== expected) fail($sformatf("%s read 0x%04h, expected 0x%04h", name, value, expected));
  endtask

  task automatic write_check(input logic [6:0] address, input logic [15:0] value, input string name);
    u_spi.write_register(address, value);
    read_expect(address, value, name);
  endtask

  task automatic start_chip();
    rst_n = 0;
    #100;
    rst_n = 1;
    #1000;
    rst_n = 0;
    u_sdram.hold_reset();
    #200;
    rst_n = 1;
    u_sdram.release_reset($realtime);
    read_expect(7'h00, 16'h0E1A, "ID in the first transfer after rst_n");
    write_check(7'h02, 16'h0001, "MODE");
    write_check(7'h03, 16'h001D, "LAYER_A");
    write_check(7'h04, 16'h0000, "LAYER_B");
    write_check(7'h05, 16'h0000, "LAYER_C");
    write_check(7'h06, 16'(delay_symbols), "DELAY");
    write_check(7'h01, 16'h0000, "CONTROL");
    wait_ready();
  endtask

  task automatic wait_ready();
    logic [15:0] status;
    do begin
      #5000;
      u_spi.read_register(7'h07, status);
    end while (!status[1]);
  endtask

  // ---------------------------------------------------------------------------
  // FIFO crossings: both sides cleared
  // ---------------------------------------------------------------------------

  task automatic check_fifos_clear(input string when);
    if (dut.u_regen_core.u_carrier_in.u_fifo.write_binary !== '0 || dut.u_regen_core.u_carrier_in.u_fifo.read_binary !== '0
        || dut.u_regen_core.u_carrier_in.u_fifo.read_empty !== 1'b1
        || dut.u_regen_core.u_carrier_in.u_fifo.read_gray_synced !== '0
        || dut.u_regen_core.u_carrier_in.u_fifo.write_gray_synced !== '0)
      fail($sformatf("carrier input FIFO not cleared on both sides %s: write %0d read %0d empty %b", when,
                     dut.u_regen_core.u_carrier_in.u_fifo.write_binary, dut.u_regen_core.u_carrier_in.u_fifo.read_binary,
                     dut.u_regen_core.u_carrier_in.u_fifo.read_empty));
    if (dut.u_regen_core.u_carrier_out.u_fifo.write_binary !== '0 || dut.u_regen_core.u_carrier_out.u_fifo.read_binary !== '0
        || dut.u_regen_core.u_carrier_out.u_fifo.read_empty !== 1'b1 || dut.u_regen_core.u_carrier_out.u_fifo.write_full !== 1'b0
        || dut.u_regen_core.u_carrier_out.u_fifo.read_gray_synced !== '0
        || dut.u_regen_core.u_carrier_out.u_fifo.write_gray_synced !== '0)
      fail($sformatf("carrier output FIFO not cleared on both sides %s", when));
    if (dut.u_regen_core.u_carrier_in.entry_valid !== 1'b0 || dut.u_regen_core.data_valid !== 1'b0)
      fail($sformatf("carrier input entry register not cleared %s", when));
    if (car_out_valid !== 1'b0) fail($sformatf("car_out_valid high %s", when));
  endtask

  // After a release: first carrier into freq_deint starts a symbol, first output carrier has car_out_sym
  bit watch_resume_in;
  bit watch_resume_out;
  int resume_in_checked;
  int resume_out_checked;
  always @(posedge core_clk) begin
    if (watch_resume_in && dut.u_regen_core.data_valid) begin
      watch_resume_in = 0;
      if (!dut.u_regen_core.data_first) fail("first carrier after the carrier reset is not the first of a symbol");
      else resume_in_checked++;
    end
  end
  always @(negedge car_clk) begin
    if (watch_resume_out && car_out_valid) begin
      watch_resume_out = 0;
      if (!car_out_sym) fail("first output carrier after the carrier reset without car_out_sym");
      else resume_out_checked++;
    end
  end

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  int driver_index;

  // Driver runs symbols back to back unless held; a held driver sends nothing
  task automatic drive(input int count);
    for (int k = 0; k < count; k++) begin
      send_symbol(driver_index);
      driver_index++;
      sent_symbols = driver_index;
    end
  endtask

  task automatic read_counter(input logic [6:0] address, output logic [15:0] value);
    logic [15:0] low;
    u_spi.read_register(7'h10, low);
    u_spi.read_register(address, value);
  endtask

  task automatic run_resets();
    logic [15:0] status;
    logic [15:0] before_errors;
    logic [15:0] after_errors;
    int          strobes_before;
    int          row_before;
    int          rows_step;
    int          writes_before;
    int          points_before;
    int          commands_before;

    start_chip();
    fork drive(60); join_none

    // Carrier reset across two symbol starts
    wait (driver_index == 8);
    #(300 * CAR_PERIOD);
    read_counter(7'h18, before_errors);
    u_spi.write_register(7'h01, 16'h0001);
    #2000;
    check_fifos_clear("while the carrier reset is held");
    strobes_before = strobe_count;
    wait (driver_index == 10);
    #(300 * CAR_PERIOD);
    check_fifos_clear("two symbol starts into the carrier reset");
    if (strobe_count - strobes_before != 2)
      fail($sformatf("%0d strobes while the carrier reset was held, expected one for each of the 2 symbol starts", strobe_count - strobes_before));
    watch_resume_in = 1;
    watch_resume_out = 1;
    u_spi.write_register(7'h01, 16'h0000);
    write_check(7'h01, 16'h0000, "CONTROL in the first transfer after the carrier reset");
    wait (driver_index == 13);
    read_counter(7'h18, after_errors);
    // Two dropped symbols, and the short symbols 11 and 12 after the release
    if (after_errors - before_errors != 4)
      fail($sformatf("CARRIER_ERRORS rose by %0d, expected 2 dropped and 2 short symbols", after_errors - before_errors));
    $display("carrier reset: CARRIER_ERRORS %0d -> %0d, resume in %0d out %0d", before_errors, after_errors,
             resume_in_checked, resume_out_checked);

    // Codec reset: receive writes go on, no transmit point writes from the cycle after it is seen
    wait (driver_index == 16);
    #(300 * CAR_PERIOD);
    u_spi.write_register(7'h01, 16'h0002);
    wait (dut.u_regen_core.codec_rst_n == 1'b0);
    #(2 * CORE_PERIOD);
    writes_before = receive_writes;
    points_before = point_writes;
    wait (driver_index == 18);
    #(300 * CAR_PERIOD);
    if (receive_writes == writes_before) fail("no receive-ring writes while the codec reset was held");
    if (point_writes != points_before) fail($sformatf("%0d transmit point writes while the codec reset was held", point_writes - points_before));
    u_spi.write_register(7'h01, 16'h0000);
    write_check(7'h01, 16'h0000, "CONTROL in the first transfer after the codec reset");
    $display("codec reset: %0d receive writes and %0d point writes while held", receive_writes - writes_before, point_writes - points_before);

    // SDRAM port reset: no command while held, zero carriers, init again, rows from the running count
    wait (driver_index == 22);
    #(300 * CAR_PERIOD);
    row_before = last_receive_row;
    strobes_before = last_receive_strobe;
    // The masks rise with the reset, a few ns before this bench can hold the model
    u_sdram.dqm_reported = 1'b1;
    u_spi.write_register(7'h01, 16'h0004);
    do begin
      @(posedge sdr_clk);
      #1.0;
    end while (dut.u_regen_core.sdram_rst_n !== 1'b0);
    u_sdram.hold_reset();
    $display("SDRAM port reset asserted at %0.3f ns, dqm %b", $realtime, sdr_dqm);
    #200;
    commands_before = commands;
    u_spi.read_register(7'h07, status);
    if (status[1] !== 1'b0) fail("STATUS shows SDRAM ready while the SDRAM port reset is held");
    #20000;
    rx_counting = 1;
    wait (driver_index == 24);
    rx_counting = 0;
    if (rx_other != 0 || rx_zero == 0)
      fail($sformatf("receive stream during the SDRAM port reset: %0d zero and %0d other carriers, expected zero carriers only",
                     rx_zero, rx_other));
    if (commands != commands_before) fail($sformatf("%0d SDRAM commands while the port reset was held", commands - commands_before));
    if (dut.u_regen_core.u_time_il.slot_request !== 1'b0) fail("slot request raised while the SDRAM port reset is held");
    u_spi.write_register(7'h01, 16'h0000);
    u_sdram.release_reset(u_spi.last_edge_time);
    write_check(7'h01, 16'h0000, "CONTROL in the first transfer after the SDRAM port reset");
    wait_ready();
    writes_before = receive_writes;
    wait (receive_writes > writes_before);
    rows_step = (last_receive_row - row_before + receive_rows()) % receive_rows();
    if (rows_step != last_receive_strobe - strobes_before)
      fail($sformatf("receive row moved by %0d over %0d strobes across the SDRAM port reset", rows_step,
                     last_receive_strobe - strobes_before));
    $display("SDRAM port reset: receive row %0d -> %0d over %0d strobes, %0d zero carriers to the codec while held",
             row_before, last_receive_row, last_receive_strobe - strobes_before, rx_zero);

    // rst_n in mid-traffic, first transfer as it rises
    wait (driver_index == 30);
    #(300 * CAR_PERIOD);
    rst_n = 0;
    #50;
    u_sdram.hold_reset();
    check_fifos_clear("with rst_n low");
    if (dut.u_regen_core.u_spi_regs.request_toggle !== 1'b0 || dut.u_regen_core.u_spi_regs.acknowledge_toggle !== 1'b0)
      fail("SPI handshake toggles not cleared with rst_n low");
    #950;
    rst_n = 1;
    u_sdram.release_reset($realtime);
    next_tmcc_symbol = -1;
    read_expect(7'h00, 16'h0E1A, "ID in the first transfer after rst_n in mid-traffic");
    read_expect(7'h01, 16'h0002, "CONTROL reset value after rst_n");
    write_check(7'h06, 16'(delay_symbols), "DELAY after rst_n");
    write_check(7'h01, 16'h0000, "CONTROL after rst_n");
    wait_ready();
    writes_before = receive_writes;
    wait (receive_writes > writes_before);
    wait (driver_index == 40);
  endtask

  task automatic run_tmcc_ring();
    start_chip();
    drive(symbol_total);
    #(3 * SYMBOL_CYCLES * CAR_PERIOD);
    if (tmcc_writes < symbol_total - 2) fail($sformatf("%0d TMCC ring writes for %0d symbols", tmcc_writes, symbol_total));
    if (read_rows_checked < symbol_total - 2) fail($sformatf("%0d TMCC ring reads checked", read_rows_checked));
    if (phase_checked == 0) fail("no output TMCC phase compared");
    begin
      logic [15:0] low;
      logic [15:0] tmcc_errors;
      u_spi.read_register(7'h10, low);
      u_spi.read_register(7'h17, tmcc_errors);
      if (tmcc_errors != 0) fail($sformatf("TMCC_ERRORS %0d, expected 0 (parity of the sent frames)", tmcc_errors));
    end
    $display("TMCC ring: %0d writes, %0d reads at the right row, %0d loads matched, %0d output TMCC carriers compared, last row %0d",
             tmcc_writes, read_rows_checked, loads_checked, phase_checked, last_write_index);
  endtask

  initial begin
    errors = 0;
    sent_symbols = 0;
    driver_index = 0;
    next_tmcc_symbol = -1;
    for (int k = 0; k < 102; k++) info_seed[k] = ((k * 37 + 11) % 7) < 3;
    build_tables();
    if (!$value$plusargs("test=%s", test_name)) test_name = "resets";
    if (!$value$plusargs("delay=%d", delay_symbols)) delay_symbols = 5;
    if (!$value$plusargs("symbols=%d", symbol_total)) symbol_total = 40;
    u_sdram.transmit_check = 1'b0;
    u_sdram.receive_rows = 1521;
    for (int row = 0; row < 1521; row++) u_sdram.ignore_receive_row(row);
    if (test_name == "tmcc_ring") run_tmcc_ring();
    else run_resets();
    errors += u_sdram.errors + u_spi.errors;
    $display("directed %s: %0d errors (sdram model %0d, spi %0d)", test_name, errors, u_sdram.errors, u_spi.errors);
    if (errors == 0) $display("DIRECTED PASS");
    else $display("DIRECTED FAIL");
    $finish;
  end

endmodule
