`timescale 1ns / 1ps

// Oleander-REGEN top-level testbench
module oleander_tb;

  // Register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_MODE = 7'h02;
  localparam logic [6:0] REG_LAYER_A = 7'h03;
  localparam logic [6:0] REG_DELAY = 7'h06;
  localparam logic [6:0] REG_STATUS = 7'h07;
  localparam logic [6:0] REG_BIST = 7'h08;
  localparam logic [6:0] REG_BIST_FAIL = 7'h09;
  localparam logic [6:0] REG_BITS_LO = 7'h10;
  localparam logic [6:0] REG_CLEAR = 7'h1F;

  localparam logic [15:0] CHIP_ID = 16'h0E1A;
  localparam logic [15:0] CONTROL_CARRIER = 16'h0001;
  localparam logic [15:0] CONTROL_CODEC = 16'h0002;
  localparam logic [15:0] CONTROL_SDRAM = 16'h0004;

  localparam int STATUS_LOCKED = 0;
  localparam int STATUS_SDRAM_READY = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;

  localparam logic [31:0] FORMAT_TAG = 32'h4F4C0001;
  localparam realtime CAR_PERIOD = 30.76;
  localparam realtime CAR_PHASE = 4.17;

  // Clocks, reset and pins
  realtime period_ns;
  string   test_name;
  string   case_name;

  logic        core_clk;
  logic        car_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] car_in_data;
  logic        car_in_valid;
  logic        car_in_tmcc;
  logic        car_in_sym;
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

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "virus";
    end
  end

  initial begin
    core_clk = 1'b0;
    #1;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // car_clk runs free of core_clk, with a phase that no core edge repeats. A run may hold
  // it low after a falling edge; it rises half a period after it is let go.
  bit car_clock_held;

  initial begin
    car_clk = 1'b0;
    car_clock_held = 1'b0;
    #(CAR_PHASE);
    forever begin
      #(CAR_PERIOD / 2.0);
      car_clk = 1'b1;
      #(CAR_PERIOD / 2.0);
      car_clk = 1'b0;
      if (car_clock_held) begin
        wait (!car_clock_held);
      end
    end
  end

  oleander_regen dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .car_clk(car_clk),
    .car_in_data(car_in_data),
    .car_in_valid(car_in_valid),
    .car_in_tmcc(car_in_tmcc),
    .car_in_sym(car_in_sym),
    .car_out_point(car_out_point),
    .car_out_mod(car_out_mod),
    .car_out_valid(car_out_valid),
    .car_out_tmcc(car_out_tmcc),
    .car_out_sym(car_out_sym),
    .sdr_clk(sdr_clk),
    .sdr_cs_n(sdr_cs_n),
    .sdr_ras_n(sdr_ras_n),
    .sdr_cas_n(sdr_cas_n),
    .sdr_we_n(sdr_we_n),
    .sdr_ba(sdr_ba),
    .sdr_addr(sdr_addr),
    .sdr_dqm(sdr_dqm),
    .sdr_dq(sdr_dq),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  sdram_model u_sdram (
    .sdr_clk(sdr_clk),
    .sdr_cs_n(sdr_cs_n),
    .sdr_ras_n(sdr_ras_n),
    .sdr_cas_n(sdr_cas_n),
    .sdr_we_n(sdr_we_n),
    .sdr_ba(sdr_ba),
    .sdr_addr(sdr_addr),
    .sdr_dqm(sdr_dqm),
    .sdr_dq(sdr_dq)
  );

  spi_master u_spi (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  demod_driver u_demod (
    .car_clk(car_clk),
    .car_in_data(car_in_data),
    .car_in_valid(car_in_valid),
    .car_in_tmcc(car_in_tmcc),
    .car_in_sym(car_in_sym)
  );

  int chip_symbol;

  modulator_monitor u_monitor (
    .car_clk(car_clk),
    .car_out_point(car_out_point),
    .car_out_mod(car_out_mod),
    .car_out_valid(car_out_valid),
    .car_out_tmcc(car_out_tmcc),
    .car_out_sym(car_out_sym),
    .input_symbol(chip_symbol)
  );

  // ---------------------------------------------------------------------------
  // Errors and the end of a run
  // ---------------------------------------------------------------------------

  int errors;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR oleander_tb at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_sdram.errors + u_spi.errors + u_monitor.errors;
  endfunction

  task automatic finish_run();
    u_sdram.summary();
    u_monitor.summary();
    $display("oleander_tb: %0d SPI transfers, %0.1f us simulated", u_spi.transfers, $realtime / 1000.0);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, sdram %0d, spi %0d, monitor %0d)", total_errors(),
               errors, u_sdram.errors, u_spi.errors, u_monitor.errors);
    end
    $finish;
  endtask

  realtime watchdog_limit;

  initial begin
    watchdog_limit = 2.0e6;
    forever begin
      #(10000.0);
      if ($realtime > watchdog_limit) begin
        $display("ERROR oleander_tb at %0.3f ns: watchdog, the run did not end by %0.1f us",
                 $realtime, watchdog_limit / 1000.0);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Case parameters and vectors
  // ---------------------------------------------------------------------------

  localparam int PRELOAD_CAPACITY = 1 << 21;
  localparam int EXPECT_TX_CAPACITY = 1 << 19;
  localparam int PACKET_BYTES = 204;
  localparam int REPLAY_STEPS = 128;
  localparam int TMCC_BASE = 32'h3FF000;

  logic [31:0] params [0:63];
  logic [39:0] preload_lines [0:PRELOAD_CAPACITY-1];
  logic [55:0] expect_tx_lines [0:EXPECT_TX_CAPACITY-1];

  int mode;
  int data_carriers;
  int segment_data;
  int segment_tmcc;
  int symbol_length;
  int symbol_period;
  int case_length;
  int run_length;
  int lost_blocks;
  int receive_rows;
  int transmit_rows;
  int layer_segments [3];
  int layer_modulation [3];
  int layer_bits [3];
  int layer_bytes [3];
  int layer_interleave [3];

  function automatic int interleave_position(input int j);
    int segment;
    int index;
    segment = j % 13;
    index = j / 13;
    return segment * segment_data + (13 * (index + segment)) % segment_data;
  endfunction

  // Input stream index of data carrier position p
  function automatic int stream_index(input int position);
    return (position / segment_data) * (segment_data + segment_tmcc) + position % segment_data;
  endfunction

  // Layer of data carrier j, counted before frequency interleave
  function automatic int carrier_layer(input int j);
    if (j < layer_segments[0] * segment_data) begin
      return 0;
    end
    if (j < (layer_segments[0] + layer_segments[1]) * segment_data) begin
      return 1;
    end
    return 2;
  endfunction

  // Information bits a symbol for n segments: n * Nc * b * R
  function automatic int information_bits(input int segments, input int modulation, input int rate);
    int numerator;
    int denominator;
    case (rate)
      1: begin numerator = 2; denominator = 3; end
      2: begin numerator = 3; denominator = 4; end
      3: begin numerator = 5; denominator = 6; end
      4: begin numerator = 7; denominator = 8; end
      default: begin numerator = 1; denominator = 2; end
    endcase
    if (modulation == 0 || segments == 0) begin
      return 0;
    end
    return segments * segment_data * 2 * modulation * numerator / denominator;
  endfunction

  // Modulation of every data carrier, by output position for the monitor and by j for the
  // transmit-ring points
  task automatic set_carrier_tables();
    for (int j = 0; j < data_carriers; j++) begin
      u_monitor.position_modulation[interleave_position(j)] = layer_modulation[carrier_layer(j)];
      u_sdram.carrier_modulation[j] = layer_modulation[carrier_layer(j)];
    end
    u_monitor.data_carriers = data_carriers;
    u_sdram.data_carriers = data_carriers;
    u_sdram.receive_rows = receive_rows;
    u_sdram.transmit_rows = transmit_rows;
  endtask

  task automatic load_case();
    string folder;
    int    lines;
    folder = {"tests/cases/", case_name, "/"};
    for (int index = 0; index < 64; index++) begin
      params[index] = '0;
    end
    $readmemh({folder, "params.mem"}, params);
    if (params[0] !== FORMAT_TAG) begin
      fail($sformatf("%sparams.mem: format tag 0x%08h, expected 0x%08h", folder, params[0], FORMAT_TAG));
      finish_run();
    end
    mode = int'(params[1][1:0]);
    segment_data = mode == 3 ? 384 : mode == 2 ? 192 : 96;
    segment_tmcc = mode == 3 ? 4 : mode == 2 ? 2 : 1;
    data_carriers = 13 * segment_data;
    symbol_length = int'(params[7]);
    symbol_period = int'(params[6]);
    case_length = int'(params[8]);
    run_length = case_length;
    receive_rows = int'(params[20]);
    transmit_rows = int'(params[21]);
    for (int layer = 0; layer < 3; layer++) begin
      layer_segments[layer] = int'(params[2 + layer][3:0]);
      layer_modulation[layer] = int'(params[2 + layer][5:4]);
      layer_bits[layer] = information_bits(layer_segments[layer], layer_modulation[layer],
                                           int'(params[2 + layer][8:6]));
      layer_bytes[layer] = layer_bits[layer] / 8;
      layer_interleave[layer] = 0;
      if (params[2 + layer][10:9] != 2'd0 && mode >= 1) begin
        layer_interleave[layer] = (2 << int'(params[2 + layer][10:9])) >> (mode - 1);
      end
    end
    if (symbol_length != 13 * (segment_data + segment_tmcc) || params[12] != params[7]
        || params[9] != params[7] * params[8]) begin
      fail($sformatf("%sparams.mem: symbol length %0d does not fit mode %0d", folder, symbol_length, mode));
    end

    u_demod.load({folder, "input.mem"}, int'(params[9]));
    u_monitor.load({folder, "expect_out.mem"}, int'(params[10]), int'(params[11]), int'(params[12]));
    set_carrier_tables();

    lines = int'(params[14]);
    if (lines > PRELOAD_CAPACITY) begin
      fail($sformatf("preload.mem has %0d lines, more than %0d", lines, PRELOAD_CAPACITY));
      lines = PRELOAD_CAPACITY;
    end
    if (lines > 0) begin
      $readmemh({folder, "preload.mem"}, preload_lines, 0, lines - 1);
    end
    for (int line = 0; line < lines; line++) begin
      u_sdram.memory[int'(preload_lines[line][38:16])] = preload_lines[line][15:0];
    end

    lines = int'(params[15]);
    if (lines > EXPECT_TX_CAPACITY) begin
      fail($sformatf("expect_tx.mem has %0d lines, more than %0d", lines, EXPECT_TX_CAPACITY));
      lines = EXPECT_TX_CAPACITY;
    end
    if (lines > 0) begin
      $readmemh({folder, "expect_tx.mem"}, expect_tx_lines, 0, lines - 1);
    end
    for (int line = 0; line < lines; line++) begin
      u_sdram.expect_write(int'(expect_tx_lines[line][54:32]), expect_tx_lines[line][31:16],
                           expect_tx_lines[line][15:0]);
    end
    $display("oleander_tb: case %s, mode %0d, layers 0x%03h 0x%03h 0x%03h, delay %0d, symbols of %0d cycles",
             case_name, mode, params[2], params[3], params[4], params[5], symbol_period);
  endtask

  // ---------------------------------------------------------------------------
  // Chip symbol count: strobes that reach the chip, from the last rst_n
  // ---------------------------------------------------------------------------

  bit      carrier_accepting;
  int      driver_of_chip [int];
  bit      receive_skip [int];
  int      receive_source [int];
  realtime chip_strobe_time [int];

  // A symbol is written to the receive ring during the next one, so its expected writes are
  // listed at the next strobe. The last symbol of a run is never written. A symbol whose
  // carriers never reached the chip is written from the stale half of the frequency
  // deinterleaver, which holds the symbol two before it.
  always @(u_demod.symbol_number) begin
    if (u_demod.symbol_number >= 0 && carrier_accepting) begin
      chip_symbol++;
      driver_of_chip[chip_symbol] = u_demod.symbol_number;
      chip_strobe_time[chip_symbol] = u_demod.symbol_time;
      $display("oleander_tb: strobe %0d (chip symbol %0d) at %0.1f us", u_demod.symbol_number, chip_symbol,
               u_demod.symbol_time / 1000.0);
      if (chip_symbol > 0 && !receive_skip.exists(chip_symbol - 1)) begin
        expect_receive(chip_symbol - 1, receive_source.exists(chip_symbol - 1) ? receive_source[chip_symbol - 1]
                                                                               : driver_of_chip[chip_symbol - 1]);
      end
    end
  end

  task automatic expect_receive(input int chip_number, input int driver_number);
    int base;
    int address;
    base = u_demod.symbol_start.exists(driver_number) ? u_demod.symbol_start[driver_number]
                                                       : driver_number * symbol_length;
    for (int j = 0; j < data_carriers; j++) begin
      address = j * receive_rows + chip_number % receive_rows;
      u_sdram.expect_receive(address, u_demod.carriers[base + stream_index(interleave_position(j))][15:0]);
    end
  endtask

  // Receive writes of a chip symbol whose reception a reset broke are not judged
  task automatic ignore_receive_symbol(input int chip_number);
    receive_skip[chip_number] = 1'b1;
    u_sdram.ignore_receive_row(chip_number % receive_rows);
  endtask

  // ---------------------------------------------------------------------------
  // Register access with checks
  // ---------------------------------------------------------------------------

  task automatic read_expect(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    u_spi.read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%02h) read 0x%04h, expected 0x%04h", name, address, value, expected));
    end
  endtask

  task automatic write_check(input logic [6:0] address, input logic [15:0] value, input string name);
    u_spi.write_register(address, value);
    read_expect(address, value, name);
  endtask

  typedef struct {
    longint bits;
    longint busy;
    longint packets;
    longint corrected;
    longint failed;
    longint tmcc_errors;
    longint carrier_errors;
  } counters_t;

  // The snapshot is taken by the BITS_LO read; an optional CLEAR follows it at once, and the
  // other snapshot registers are read after it
  task automatic read_counters(output counters_t counters, input bit clear);
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] bits_low;
    u_spi.read_register(REG_BITS_LO, bits_low);
    if (clear) begin
      u_spi.write_register(REG_CLEAR, 16'h0001);
    end
    u_spi.read_register(REG_BITS_LO + 7'd1, high);
    counters.bits = longint'({high, bits_low});
    u_spi.read_register(REG_BITS_LO + 7'd2, low);
    u_spi.read_register(REG_BITS_LO + 7'd3, high);
    counters.busy = longint'({high, low});
    u_spi.read_register(REG_BITS_LO + 7'd4, low);
    counters.packets = longint'(low);
    u_spi.read_register(REG_BITS_LO + 7'd5, low);
    counters.corrected = longint'(low);
    u_spi.read_register(REG_BITS_LO + 7'd6, low);
    counters.failed = longint'(low);
    u_spi.read_register(REG_BITS_LO + 7'd7, low);
    counters.tmcc_errors = longint'(low);
    u_spi.read_register(REG_BITS_LO + 7'd8, low);
    counters.carrier_errors = longint'(low);
    $display("oleander_tb: counters at %0.1f us: bits %0d, busy %0d, packets %0d, corrected %0d, failed %0d, TMCC errors %0d, carrier errors %0d",
             $realtime / 1000.0, counters.bits, counters.busy, counters.packets, counters.corrected,
             counters.failed, counters.tmcc_errors, counters.carrier_errors);
  endtask

  function automatic void check_range(input string name, input longint value, input longint least,
                                      input longint most);
    if (value < least || value > most) begin
      fail($sformatf("%s is %0d, expected %0d to %0d", name, value, least, most));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and programming
  // ---------------------------------------------------------------------------

  // Control outputs after reset has acted: known, and at their idle values
  task automatic check_idle_outputs(input string when);
    if ($isunknown({car_out_valid, car_out_sym, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n})) begin
      fail($sformatf("control output unknown %s: car_out_valid %b car_out_sym %b sdr_cs_n %b ras %b cas %b we %b",
                     when, car_out_valid, car_out_sym, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n));
    end
    if (car_out_valid !== 1'b0 || car_out_sym !== 1'b0) begin
      fail($sformatf("car_out_valid %b car_out_sym %b %s, expected 0", car_out_valid, car_out_sym, when));
    end
    if (sdr_cs_n !== 1'b1 && {sdr_ras_n, sdr_cas_n, sdr_we_n} !== 3'b111) begin
      fail($sformatf("SDRAM command %b%b%b%b %s, expected NOP or deselect", sdr_cs_n, sdr_ras_n,
                     sdr_cas_n, sdr_we_n, when));
    end
  endtask

  // Power-up: a first short pulse lets every reset synchronizer and the SDRAM clock divider
  // leave their initial state, so that the checked pulse after it drives real edges onto the
  // internal reset nets even in a two-state simulator
  task automatic power_up();
    rst_n = 1'b0;
    #(100.0);
    u_monitor.restart_numbering();
    u_monitor.armed = 1'b1;
    u_sdram.clock_reported = 1'b0;
    u_sdram.started = 1'b1;
    rst_n = 1'b1;
    #(1000.0);
    chip_reset(200.0);
  endtask

  // rst_n pulse; the first transfer starts as rst_n rises
  task automatic chip_reset(input realtime low_time);
    rst_n = 1'b0;
    carrier_accepting = 1'b0;
    #(50.0);
    u_sdram.hold_reset();
    check_idle_outputs("with rst_n low");
    #(low_time - 50.0);
    rst_n = 1'b1;
    u_sdram.release_reset($realtime);
    chip_symbol = -1;
    u_sdram.restart_receive();
    receive_skip.delete();
    driver_of_chip.delete();
    chip_strobe_time.delete();
    carrier_accepting = 1'b1;
    write_check(REG_MODE, params[1][15:0], "MODE in the first transfer after rst_n");
    check_idle_outputs("after rst_n");
    read_expect(REG_ID, CHIP_ID, "ID");
    read_expect(REG_CONTROL, CONTROL_CODEC, "CONTROL reset value");
  endtask

  task automatic program_chip();
    for (int layer = 0; layer < 3; layer++) begin
      write_check(REG_LAYER_A + 7'(layer), params[2 + layer][15:0], $sformatf("LAYER_%c", 8'h41 + layer));
    end
    write_check(REG_DELAY, params[5][15:0], "DELAY");
    u_spi.write_register(REG_CLEAR, 16'h0001);
    write_check(REG_CONTROL, 16'h0000, "CONTROL");
  endtask

  task automatic wait_sdram_ready(input realtime limit);
    logic [15:0] status;
    realtime start;
    start = $realtime;
    do begin
      #(5000.0);
      u_spi.read_register(REG_STATUS, status);
      if ($realtime - start > limit) begin
        fail($sformatf("STATUS bit 1 (SDRAM ready) not set %0.1f us after the start of the wait",
                       ($realtime - start) / 1000.0));
        return;
      end
    end while (!status[STATUS_SDRAM_READY]);
    if (!u_sdram.ready()) begin
      fail("STATUS shows SDRAM ready before the SDRAM model saw the initialization end");
    end
    $display("oleander_tb: SDRAM ready at %0.1f us, chip symbol %0d", u_sdram.ready_time / 1000.0, chip_symbol);
  endtask

  // ---------------------------------------------------------------------------
  // Run steps
  // ---------------------------------------------------------------------------

  // Wait until the driver has started the burst of a given symbol, then a time into its period
  task automatic wait_for_symbol(input int number, input realtime offset);
    while (u_demod.symbol_number < number) begin
      @(u_demod.symbol_number);
    end
    #(offset);
  endtask

  // Wait until a given time after the start of a driver symbol's period, which may lie ahead
  task automatic wait_until_symbol_time(input int number, input realtime offset);
    realtime target;
    if (u_demod.start_time.exists(number)) begin
      target = u_demod.start_time[number] + offset;
    end else begin
      target = u_demod.symbol_time + real'(number - u_demod.symbol_number) * real'(symbol_period) * CAR_PERIOD
               + offset;
    end
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  // Last output symbol of the run sent in full, or a symbol period passed
  task automatic wait_output_done(input int number);
    realtime start;
    start = $realtime;
    while (!(u_monitor.output_after(number) && u_monitor.closed)
           && $realtime - start < real'(symbol_period) * CAR_PERIOD) begin
      @(posedge car_clk);
    end
    #(1000.0);
  endtask

  task automatic set_check(input int first, input int last, input int check);
    for (int number = first; number <= last; number++) begin
      u_monitor.symbol_check[number] = check;
    end
  endtask

  // Counter bounds for a run cut short of the case. Every symbol adds exactly the information
  // bits and the trellis steps of one block per layer, and a layer's packets follow its bytes,
  // so the bounds of the full case move down by what the missing symbols carry.
  function automatic longint missing_bits(input int missing);
    longint total;
    total = 0;
    for (int layer = 0; layer < 3; layer++) begin
      total += longint'(missing) * longint'(layer_bits[layer]);
    end
    return total;
  endfunction

  function automatic longint missing_steps(input int missing);
    longint total;
    total = 0;
    for (int layer = 0; layer < 3; layer++) begin
      if (layer_bits[layer] > 0) begin
        total += longint'(missing) * longint'(layer_bits[layer] + REPLAY_STEPS);
      end
    end
    return total;
  endfunction

  function automatic longint missing_packets(input int missing, input bit most);
    longint total;
    longint bytes;
    total = 0;
    for (int layer = 0; layer < 3; layer++) begin
      bytes = longint'(missing) * longint'(layer_bytes[layer]);
      total += most ? (bytes + PACKET_BYTES - 1) / PACKET_BYTES : bytes / PACKET_BYTES;
    end
    return total;
  endfunction

  // Packets of layers too small to fill their deinterleaver before lock; their outcome is unknown
  function automatic longint stale_packets();
    longint total;
    total = 0;
    for (int layer = 0; layer < 3; layer++) begin
      if (layer_bytes[layer] > 0 && layer_bytes[layer] < 156 && run_length > 16) begin
        total += longint'(run_length - 16) * longint'(layer_bytes[layer]) / PACKET_BYTES + 1;
      end
    end
    return total;
  endfunction

  // Counters read at least a symbol period after the last strobe. slack widens the upper side
  // for increments lost between a snapshot and a CLEAR.
  task automatic check_end_counters(input counters_t counters, input longint slack_cycles);
    int     missing;
    longint least;
    longint most;
    bit     busy_fits;
    missing = case_length - run_length;

    least = longint'(params[29]) - missing_bits(missing + lost_blocks);
    most = longint'(params[30]) - missing_bits(missing);
    check_range("BITS", counters.bits, least - slack_cycles, most);

    // BUSY is steps * 64 / ACS_UNITS for 16, 32 or 64 units
    least = longint'(params[31]) - missing_steps(missing + lost_blocks);
    most = longint'(params[32]) - missing_steps(missing);
    busy_fits = 1'b0;
    for (int scale = 1; scale <= 4; scale *= 2) begin
      if (counters.busy + slack_cycles >= least * scale && counters.busy <= most * scale) begin
        busy_fits = 1'b1;
      end
    end
    if (!busy_fits) begin
      fail($sformatf("BUSY is %0d, expected %0d to %0d trellis steps times 1, 2 or 4", counters.busy, least,
                     most));
    end

    least = longint'(params[22]) - missing_packets(missing, 1'b1);
    most = longint'(params[23]) - missing_packets(missing, 1'b0);
    check_range("PACKETS", counters.packets, least - (slack_cycles > 0 ? 1 : 0), most);
    if (params[27] == 0) begin
      check_range("FAILED", counters.failed, 0, 0);
    end else begin
      check_range("FAILED", counters.failed, 0, longint'(params[27]));
    end
    if (params[28] != 32'hFFFFFFFF) begin
      if (counters.corrected != longint'(params[28]) * (counters.packets - counters.failed)) begin
        fail($sformatf("CORRECTED %0d is not %0d x (PACKETS %0d - FAILED %0d)", counters.corrected,
                       params[28], counters.packets, counters.failed));
      end
    end else if (params[39] != 32'hFFFFFFFF) begin
      check_range("CORRECTED", counters.corrected,
                  longint'(params[39]) * (counters.packets - counters.failed - stale_packets()),
                  longint'(params[39]) * (counters.packets - counters.failed) + 8 * stale_packets());
    end
    if (run_length == case_length) begin
      check_range("PACKETS (whole case)", counters.packets, longint'(params[22]) - (slack_cycles > 0 ? 1 : 0),
                  params[23]);
      check_range("CORRECTED (whole case)", counters.corrected,
                  longint'(params[24]) - (slack_cycles > 0 ? 8 : 0), params[25]);
      check_range("FAILED (whole case)", counters.failed, longint'(params[26]) - (slack_cycles > 0 ? 1 : 0),
                  params[27]);
    end
    check_range("TMCC_ERRORS", counters.tmcc_errors, params[33], params[33]);
    check_range("CARRIER_ERRORS", counters.carrier_errors, params[34], params[34]);

    // Decoding after the lock on symbol 16
    if (run_length >= 19 && counters.packets == 0) begin
      fail("PACKETS is 0 after the TMCC lock");
    end
    if (run_length >= 21 && params[26] > 0 && counters.failed == 0) begin
      fail("FAILED is 0 after the TMCC lock, though every packet of a layer has more than 8 byte errors");
    end
  endtask

  // TMCC lock is found on symbol 16 or 17
  task automatic check_lock();
    logic [15:0] status;
    u_spi.read_register(REG_STATUS, status);
    if (run_length >= 19 && status[STATUS_LOCKED] !== params[35][0]) begin
      fail($sformatf("STATUS bit 0 (TMCC locked) is %b after %0d symbols, expected %b", status[STATUS_LOCKED],
                     run_length, params[35][0]));
    end
    if (run_length <= 15 && status[STATUS_LOCKED] !== 1'b0) begin
      fail($sformatf("STATUS bit 0 (TMCC locked) is set after %0d symbols, before any sync word", run_length));
    end
  endtask

  // Every output symbol after strobes first to last compared in full
  task automatic check_outputs_in_full(input int first, input int last);
    int data_expected;
    int tmcc_expected;
    if (u_monitor.symbols_checked != last - first + 1) begin
      fail($sformatf("%0d expected output symbols compared in full, expected %0d", u_monitor.symbols_checked,
                     last - first + 1));
    end
    data_expected = u_monitor.flagged(first, last, 1'b0);
    tmcc_expected = u_monitor.flagged(first, last, 1'b1);
    if (u_monitor.data_checked != data_expected || u_monitor.tmcc_checked != tmcc_expected) begin
      fail($sformatf("%0d data and %0d TMCC carriers compared, expected %0d and %0d", u_monitor.data_checked,
                     u_monitor.tmcc_checked, data_expected, tmcc_expected));
    end
    if (run_length == case_length && params[0] == FORMAT_TAG
        && (data_expected != int'(params[36]) || tmcc_expected != int'(params[37]))) begin
      fail($sformatf("expect_out.mem flags %0d data and %0d TMCC carriers, params.mem %0d and %0d", data_expected,
                     tmcc_expected, params[36], params[37]));
    end
  endtask

  // Every strobe in a range is followed by exactly one output symbol
  task automatic check_outputs_follow(input int first, input int last);
    for (int number = first; number <= last; number++) begin
      if (!u_monitor.output_after(number)) begin
        fail($sformatf("no output symbol after input strobe %0d", number));
      end
    end
  endtask

  // Writes of the last symbol are made over the last period, which a run may not wait for
  task automatic check_receive_complete();
    if (u_demod.symbol_number == driver_of_chip[chip_symbol]
        && $realtime < u_demod.symbol_time + real'(symbol_period) * CAR_PERIOD) begin
      ignore_receive_symbol(chip_symbol - 1);
    end
    if (u_sdram.receive_pending() != 0) begin
      fail($sformatf("%0d receive-ring writes of received carriers never made:%s", u_sdram.receive_pending(),
                     u_sdram.receive_pending_rows(receive_rows)));
    end
  endtask

  // Input strobe by which the first listed point of a layer is regenerated. A point of
  // pre-interleave symbol s on carrier j lies in row (s + m * I + D) mod (D + 1), and s comes
  // from the blocks of input symbol s + 95 * I, taken nearest to 0. The byte deinterleave
  // holds 2,244 bytes, and the time deinterleave and the decoding take a symbol each.
  function automatic int first_due_symbol(input int layer);
    int first_carrier;
    int lag;
    int earliest;
    int rows;
    first_carrier = 0;
    for (int other = 0; other < layer; other++) begin
      first_carrier += layer_segments[other] * segment_data;
    end
    if (layer_bytes[layer] == 0) begin
      return 1 << 30;
    end
    lag = (2244 + layer_bytes[layer] - 1) / layer_bytes[layer] + 2;
    rows = transmit_rows;
    earliest = 1 << 30;
    foreach (u_sdram.expected_data[index]) begin
      int word;
      int carrier;
      int shift;
      int symbol;
      word = index & 32'h3FFFFF;
      carrier = word / rows;
      if (word < TMCC_BASE && carrier_layer(carrier) == layer) begin
        shift = (5 * ((carrier - first_carrier) % segment_data)) % 96 * layer_interleave[layer];
        symbol = ((word % rows - shift - int'(params[5]) + 95 * layer_interleave[layer]) % rows + rows) % rows;
        if (symbol >= rows / 2) begin
          symbol -= rows;
        end
        if (symbol + lag < earliest) begin
          earliest = symbol + lag;
        end
      end
    end
    return earliest;
  endfunction

  // Listed transmit-ring writes: the TMCC words of every symbol but the last two, and for a case
  // run to its end the least number of regenerated points
  task automatic check_transmit_writes();
    int missing_words;
    int layer_matches [3];
    int tmcc_matches;
    missing_words = 0;
    for (int symbol = 0; symbol <= run_length - 3; symbol++) begin
      int index;
      index = (TMCC_BASE + symbol % 4096) | (1 << 22);
      if (u_sdram.expected_data.exists(index) && !u_sdram.transmit_written(index)) begin
        missing_words++;
      end
    end
    if (missing_words > 0) begin
      fail($sformatf("%0d listed TMCC-ring words of symbols 0 to %0d not written correctly", missing_words,
                     run_length - 3));
    end
    for (int layer = 0; layer < 3; layer++) begin
      layer_matches[layer] = 0;
    end
    tmcc_matches = 0;
    foreach (u_sdram.expected_seen[index]) begin
      int word;
      word = index & 32'h3FFFFF;
      if (u_sdram.expected_seen[index]) begin
        if (word >= TMCC_BASE) begin
          tmcc_matches++;
        end else begin
          layer_matches[carrier_layer(word / transmit_rows)]++;
        end
      end
    end
    $display("oleander_tb: listed transmit-ring writes matched: layer A %0d, B %0d, C %0d, TMCC %0d",
             layer_matches[0], layer_matches[1], layer_matches[2], tmcc_matches);
    if (run_length >= 19 && layer_matches[0] + layer_matches[1] + layer_matches[2] == 0) begin
      fail("no listed transmit-ring point written correctly after the TMCC lock");
    end

    // Layers with valid packets from the RS start
    for (int layer = 0; layer < 3; layer++) begin
      int due;
      if (run_length >= 19 && layer_bytes[layer] >= 156 && layer_matches[layer] == 0) begin
        due = first_due_symbol(layer);
        if (due <= run_length - 1) begin
          fail($sformatf("layer %c: no listed transmit-ring point written correctly, the first is due by strobe %0d of %0d",
                         8'h41 + layer, due, run_length - 1));
        end
      end
    end
    if (run_length == case_length && u_sdram.expected_matches < int'(params[16])) begin
      fail($sformatf("%0d listed transmit-ring addresses written correctly, expected at least %0d",
                     u_sdram.expected_matches, params[16]));
    end
  endtask

  task automatic start_traffic();
    power_up();
    program_chip();
    wait_sdram_ready(200000.0);
    fork
      u_demod.send(0, run_length, symbol_length, symbol_period);
    join_none
  endtask

  // Case run: every check of the case against the model, over the symbols sent
  task automatic run_case();
    counters_t counters;
    counters_t held;
    start_traffic();
    if (test_name == "interleave_mix") begin
      hold_codec_reset(0, 100000.0, held);
    end
    wait_for_symbol(run_length - 1, 0.0);
    if (run_length >= 19) begin
      wait_until_symbol_time(run_length, 0.0);
      read_counters(counters, 1'b0);
      check_end_counters(counters, 0);
      if (lost_blocks > 0 && (counters.busy <= held.busy || counters.bits <= held.bits)) begin
        fail("no trellis step or decoded bit after the codec reset ended");
      end
    end else begin
      wait_output_done(chip_symbol);
      read_counters(counters, 1'b0);
      if (counters.busy == 0) begin
        fail("BUSY is 0, the decoder took no trellis step");
      end
      check_range("BITS", counters.bits, 0, longint'(params[30]) - missing_bits(case_length - run_length));
      check_range("PACKETS", counters.packets, 0, 0);
      check_range("TMCC_ERRORS", counters.tmcc_errors, 0, 0);
      check_range("CARRIER_ERRORS", counters.carrier_errors, 0, 0);
    end
    check_lock();
    check_outputs_in_full(1, run_length - 1);
    check_outputs_follow(1, chip_symbol);
    if (u_monitor.output_after(0)) begin
      fail("output symbol after the first strobe, expected from the second strobe after SDRAM initialization");
    end
    check_receive_complete();
    check_transmit_writes();
  endtask

  // Power window of the virus run. The lock is found in symbol 16 and the first
  // corrected packets leave the RS decoder between strobes 18 and 19; the re-encoder's
  // delay lines take well under a symbol more. From symbol 19 on every unit works at
  // its full rate, so the window runs from there to the end of the input.
  localparam int POWER_FIRST_SYMBOL = 19;
  bit power_window = 1'b0;

  // Power virus: the decoded rate over the symbols after lock
  task automatic run_virus();
    counters_t first;
    counters_t window;
    counters_t whole;
    real       decoded_mbps;
    longint    gap_cycles;
    start_traffic();
    fork
      begin
        wait_for_symbol(POWER_FIRST_SYMBOL, 0.0);
        power_window = 1'b1;
        $display("FIGURE power_from_ns %0.3f", $realtime);
      end
    join_none
    wait_for_symbol(17, 10000.0);
    read_counters(first, 1'b1);

    // Increments between the snapshot and the CLEAR are lost: one transfer of 32 SCLK cycles
    gap_cycles = longint'(2000.0 / period_ns);
    wait_until_symbol_time(run_length, 0.0);
    if (!power_window) begin
      fail("input ended before the power window opened");
    end
    power_window = 1'b0;
    $display("FIGURE power_to_ns %0.3f", $realtime);
    read_counters(window, 1'b0);
    if (window.busy > 0) begin
      decoded_mbps = real'(window.bits) * 1000.0 / (real'(window.busy) * period_ns);
      $display("FIGURE decoded_mbps %0.2f", decoded_mbps);
    end else begin
      fail("BUSY is 0 in the window after CLEAR");
    end
    if (window.packets < 1) begin
      fail("no packets decoded in the window after CLEAR");
    end
    check_range("CORRECTED in the window after CLEAR", window.corrected,
                longint'(params[39]) * (window.packets - window.failed - stale_packets()),
                longint'(params[39]) * (window.packets - window.failed));

    whole.bits = first.bits + window.bits;
    whole.busy = first.busy + window.busy;
    whole.packets = first.packets + window.packets;
    whole.corrected = first.corrected + window.corrected;
    whole.failed = first.failed + window.failed;
    whole.tmcc_errors = first.tmcc_errors + window.tmcc_errors;
    whole.carrier_errors = first.carrier_errors + window.carrier_errors;
    check_end_counters(whole, gap_cycles);
    check_lock();
    check_outputs_in_full(1, run_length - 1);
    check_outputs_follow(1, chip_symbol);
    check_receive_complete();
    check_transmit_writes();
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic
  // ---------------------------------------------------------------------------

  // A write whose last SCLK edge, and so the end of a soft reset, falls a given time before a
  // driver strobe; a 32-bit transfer has its last rising edge 1,575 ns after it starts
  task automatic write_before_strobe(input int number, input realtime lead, input logic [15:0] value);
    wait_until_symbol_time(number, -(lead + 1575.0 + 100.0));
    u_spi.write_register(REG_CONTROL, value);
  endtask

  // Carrier reset asserted mid-burst and held over two symbol starts, which still give strobes
  // without carriers, so the chip's symbol count runs on
  task automatic run_reset_carrier();
    counters_t before_reset;
    counters_t after_reset;
    int        symbols_before;
    int        cut;
    int        resume;
    longint    rise;
    start_traffic();
    wait_for_symbol(0, 100000.0);
    read_counters(before_reset, 1'b0);
    wait_for_symbol(1, 15000.0);
    u_spi.write_register(REG_CONTROL, CONTROL_CARRIER);
    #(200.0);
    cut = chip_symbol;
    resume = cut + 3;
    u_sdram.transmit_check = 1'b0;
    for (int number = cut; number < resume; number++) begin
      ignore_receive_symbol(number);
    end
    set_check(cut, cut, u_monitor.CHECK_CUT);
    u_monitor.forget_phase(cut);
    if (u_monitor.in_symbol && !u_monitor.closed) begin
      u_monitor.check = u_monitor.CHECK_CUT;
    end
    symbols_before = u_monitor.symbols;
    read_expect(REG_CONTROL, CONTROL_CARRIER, "CONTROL during the carrier reset");

    // Release 400 ns before a strobe, which must then be taken
    write_before_strobe(resume, 400.0, 16'h0000);
    if (u_monitor.symbols != symbols_before) begin
      fail("output symbol sent while the carrier reset was held");
    end
    set_check(resume, run_length, u_monitor.CHECK_DATA);
    write_check(REG_CONTROL, 16'h0000, "CONTROL in the first transfer after the carrier reset");
    wait_for_symbol(run_length - 1, 0.0);
    wait_output_done(chip_symbol);
    read_counters(after_reset, 1'b0);
    rise = after_reset.carrier_errors - before_reset.carrier_errors;
    if (rise < 2 || rise > 3) begin
      fail($sformatf("CARRIER_ERRORS rose by %0d over a carrier reset that cut one symbol and dropped 2", rise));
    end
    check_outputs_follow(1, cut);
    for (int number = cut + 1; number < resume; number++) begin
      if (u_monitor.output_after(number)) begin
        fail($sformatf("output symbol after strobe %0d, which came while the carrier reset was held; the output resumes at strobe %0d",
                       number, resume));
      end
    end
    check_outputs_follow(resume, chip_symbol);
    if (!u_monitor.output_after(resume)) begin
      fail($sformatf("no output symbol at the first strobe after the carrier reset (chip symbol %0d)", resume));
    end
    check_receive_complete();
    if (u_monitor.data_checked == 0 || u_monitor.tmcc_steps_checked == 0) begin
      fail("no output carriers or TMCC phase steps compared after the carrier reset");
    end
  endtask

  // Codec reset from a time after a strobe, held over the next one and well into the
  // decoding after it. The block that the reset cuts and the first block after the release
  // give no decoded bits.
  task automatic hold_codec_reset(input int number, input realtime offset, output counters_t held_end);
    counters_t held_start;
    int        writes_held;
    int        receive_held;
    wait_for_symbol(number, offset);
    u_spi.write_register(REG_CONTROL, CONTROL_CODEC);
    read_counters(held_start, 1'b0);
    writes_held = u_sdram.transmit_point_writes;
    receive_held = u_sdram.receive_matches;
    wait_for_symbol(number + 1, 150000.0);
    read_counters(held_end, 1'b0);
    if (u_sdram.transmit_point_writes != writes_held) begin
      fail($sformatf("%0d transmit-ring point writes while the codec reset was held",
                     u_sdram.transmit_point_writes - writes_held));
    end
    if (held_end.bits != held_start.bits || held_end.busy != held_start.busy
        || held_end.packets != held_start.packets) begin
      fail($sformatf("decoder counted %0d bits, %0d busy cycles and %0d packets while the codec reset was held",
                     held_end.bits - held_start.bits, held_end.busy - held_start.busy,
                     held_end.packets - held_start.packets));
    end
    if (u_sdram.receive_matches == receive_held) begin
      fail("no receive-ring writes while the codec reset was held, the SDRAM schedule must run on");
    end
    u_spi.write_register(REG_CONTROL, 16'h0000);
    write_check(REG_CONTROL, 16'h0000, "CONTROL in the first transfer after the codec reset");
    lost_blocks = 2;
  endtask

  // SDRAM port reset: slots stop, the SDRAM is initialized again, slots resume at the next strobe
  task automatic run_reset_sdram();
    logic [15:0] status;
    int          held;
    start_traffic();
    wait_for_symbol(1, 50000.0);
    u_spi.write_register(REG_CONTROL, CONTROL_SDRAM);
    #(200.0);
    u_sdram.hold_reset();
    held = chip_symbol;
    ignore_receive_symbol(held - 1);
    u_spi.read_register(REG_STATUS, status);
    if (status[STATUS_SDRAM_READY] !== 1'b0) begin
      fail("STATUS bit 1 (SDRAM ready) still set while the SDRAM port reset is held");
    end
    #(15000.0);
    u_spi.write_register(REG_CONTROL, 16'h0000);
    u_sdram.release_reset(u_spi.last_edge_time);
    write_check(REG_CONTROL, 16'h0000, "CONTROL in the first transfer after the SDRAM port reset");
    wait_sdram_ready(200000.0);
    if (u_demod.symbol_number != driver_of_chip[held]) begin
      fail("SDRAM initialization after the port reset did not end within the symbol");
    end

    // Output after the next strobe comes from reads that the reset cut
    set_check(held + 1, held + 1, u_monitor.CHECK_LENGTH);
    set_check(held + 2, run_length, u_monitor.CHECK_DATA);
    wait_for_symbol(u_demod.symbol_number + 1, 30000.0);
    if (u_sdram.first_activate_time < 0.0) begin
      fail("no ACTIVE within 30 us of the first strobe after the SDRAM port reset");
    end else if (u_sdram.first_activate_time < u_demod.symbol_time) begin
      fail($sformatf("first ACTIVE after the SDRAM port reset at %0.1f us, before the next strobe at %0.1f us",
                     u_sdram.first_activate_time / 1000.0, u_demod.symbol_time / 1000.0));
    end
    wait_for_symbol(run_length - 1, 0.0);
    wait_output_done(chip_symbol);
    check_outputs_follow(1, chip_symbol);
    check_receive_complete();
    if (u_monitor.data_checked == 0 || u_monitor.tmcc_steps_checked == 0) begin
      fail("no output carriers or TMCC phase steps compared after the SDRAM port reset");
    end
  endtask

  // rst_n in mid-traffic, a full restart, then the memory BIST started during traffic
  task automatic run_chip_reset_bist();
    logic [15:0] status;
    int          symbols_before;
    int          first_output;
    int          bist_symbol;
    realtime     bist_start;
    start_traffic();
    wait_for_symbol(1, 20000.0);
    ignore_receive_symbol(0);
    set_check(1, 1, u_monitor.CHECK_CUT);
    if (u_monitor.in_symbol && !u_monitor.closed) begin
      u_monitor.check = u_monitor.CHECK_CUT;
    end
    u_sdram.transmit_check = 1'b0;
    chip_reset(1000.0);
    u_monitor.restart_numbering();
    program_chip();
    wait_sdram_ready(200000.0);

    // Output starts at the second strobe after the initialization
    first_output = chip_symbol + 2;
    if (u_sdram.ready_time < 0.0 || (chip_symbol >= 0 && chip_strobe_time[chip_symbol] > u_sdram.ready_time)) begin
      first_output = chip_symbol + 1;
    end

    // A transfer cut short has no effect
    u_spi.cut_transfer({1'b0, REG_CONTROL, 8'h00, 16'h0007}, 20);
    read_expect(REG_CONTROL, 16'h0000, "CONTROL after a transfer cut short");

    while (chip_symbol < first_output + 1) begin
      wait_for_symbol(u_demod.symbol_number + 1, 0.0);
    end
    #(60000.0);
    for (int number = 0; number < first_output; number++) begin
      if (u_monitor.output_after(number)) begin
        fail($sformatf("output symbol after strobe %0d of the restart, expected from strobe %0d", number,
                       first_output));
      end
    end
    check_outputs_follow(first_output, chip_symbol);
    if (u_monitor.symbols_checked < 2) begin
      fail($sformatf("%0d output symbols compared in full after the restart, expected 2",
                     u_monitor.symbols_checked));
    end

    symbols_before = u_monitor.symbols;
    bist_symbol = chip_symbol;
    u_spi.write_register(REG_BIST, 16'h0001);
    bist_start = u_spi.last_edge_time;
    #(200.0);
    u_sdram.transmit_check = 1'b0;
    ignore_receive_symbol(bist_symbol - 1);
    ignore_receive_symbol(bist_symbol);
    u_spi.read_register(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS 0x%04h right after the BIST start, expected busy (bit 2)", status));
    end
    do begin
      #(3000.0);
      u_spi.read_register(REG_STATUS, status);
      if ($realtime - bist_start > 1.0e6) begin
        fail("BIST not done within 1 ms");
        break;
      end
    end while (!status[STATUS_BIST_DONE]);
    $display("oleander_tb: BIST done within %0.1f us", ($realtime - bist_start) / 1000.0);
    if (u_demod.symbol_number != driver_of_chip[bist_symbol]) begin
      fail("BIST did not end within the symbol it started in");
    end
    if (status[STATUS_BIST_BUSY] !== 1'b0) begin
      fail($sformatf("STATUS 0x%04h after the BIST, busy still set", status));
    end
    read_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL");
    if (u_monitor.symbols != symbols_before) begin
      fail("output symbol sent while the BIST held the carrier logic in reset");
    end

    // The BIST overwrote the output buffer, so the first symbol after it is judged by length
    set_check(bist_symbol + 1, bist_symbol + 1, u_monitor.CHECK_LENGTH);
    set_check(bist_symbol + 2, run_length, u_monitor.CHECK_DATA);
    wait_for_symbol(run_length - 1, 0.0);
    wait_output_done(chip_symbol);
    check_outputs_follow(first_output, chip_symbol);
    check_receive_complete();
    if (u_monitor.tmcc_steps_checked == 0) begin
      fail("no TMCC phase step compared after the BIST");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Modes 2 and 3 and a TMCC frame from the bench's own carriers
  // ---------------------------------------------------------------------------

  // No case of the model is in mode 2 or 3, so the bench makes the input and the transmit
  // ring itself. Receive writes follow from the input, and the output data carriers from the
  // preloaded transmit rows: the output after strobe n reads row n mod (D + 1).
  // Mode 2 with 12 segments 64QAM 7/8, whose 1,512 bytes a symbol fill the byte
  // deinterleaver soon after the codec starts, and 1 segment QPSK 1/2
  localparam logic [15:0] MODE_TWO_LAYER_A = 16'h013C;
  localparam logic [15:0] MODE_TWO_LAYER_B = 16'h0011;
  localparam int MODE_TWO_DELAY = 2;
  localparam logic [15:0] MODE_THREE_LAYER_A = 16'h0333;
  localparam logic [15:0] MODE_THREE_LAYER_B = 16'h045A;
  localparam int MODE_THREE_DELAY = 5;
  localparam int MODE_THREE_FIRST = 300;

  // TMCC frames of 204 symbols, w0 in even frames and w1 in odd ones
  localparam logic [15:0] SYNC_WORD = 16'b0011010111101110;
  localparam int FRAME_SYMBOLS = 204;
  localparam int PARITY_TERMS [17] = '{77, 76, 71, 67, 66, 56, 52, 48, 40, 36, 34, 24, 22, 18, 10, 4, 0};

  // In test=mode_two_three the symbols of frame 0 carry only their TMCC carriers, 800 car_clk
  // cycles apart, while the codec and the SDRAM port are held. The last one is long enough
  // for the SDRAM initialization, and frame 1 is sent in whole symbols.
  localparam int SHORT_PERIOD = 800;
  localparam int FRAME_END_PERIOD = 4600;
  localparam int FRAME_ERROR_POSITION = 150;
  localparam int FRAME_RUN_SYMBOLS = FRAME_SYMBOLS + 3;
  localparam realtime FRAME_LAST_WAIT = 200000.0;
  localparam int MODE_THREE_WRITES = 1400;
  localparam realtime MODE_THREE_WAIT = 320000.0;

  bit tmcc_bits [int];
  bit tmcc_phase [52];
  int plan_start [int];
  int plan_length [int];
  int plan_period [int];
  int vector_fill;

  task automatic set_bench_mode(input int new_mode, input logic [15:0] layer_a, input logic [15:0] layer_b,
                                input int delay);
    for (int index = 0; index < 64; index++) begin
      params[index] = '0;
    end
    params[1] = 32'(new_mode);
    params[2] = {16'd0, layer_a};
    params[3] = {16'd0, layer_b};
    params[5] = 32'(delay);
    mode = new_mode;
    segment_data = 96 << (mode - 1);
    segment_tmcc = 1 << (mode - 1);
    data_carriers = 13 * segment_data;
    symbol_length = 13 * (segment_data + segment_tmcc);
    symbol_period = 8448 << (mode - 1);
    case_length = 30;
    receive_rows = 95 * (16 >> (mode - 1)) + 1;
    transmit_rows = delay + 1;
    for (int layer = 0; layer < 3; layer++) begin
      layer_segments[layer] = int'(params[2 + layer][3:0]);
      layer_modulation[layer] = int'(params[2 + layer][5:4]);
      layer_bits[layer] = information_bits(layer_segments[layer], layer_modulation[layer],
                                           int'(params[2 + layer][8:6]));
      layer_bytes[layer] = layer_bits[layer] / 8;
      layer_interleave[layer] = 0;
      if (params[2 + layer][10:9] != 2'd0) begin
        layer_interleave[layer] = (2 << int'(params[2 + layer][10:9])) >> (mode - 1);
      end
    end
    set_carrier_tables();
    u_monitor.length = symbol_length;
    u_monitor.expected_count = 0;
    vector_fill = 0;
    for (int c = 0; c < 52; c++) begin
      tmcc_phase[c] = 1'($urandom);
    end
  endtask

  // TMCC bits of frame f, from driver symbol 204 * f: sync word, B17 to B19 set, random
  // information bits and their parity, the remainder of x^82 u(x) by g(x), found here by
  // long division. error_position flips one bit of the frame.
  task automatic make_tmcc_frame(input int frame, input int error_position);
    bit word [184];
    int base;
    base = frame * FRAME_SYMBOLS;
    tmcc_bits[base] = 1'b0;
    for (int k = 1; k <= 16; k++) begin
      tmcc_bits[base + k] = SYNC_WORD[16 - k] ^ frame[0];
    end
    for (int k = 17; k <= 19; k++) begin
      tmcc_bits[base + k] = 1'b1;
    end

    // Term x^e of the codeword is bit B(203 - e)
    for (int e = 0; e < 184; e++) begin
      word[e] = e >= 82 ? 1'($urandom) : 1'b0;
    end
    for (int k = 20; k <= 121; k++) begin
      tmcc_bits[base + k] = word[203 - k];
    end
    for (int e = 183; e >= 82; e--) begin
      if (word[e]) begin
        word[e] = 1'b0;
        for (int t = 0; t < 17; t++) begin
          word[e - 82 + PARITY_TERMS[t]] ^= 1'b1;
        end
      end
    end
    for (int k = 122; k <= 203; k++) begin
      tmcc_bits[base + k] = word[203 - k];
    end
    if (error_position >= 0) begin
      tmcc_bits[base + error_position] ^= 1'b1;
    end
  endtask

  // One input symbol into the driver's vectors: random data carriers, or none, and TMCC
  // carriers at I = +-32 from their DBPSK phases. Up to 1.5 * Nt carriers a symbol are sent
  // against their phase, which turns at most 3 * Nt of the 13 * Nt votes on a bit.
  task automatic make_symbol(input int number, input bit tmcc_only, input int period);
    int tmcc_carriers;
    int carriers;
    bit flip [52];
    tmcc_carriers = 13 * segment_tmcc;
    carriers = tmcc_only ? tmcc_carriers : symbol_length;
    for (int c = 0; c < tmcc_carriers; c++) begin
      if (number > 0 && tmcc_bits.exists(number)) begin
        tmcc_phase[c] ^= tmcc_bits[number];
      end
      flip[c] = 1'b0;
    end
    for (int count = $urandom_range(3 * segment_tmcc / 2, 0); count > 0; count--) begin
      flip[$urandom_range(tmcc_carriers - 1, 0)] = 1'b1;
    end
    for (int index = 0; index < carriers; index++) begin
      int place;
      int c;
      place = tmcc_only ? segment_data + index : index % (segment_data + segment_tmcc);
      c = tmcc_only ? index : (index / (segment_data + segment_tmcc)) * segment_tmcc + place - segment_data;
      if (place >= segment_data) begin
        u_demod.carriers[vector_fill + index] = {1'b1, 2'($urandom), 7'($urandom),
                                                 (tmcc_phase[c] ^ flip[c]) ? 7'h60 : 7'h20};
      end else begin
        u_demod.carriers[vector_fill + index] = {1'b0, 16'($urandom)};
      end
    end
    plan_start[number] = vector_fill;
    plan_length[number] = carriers;
    plan_period[number] = period;
    vector_fill += carriers;
  endtask

  task automatic send_plan(input int first, input int count);
    u_demod.running = 1'b1;
    for (int number = first; number < first + count; number++) begin
      u_demod.send_symbol(number, plan_start[number], plan_length[number], plan_period[number]);
    end
    u_demod.running = 1'b0;
  endtask

  // Transmit rows of a bench-made run filled with valid labels
  task automatic preload_transmit_rows();
    logic [15:0] word;
    for (int j = 0; j < data_carriers; j++) begin
      int modulation;
      modulation = layer_modulation[carrier_layer(j)];
      for (int row = 0; row < transmit_rows; row++) begin
        word = {8'h00, 2'(modulation), 6'($urandom) & 6'((1 << (2 * modulation)) - 1)};
        u_sdram.memory[(1 << 22) | (j * transmit_rows + row)] = word;
      end
    end
  endtask

  task automatic check_lock_bit(input logic expected, input string when);
    logic [15:0] status;
    u_spi.read_register(REG_STATUS, status);
    if (status[STATUS_LOCKED] !== expected) begin
      fail($sformatf("STATUS bit 0 (TMCC locked) is %b %s, expected %b", status[STATUS_LOCKED], when, expected));
    end
  endtask

  task automatic make_tmcc_frame_run();
    set_bench_mode(2, MODE_TWO_LAYER_A, MODE_TWO_LAYER_B, MODE_TWO_DELAY);
    case_length = FRAME_RUN_SYMBOLS;
    make_tmcc_frame(0, FRAME_ERROR_POSITION);
    make_tmcc_frame(1, -1);
    for (int number = 0; number < FRAME_SYMBOLS; number++) begin
      make_symbol(number, 1'b1, number == FRAME_SYMBOLS - 1 ? FRAME_END_PERIOD : SHORT_PERIOD);
    end
    for (int number = FRAME_SYMBOLS; number < FRAME_RUN_SYMBOLS; number++) begin
      make_symbol(number, 1'b0, symbol_period);
    end
    preload_transmit_rows();

    // The output after strobe n comes from row n mod (D + 1), read during symbol n - 1.
    // Rows 1 and 2 are read during symbols 204 and 205, before any regenerated point.
    u_monitor.expected_first = FRAME_SYMBOLS + 1;
    u_monitor.expected_count = 2;
    for (int index = 0; index < 2 * symbol_length; index++) begin
      u_monitor.expected[index] = {2'b01, 8'h00};
    end
    for (int j = 0; j < data_carriers; j++) begin
      for (int number = FRAME_SYMBOLS + 1; number <= FRAME_SYMBOLS + 2; number++) begin
        u_monitor.expected[(number - FRAME_SYMBOLS - 1) * symbol_length + interleave_position(j)] =
          {2'b10, u_sdram.memory[(1 << 22) | (j * transmit_rows + number % transmit_rows)][7:0]};
      end
    end

    // TMCC-ring words of the symbols whose next strobe the SDRAM sees: bit, lock, frame, position
    for (int number = FRAME_SYMBOLS - 1; number < FRAME_RUN_SYMBOLS - 1; number++) begin
      u_sdram.expect_write((TMCC_BASE + number) | (1 << 22), 16'hFFFF,
                           {2'b00, tmcc_bits[number], 1'b1, 4'(number / FRAME_SYMBOLS),
                            8'(number % FRAME_SYMBOLS)});
    end
    $display("oleander_tb: TMCC frame in mode 2 from the bench, layers 0x%03h 0x%03h, parity error at B%0d",
             params[2], params[3], FRAME_ERROR_POSITION);
  endtask

  // Frame 0 as TMCC carriers alone while the codec and the SDRAM port are held, then frame 1
  // in whole symbols, decoded and regenerated
  task automatic run_tmcc_frame();
    counters_t counters;
    int        point_writes;
    int        lower;
    int        upper;
    power_up();
    program_chip();
    wait_sdram_ready(200000.0);
    u_spi.write_register(REG_CONTROL, CONTROL_CODEC | CONTROL_SDRAM);
    #(200.0);
    u_sdram.hold_reset();
    for (int number = 0; number < FRAME_SYMBOLS; number++) begin
      ignore_receive_symbol(number);
    end
    set_check(0, FRAME_SYMBOLS - 1, u_monitor.CHECK_CUT);
    set_check(FRAME_SYMBOLS, FRAME_SYMBOLS, u_monitor.CHECK_LENGTH);
    fork
      send_plan(0, run_length);
    join_none

    // Lock on w0 at B16, whose bit is decided at strobe 17
    wait_for_symbol(12, 2000.0);
    check_lock_bit(1'b0, "before the sync word has ended");
    wait_for_symbol(18, 2000.0);
    check_lock_bit(1'b1, "after the sync word of frame 0");

    // SDRAM port and codec released in the last symbol of frame 0
    wait_for_symbol(FRAME_SYMBOLS - 1, 2000.0);
    u_spi.write_register(REG_CONTROL, 16'h0000);
    u_sdram.release_reset(u_spi.last_edge_time);
    point_writes = u_sdram.transmit_point_writes;
    wait_sdram_ready(130000.0);
    if (u_demod.symbol_number != FRAME_SYMBOLS - 1) begin
      fail("SDRAM initialization did not end within the last symbol of frame 0");
    end

    // The parity error of frame 0 is counted as its last bit is decided, at the first strobe
    // of frame 1, and every short symbol has counted one carrier error
    wait_for_symbol(FRAME_SYMBOLS, 2000.0);
    read_counters(counters, 1'b0);
    check_range("TMCC_ERRORS after frame 0", counters.tmcc_errors, 1, 1);
    check_range("CARRIER_ERRORS after frame 0", counters.carrier_errors, FRAME_SYMBOLS, FRAME_SYMBOLS);

    wait_for_symbol(FRAME_RUN_SYMBOLS - 1, FRAME_LAST_WAIT);
    read_counters(counters, 1'b0);
    check_lock_bit(1'b1, "in frame 1");
    check_range("TMCC_ERRORS in frame 1", counters.tmcc_errors, 1, 1);
    check_range("CARRIER_ERRORS in frame 1", counters.carrier_errors, FRAME_SYMBOLS, FRAME_SYMBOLS);
    if (counters.packets == 0) begin
      fail("PACKETS is 0 in frame 1");
    end
    lower = 0;
    upper = 0;
    foreach (u_sdram.point_carrier_seen[carrier]) begin
      if (carrier < data_carriers / 2) begin
        lower++;
      end else begin
        upper++;
      end
    end
    $display("oleander_tb: %0d transmit point writes in frame 1, on %0d carriers of the lower and %0d of the upper half",
             u_sdram.transmit_point_writes - point_writes, lower, upper);
    if (lower == 0 || upper == 0) begin
      fail("no regenerated transmit point in one half of the symbol in frame 1");
    end
    check_outputs_follow(1, chip_symbol);
    if (u_monitor.output_after(0)) begin
      fail("output symbol after the first strobe, expected from the second strobe after SDRAM initialization");
    end
    check_outputs_in_full(FRAME_SYMBOLS + 1, FRAME_SYMBOLS + 2);
    check_receive_complete();
    for (int number = FRAME_SYMBOLS - 1; number < FRAME_RUN_SYMBOLS - 1; number++) begin
      if (!u_sdram.transmit_written((TMCC_BASE + number) | (1 << 22))) begin
        fail($sformatf("TMCC-ring word of symbol %0d (frame %0d, position %0d) not written correctly", number,
                       number / FRAME_SYMBOLS, number % FRAME_SYMBOLS));
      end
    end
  endtask

  // Mode 3 after rst_n: symbol 0 is sent while the SDRAM initializes, so the slots start at
  // strobe 1 and write symbol 0 to the receive ring. Its first writes are judged, more of
  // them than the 1,248 carriers of a mode 1 symbol.
  task automatic run_mode_three();
    int          matched;
    logic [15:0] status;
    wait (!u_demod.running);
    set_bench_mode(3, MODE_THREE_LAYER_A, MODE_THREE_LAYER_B, MODE_THREE_DELAY);
    make_symbol(MODE_THREE_FIRST, 1'b0, symbol_length + 40);
    make_symbol(MODE_THREE_FIRST + 1, 1'b0, symbol_period);
    chip_reset(200.0);
    u_monitor.restart_numbering();
    program_chip();
    matched = u_sdram.receive_matches;

    // The chip sends an output symbol after strobe 1 as well, from a buffer that no transmit
    // read has filled; it is not judged
    set_check(1, 1, u_monitor.CHECK_CUT);
    fork
      send_plan(MODE_THREE_FIRST, 2);
    join_none

    wait_for_symbol(MODE_THREE_FIRST + 1, MODE_THREE_WAIT);
    if (!u_sdram.ready() || u_sdram.ready_time > u_demod.symbol_time) begin
      fail("SDRAM not initialized by the second strobe in mode 3");
    end
    u_spi.read_register(REG_STATUS, status);
    if (status[STATUS_SDRAM_READY] !== 1'b1) begin
      fail("STATUS bit 1 (SDRAM ready) not set in mode 3");
    end
    $display("oleander_tb: mode 3, SDRAM ready at %0.1f us, %0d receive writes of symbol 0 matched",
             u_sdram.ready_time / 1000.0, u_sdram.receive_matches - matched);
    if (u_sdram.receive_matches - matched < MODE_THREE_WRITES) begin
      fail($sformatf("%0d receive writes of symbol 0 in mode 3 within %0.0f us of strobe 1, expected %0d",
                     u_sdram.receive_matches - matched, MODE_THREE_WAIT / 1000.0, MODE_THREE_WRITES));
    end
    if (u_monitor.output_after(0)) begin
      fail("output symbol in mode 3 after the first strobe");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lost lock and a lock one symbol later
  // ---------------------------------------------------------------------------

  // Mode 1, one layer of 13 segments QPSK 1/2 at I of 0. Symbols up to the last short one
  // carry TMCC carriers alone while the codec and the SDRAM port are held, and both are
  // released in it. Frame 0 locks, frames 1 and 2 carry wrong sync words, and frame 2 carries
  // w0 in B2 to B17 instead, so the lock drops on B16 and is found again on B17, one symbol
  // off the running count. The layer has fewer than 204 bytes a symbol, so the packet under
  // way at the drop is still under way when the numbering jumps.
  localparam logic [15:0] LOST_LOCK_LAYER_A = 16'h001D;
  localparam int LOST_LOCK_DELAY = 20;
  localparam int LOST_LOCK_LAST_SHORT = 404;
  localparam int LOST_LOCK_DROP = 2 * FRAME_SYMBOLS + 16;
  localparam int LOST_LOCK_SYMBOLS = LOST_LOCK_DROP + 5;
  localparam realtime LOST_LOCK_READ = 20000.0;

  task automatic make_lost_lock_run();
    int base;
    set_bench_mode(1, LOST_LOCK_LAYER_A, 16'h0000, LOST_LOCK_DELAY);
    case_length = LOST_LOCK_SYMBOLS;
    for (int frame = 0; frame < 3; frame++) begin
      make_tmcc_frame(frame, -1);
    end
    tmcc_bits[FRAME_SYMBOLS + 8] ^= 1'b1;
    base = 2 * FRAME_SYMBOLS;
    tmcc_bits[base + 1] = 1'b1;
    for (int k = 1; k <= 16; k++) begin
      tmcc_bits[base + k + 1] = SYNC_WORD[16 - k];
    end
    for (int number = 0; number <= LOST_LOCK_LAST_SHORT; number++) begin
      make_symbol(number, 1'b1, number == LOST_LOCK_LAST_SHORT ? FRAME_END_PERIOD : SHORT_PERIOD);
    end
    for (int number = LOST_LOCK_LAST_SHORT + 1; number < LOST_LOCK_SYMBOLS; number++) begin
      make_symbol(number, 1'b0, symbol_period);
    end
    preload_transmit_rows();

    // TMCC-ring words from the last short symbol on: the running frame up to B15 of frame 2,
    // the lost lock on B16 at the running position, then the new lock at position 16 again
    for (int number = LOST_LOCK_LAST_SHORT; number < LOST_LOCK_SYMBOLS - 2; number++) begin
      logic       locked;
      logic [3:0] frame;
      logic [7:0] position;
      locked = number != LOST_LOCK_DROP;
      frame = number < LOST_LOCK_DROP ? 4'(number / FRAME_SYMBOLS) : 4'd0;
      position = number <= LOST_LOCK_DROP ? 8'(number % FRAME_SYMBOLS) : 8'(number % FRAME_SYMBOLS - 1);
      u_sdram.expect_write((TMCC_BASE + number) | (1 << 22), 16'hFFFF,
                           {2'b00, tmcc_bits[number], locked, frame, position});
    end
    $display("oleander_tb: lost lock in mode 1 from the bench, layer 0x%03h, lock dropped on symbol %0d",
             params[2], LOST_LOCK_DROP);
  endtask

  task automatic check_tmcc_errors(input longint expected, input string when);
    counters_t counters;
    read_counters(counters, 1'b0);
    check_range($sformatf("TMCC_ERRORS %s", when), counters.tmcc_errors, expected, expected);
  endtask

  task automatic run_lost_lock();
    counters_t counters;
    power_up();
    program_chip();
    wait_sdram_ready(200000.0);
    u_spi.write_register(REG_CONTROL, CONTROL_CODEC | CONTROL_SDRAM);
    #(200.0);
    u_sdram.hold_reset();
    for (int number = 0; number <= LOST_LOCK_LAST_SHORT; number++) begin
      ignore_receive_symbol(number);
    end
    set_check(0, LOST_LOCK_LAST_SHORT, u_monitor.CHECK_CUT);
    set_check(LOST_LOCK_LAST_SHORT + 1, LOST_LOCK_LAST_SHORT + 1, u_monitor.CHECK_LENGTH);
    fork
      send_plan(0, run_length);
    join_none

    // Lock on B16 of frame 0, a frame with correct parity, then one wrong sync word
    wait_for_symbol(12, 2000.0);
    check_lock_bit(1'b0, "before the sync word has ended");
    wait_for_symbol(18, 2000.0);
    check_lock_bit(1'b1, "after the sync word of frame 0");
    wait_for_symbol(FRAME_SYMBOLS + 1, 2000.0);
    check_tmcc_errors(0, "after frame 0");
    wait_for_symbol(FRAME_SYMBOLS + 18, 2000.0);
    check_lock_bit(1'b1, "after one wrong sync word");

    // SDRAM port and codec released in the last short symbol
    wait_for_symbol(LOST_LOCK_LAST_SHORT, 2000.0);
    u_spi.write_register(REG_CONTROL, 16'h0000);
    u_sdram.release_reset(u_spi.last_edge_time);
    wait_sdram_ready(130000.0);
    if (u_demod.symbol_number != LOST_LOCK_LAST_SHORT) begin
      fail("SDRAM initialization did not end within the last short symbol");
    end
    wait_for_symbol(2 * FRAME_SYMBOLS + 1, 2000.0);
    check_tmcc_errors(1, "after frame 1, whose sync word was wrong");

    // B16 of frame 2 is decided at strobe 425 and drops the lock, B17 locks again at 426
    wait_for_symbol(LOST_LOCK_DROP, LOST_LOCK_READ);
    check_lock_bit(1'b1, "before the second wrong sync word");
    wait_for_symbol(LOST_LOCK_DROP + 1, LOST_LOCK_READ);
    check_lock_bit(1'b0, "after the second wrong sync word");
    read_counters(counters, 1'b0);
    check_range("TMCC_ERRORS after the lock was lost", counters.tmcc_errors, 2, 2);
    check_range("CARRIER_ERRORS", counters.carrier_errors, LOST_LOCK_LAST_SHORT + 1, LOST_LOCK_LAST_SHORT + 1);
    if (counters.packets == 0) begin
      fail("PACKETS is 0 when the lock was lost");
    end
    wait_for_symbol(LOST_LOCK_DROP + 2, LOST_LOCK_READ);
    check_lock_bit(1'b1, "after w0 one symbol late");

    wait_for_symbol(LOST_LOCK_SYMBOLS - 1, LOST_LOCK_READ);
    read_counters(counters, 1'b0);
    check_range("TMCC_ERRORS at the end", counters.tmcc_errors, 2, 2);
    check_range("CARRIER_ERRORS at the end", counters.carrier_errors, LOST_LOCK_LAST_SHORT + 1,
                LOST_LOCK_LAST_SHORT + 1);
    check_outputs_follow(1, chip_symbol);
    check_receive_complete();
    for (int number = LOST_LOCK_LAST_SHORT; number < LOST_LOCK_SYMBOLS - 2; number++) begin
      if (!u_sdram.transmit_written((TMCC_BASE + number) | (1 << 22))) begin
        fail($sformatf("TMCC-ring word of symbol %0d not written as expected", number));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Symbol starts through carrier resets and a BIST run
  // ---------------------------------------------------------------------------

  // Mode 1, one layer of 13 segments 64QAM 7/8 at I of 0, the least delay (7) and correctable
  // byte errors in half of the packets. After the lock come five events: a carrier reset
  // across one symbol start, one across two, two carrier resets released just before a
  // symbol start, so that it falls in the last car_clk cycle before the carrier side leaves
  // the reset and then in the first one after it, and a BIST run across a symbol start.
  // Every symbol start must give one strobe, so the receive-ring rows and TMCC-ring words
  // follow the input's symbol number, and from 2D symbols after each release the output is
  // the corrected broadcast.
  localparam int WORD_FIRST_WINDOW = 40;
  localparam int WORD_RESET_TIME = 41;
  localparam int WORD_BIST_LEAD = 42;
  localparam int WORD_EVENTS = 43;
  localparam int EVENT_WORDS = 4;
  localparam int MOST_EVENTS = 5;

  localparam int EVENT_CARRIER_RESET = 1;
  localparam int EVENT_BIST = 2;
  localparam int EVENT_LAST_CYCLE = 3;
  localparam int EVENT_FIRST_CYCLE = 4;

  // Counter reads, once a strobe's output symbol has been sent
  localparam realtime COUNTER_READ_TIME = 50000.0;

  // car_clk is held low from before the release write until this long after its last SCLK
  // edge, far more than the 8 core_clk cycles that the write takes to act
  localparam realtime RELEASE_HOLD = 500.0;

  int event_count;
  int event_kind [MOST_EVENTS];
  int event_symbol [MOST_EVENTS];
  int event_release [MOST_EVENTS];
  int event_window [MOST_EVENTS];
  bit strobe_dropped [int];

  task automatic wait_until_time(input realtime target);
    if (target > $realtime) begin
      #(target - $realtime);
    end
  endtask

  // A write whose last SCLK edge falls a given time after a driver strobe
  task automatic write_after_strobe(input int number, input realtime offset, input logic [6:0] address,
                                    input logic [15:0] value);
    wait_until_symbol_time(number, offset - 1575.0);
    u_spi.write_register(address, value);
  endtask

  task automatic read_events();
    event_count = 0;
    for (int e = 0; e < MOST_EVENTS; e++) begin
      if (params[WORD_EVENTS + EVENT_WORDS * e] != 0) begin
        event_kind[e] = int'(params[WORD_EVENTS + EVENT_WORDS * e]);
        event_symbol[e] = int'(params[WORD_EVENTS + EVENT_WORDS * e + 1]);
        event_release[e] = int'(params[WORD_EVENTS + EVENT_WORDS * e + 2]);
        event_window[e] = int'(params[WORD_EVENTS + EVENT_WORDS * e + 3]);
        event_count = e + 1;
      end
    end
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] < EVENT_CARRIER_RESET || event_kind[e] > EVENT_FIRST_CYCLE) begin
        fail($sformatf("params.mem: event %0d of unknown kind %0d", e, event_kind[e]));
      end
    end
    if (event_count == 0) begin
      fail("params.mem lists no event");
    end
  endtask

  // Receive rows: a symbol start in a carrier reset leaves the stale half, a BIST run
  // overwrites the buffers and stops the slots, and the row of a symbol start at a release
  // is kept until the run knows which symbol it holds
  task automatic plan_receive_rows();
    for (int e = 0; e < event_count; e++) begin
      case (event_kind[e])
        EVENT_CARRIER_RESET: begin
          for (int number = event_symbol[e] + 1; number <= event_release[e]; number++) begin
            strobe_dropped[number] = 1'b1;
            receive_source[number] = number - 2;
          end
        end
        EVENT_BIST: begin
          for (int number = event_symbol[e] + 1; number <= event_release[e]; number++) begin
            strobe_dropped[number] = 1'b1;
          end
          for (int number = event_symbol[e] - 1; number <= event_release[e]; number++) begin
            ignore_receive_symbol(number);
          end
        end
        default: begin
          receive_skip[event_release[e] + 1] = 1'b1;
          u_sdram.capture_receive_row((event_release[e] + 1) % receive_rows);
        end
      endcase
    end
  endtask

  // Symbol of the input whose carriers a captured receive row holds: its own, or the one two
  // before it when the symbol start was dropped; -1 when neither
  function automatic int captured_source(input int number);
    int missing;
    int own;
    int stale;
    int address;
    missing = 0;
    own = 0;
    stale = 0;
    for (int j = 0; j < data_carriers; j++) begin
      address = j * receive_rows + number % receive_rows;
      if (!u_sdram.receive_captured.exists(address)) begin
        missing++;
      end else begin
        if (u_sdram.receive_captured[address]
            == u_demod.carriers[u_demod.symbol_start[number] + stream_index(interleave_position(j))][15:0]) begin
          own++;
        end
        if (u_sdram.receive_captured[address]
            == u_demod.carriers[u_demod.symbol_start[number - 2] + stream_index(interleave_position(j))][15:0]) begin
          stale++;
        end
      end
    end
    $display("oleander_tb: receive row of symbol %0d: %0d carriers written, %0d of its own, %0d of symbol %0d",
             number, data_carriers - missing, own, stale, number - 2);
    if (missing == 0 && own == data_carriers) begin
      return number;
    end
    if (missing == 0 && stale == data_carriers) begin
      return number - 2;
    end
    return -1;
  endfunction

  // Called at the first strobe after a release: no output symbol may have begun since the
  // reset started
  task automatic check_output_resumes(input int symbols_before, input string what);
    if (u_monitor.symbols != symbols_before) begin
      fail($sformatf("%0d output symbols began between the start of %s and strobe %0d, the first after its end, the last %0.1f us before that strobe",
                     u_monitor.symbols - symbols_before, what, u_demod.symbol_number,
                     (u_demod.symbol_time - u_monitor.last_start) / 1000.0));
    end
  endtask

  // A reset across one symbol start ends 4 us after the strobe given in it, while the
  // output buffer still drains that strobe's symbol into carrier_out, which must drop
  // the rest up to the next symbol start.
  localparam realtime DRAINING_RELEASE = 4000.0;

  task automatic carrier_reset_event(input int e);
    int      symbols_before;
    realtime release_offset;
    write_after_strobe(event_symbol[e], real'(params[WORD_RESET_TIME]), REG_CONTROL, CONTROL_CARRIER);
    symbols_before = u_monitor.symbols;
    read_expect(REG_CONTROL, CONTROL_CARRIER, "CONTROL during the carrier reset");
    release_offset = (event_release[e] - event_symbol[e] == 1) ? DRAINING_RELEASE : real'(params[WORD_RESET_TIME]);
    write_after_strobe(event_release[e], release_offset, REG_CONTROL, 16'h0000);
    write_check(REG_CONTROL, 16'h0000, "CONTROL in the first transfer after the carrier reset");
    wait_for_symbol(event_release[e] + 1, 0.0);
    check_output_resumes(symbols_before, "the carrier reset");
  endtask

  task automatic bist_event(input int e);
    logic [15:0] status;
    int          symbols_before;
    realtime     bist_start;
    write_after_strobe(event_symbol[e], real'(symbol_period) * CAR_PERIOD - real'(params[WORD_BIST_LEAD]), REG_BIST,
                       16'h0001);
    bist_start = u_spi.last_edge_time;
    symbols_before = u_monitor.symbols;
    u_spi.read_register(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS 0x%04h right after the BIST start, expected busy (bit 2)", status));
    end
    do begin
      #(3000.0);
      u_spi.read_register(REG_STATUS, status);
      if ($realtime - bist_start > 1.0e6) begin
        fail("BIST not done within 1 ms");
        break;
      end
    end while (!status[STATUS_BIST_DONE]);
    $display("oleander_tb: BIST started %0.1f us before strobe %0d, done within %0.1f us", (u_demod.symbol_time
             - bist_start) / 1000.0, u_demod.symbol_number, ($realtime - bist_start) / 1000.0);
    if (u_demod.symbol_number != event_release[e]) begin
      fail($sformatf("BIST ended in symbol %0d, expected across strobe %0d", u_demod.symbol_number, event_release[e]));
    end
    if (status[STATUS_BIST_BUSY] !== 1'b0) begin
      fail($sformatf("STATUS 0x%04h after the BIST, busy still set", status));
    end
    read_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL");
    wait_for_symbol(event_release[e] + 1, 0.0);
    check_output_resumes(symbols_before, "the BIST run");
  endtask

  // Carrier reset released while car_clk is held low. The write acts on the core side while
  // the clock stands, so the carrier side leaves the reset on the second rising edge after
  // the clock restarts. The driver's next symbol start is launched after the first of those
  // edges (its last cycle in reset) or after the second (its first cycle out of it).
  task automatic release_event(input int e);
    int      symbols_before;
    int      number;
    realtime wake;
    realtime restart;
    realtime last_edge;
    realtime planned;
    write_after_strobe(event_symbol[e], real'(params[WORD_RESET_TIME]), REG_CONTROL, CONTROL_CARRIER);
    symbols_before = u_monitor.symbols;
    read_expect(REG_CONTROL, CONTROL_CARRIER, "CONTROL during the carrier reset");

    // Driver's wait for the next strobe's edge
    number = event_release[e];
    wake = u_demod.start_time[number] + (real'(symbol_period) - 0.5) * CAR_PERIOD;
    restart = event_kind[e] == EVENT_FIRST_CYCLE ? wake - CAR_PERIOD : wake;
    last_edge = restart - RELEASE_HOLD;
    wait_until_time(last_edge - 1575.0 - 2.0 * CAR_PERIOD);
    car_clock_held = 1'b1;
    wait_until_time(last_edge - 1575.0);
    u_spi.write_register(REG_CONTROL, 16'h0000);
    if (restart - u_spi.last_edge_time < RELEASE_HOLD - 1.0) begin
      fail($sformatf("release write ended %0.1f ns before car_clk restarts, planned %0.1f ns",
                     restart - u_spi.last_edge_time, RELEASE_HOLD));
    end
    wait_until_time(restart);
    car_clock_held = 1'b0;
    wait_for_symbol(number + 1, 0.0);
    check_output_resumes(symbols_before, "the carrier reset");
    planned = restart + (event_kind[e] == EVENT_FIRST_CYCLE ? 1.5 : 0.5) * CAR_PERIOD + 3.0;
    $display("oleander_tb: strobe %0d launched %0.3f ns after car_clk restarted, in the %s car_clk cycle %s the carrier side leaves reset",
             number + 1, u_demod.symbol_time - restart, event_kind[e] == EVENT_FIRST_CYCLE ? "first" : "last",
             event_kind[e] == EVENT_FIRST_CYCLE ? "after" : "before");
    if (u_demod.symbol_time < planned - 0.01 || u_demod.symbol_time > planned + 0.01) begin
      fail($sformatf("strobe %0d launched at %0.3f ns, planned at %0.3f ns", number + 1, u_demod.symbol_time, planned));
    end
    write_check(REG_CONTROL, 16'h0000, "CONTROL in the first transfer after the carrier reset");
  endtask

  task automatic run_reset_strobes();
    counters_t entering [MOST_EVENTS];
    counters_t settled [MOST_EVENTS];
    counters_t closing;
    counters_t window_end;
    int        compared [MOST_EVENTS + 1];
    int        wrong [MOST_EVENTS + 1];
    int        source;
    int        dropped;
    int        missing_words;
    int        data_expected;
    int        tmcc_expected;
    read_events();
    if (run_length != case_length) begin
      fail($sformatf("test=reset_strobes runs all %0d symbols of its case", case_length));
      finish_run();
    end
    start_traffic();
    plan_receive_rows();

    // Output judged before the first event
    wait_for_symbol(int'(params[WORD_FIRST_WINDOW]), 0.0);
    compared[0] = u_monitor.data_checked + u_monitor.tmcc_checked;
    wrong[0] = u_monitor.mismatches;
    for (int e = 0; e < event_count; e++) begin
      wait_for_symbol(event_symbol[e], COUNTER_READ_TIME);
      read_counters(entering[e], 1'b0);
      check_lock_bit(1'b1, $sformatf("before event %0d", e));
      if (e == 0) begin
        check_range("FAILED before the first event", entering[e].failed, 0, 0);
        check_range("CARRIER_ERRORS before the first event", entering[e].carrier_errors, 0, 0);
        if (entering[e].packets == 0) begin
          fail("PACKETS is 0 before the first event, after the TMCC lock");
        end
      end
      if (e == 0 || event_window[e - 1] > 0) begin
        $display("oleander_tb: output symbols judged before event %0d: %0d mismatches in %0d carriers", e,
                 u_monitor.mismatches - wrong[e], u_monitor.data_checked + u_monitor.tmcc_checked - compared[e]);
      end else begin
        settled[e - 1] = entering[e];
      end
      case (event_kind[e])
        EVENT_CARRIER_RESET: carrier_reset_event(e);
        EVENT_BIST: bist_event(e);
        default: release_event(e);
      endcase
      if (event_window[e] > 0) begin
        wait_for_symbol(event_window[e], 0.0);
        compared[e + 1] = u_monitor.data_checked + u_monitor.tmcc_checked;
        wrong[e + 1] = u_monitor.mismatches;
        #(COUNTER_READ_TIME);
        read_counters(settled[e], 1'b0);
        check_lock_bit(1'b1, $sformatf("2D symbols after event %0d", e));
      end
    end
    wait_until_symbol_time(run_length, 0.0);
    read_counters(closing, 1'b0);
    check_lock_bit(1'b1, "at the end");
    $display("oleander_tb: output symbols judged after the last event: %0d mismatches in %0d carriers",
             u_monitor.mismatches - wrong[event_count], u_monitor.data_checked + u_monitor.tmcc_checked
             - compared[event_count]);

    // Counters over each event and from 2D symbols after it
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] == EVENT_CARRIER_RESET || event_kind[e] == EVENT_BIST) begin
        dropped = event_release[e] - event_symbol[e];
      end else begin
        source = captured_source(event_release[e] + 1);
        if (source < 0) begin
          fail($sformatf("receive row of symbol %0d holds neither its own carriers nor those of symbol %0d",
                         event_release[e] + 1, event_release[e] - 1));
        end
        dropped = source == event_release[e] + 1 ? 0 : 1;
      end
      $display("oleander_tb: event %0d (kind %0d) in symbols %0d to %0d: %0d dropped symbol starts, CARRIER_ERRORS +%0d, FAILED +%0d",
               e, event_kind[e], event_symbol[e], event_release[e], dropped, settled[e].carrier_errors
               - entering[e].carrier_errors, settled[e].failed - entering[e].failed);
      check_range($sformatf("CARRIER_ERRORS rise over event %0d", e), settled[e].carrier_errors
                  - entering[e].carrier_errors, dropped, dropped);
      if (event_window[e] > 0) begin
        window_end = e + 1 < event_count ? entering[e + 1] : closing;
        check_range($sformatf("FAILED rise from 2D symbols after event %0d", e), window_end.failed - settled[e].failed, 0,
                    0);
        check_range($sformatf("CARRIER_ERRORS rise from 2D symbols after event %0d", e), window_end.carrier_errors
                    - settled[e].carrier_errors, 0, 0);
        if (window_end.packets <= settled[e].packets) begin
          fail($sformatf("no packet decoded from 2D symbols after event %0d", e));
        end
      end
    end
    check_range("TMCC_ERRORS", closing.tmcc_errors, 0, 0);

    // One output symbol after every strobe but those in a reset or the BIST run
    for (int number = 1; number <= chip_symbol; number++) begin
      if (strobe_dropped.exists(number) && u_monitor.output_after(number)) begin
        fail($sformatf("output symbol after strobe %0d, which came while the carrier logic was held; the output resumes at the first strobe after the release",
                       number));
      end else if (!strobe_dropped.exists(number) && !u_monitor.output_after(number)) begin
        fail($sformatf("no output symbol after input strobe %0d", number));
      end
    end
    data_expected = u_monitor.flagged(1, run_length - 1, 1'b0);
    tmcc_expected = u_monitor.flagged(1, run_length - 1, 1'b1);
    if (u_monitor.data_checked != data_expected || u_monitor.tmcc_checked != tmcc_expected
        || data_expected != int'(params[36]) || tmcc_expected != int'(params[37])) begin
      fail($sformatf("%0d data and %0d TMCC carriers compared, expected %0d and %0d (params.mem %0d and %0d)",
                     u_monitor.data_checked, u_monitor.tmcc_checked, data_expected, tmcc_expected, params[36],
                     params[37]));
    end
    check_receive_complete();

    // TMCC-ring words: bit, lock and the running frame position of every symbol
    missing_words = 0;
    for (int symbol = 0; symbol <= run_length - 3; symbol++) begin
      int index;
      index = (TMCC_BASE + symbol % 4096) | (1 << 22);
      if (u_sdram.expected_data.exists(index) && !u_sdram.transmit_written(index)) begin
        missing_words++;
      end
    end
    if (missing_words > 0 || u_sdram.expected_matches < int'(params[16])) begin
      fail($sformatf("%0d listed TMCC-ring words not written correctly, %0d written of at least %0d", missing_words,
                     u_sdram.expected_matches, params[16]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    int symbols;
    errors = 0;
    lost_blocks = 0;
    chip_symbol = -1;
    carrier_accepting = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(0.1);
    case (test_name)
      "virus", "qpsk_half", "mixed", "uncorrectable", "tmcc_change", "guard_quarter", "qam16",
      "interleave_mix", "reset_strobes": case_name = test_name;
      default: case_name = "mixed";
    endcase
    if (test_name == "mode_two_three") begin
      make_tmcc_frame_run();
    end else if (test_name == "lost_lock") begin
      make_lost_lock_run();
    end else begin
      load_case();
    end

    // Symbols sent in each run. The SDRAM schedule fixes a symbol at about 30,000 core cycles,
    // so only three runs go past the TMCC lock on symbol 16.
    case (test_name)
      "virus": run_length = 26;
      "interleave_mix": run_length = 20;
      "mode_two_three": run_length = FRAME_RUN_SYMBOLS;
      "lost_lock": run_length = LOST_LOCK_SYMBOLS;
      "reset_strobes": run_length = case_length;
      "uncorrectable": run_length = 21;
      "reset_carrier": run_length = 6;
      "reset_sdram": run_length = 5;
      "chip_reset_bist": run_length = 8;
      default: run_length = 3;
    endcase
    if ($value$plusargs("symbols=%d", symbols)) begin
      run_length = symbols;
    end
    if (run_length > case_length) begin
      run_length = case_length;
    end
    $display("oleander_tb: run %s, %0d input symbols", test_name, run_length);
    watchdog_limit = (real'(run_length) + 4.0) * real'(symbol_period) * CAR_PERIOD + 500000.0;
    if (test_name == "mode_two_three") begin
      watchdog_limit = 10.0e6;
    end
    if (test_name == "lost_lock") begin
      watchdog_limit = 20.0e6;
    end
    case (test_name)
      "virus": run_virus();
      "qpsk_half", "mixed", "uncorrectable", "tmcc_change", "guard_quarter", "qam16", "interleave_mix":
        run_case();
      "reset_carrier": run_reset_carrier();
      "reset_sdram": run_reset_sdram();
      "chip_reset_bist": run_chip_reset_bist();
      "mode_two_three": begin
        run_tmcc_frame();
        run_mode_three();
      end
      "lost_lock": run_lost_lock();
      "reset_strobes": run_reset_strobes();
      default: fail($sformatf("unknown run test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
