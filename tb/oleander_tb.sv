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

  // car_clk runs free of core_clk, with a phase that no core edge repeats
  initial begin
    car_clk = 1'b0;
    #(CAR_PHASE);
    forever begin
      #(CAR_PERIOD / 2.0);
      car_clk = ~car_clk;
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

  logic [31:0] params [0:63];
  logic [39:0] preload_lines [0:PRELOAD_CAPACITY-1];
  logic [55:0] expect_tx_lines [0:EXPECT_TX_CAPACITY-1];

  int mode;
  int data_carriers;
  int segment_data;
  int segment_tmcc;
  int symbol_length;
  int symbol_period;
  int run_length;
  int receive_rows;
  int layer_modulation [3];
  int layer_segments [3];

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

  task automatic load_case();
    string folder;
    int    lines;
    folder = {"tests/cases/", case_name, "/"};
    for (int index = 0; index < 64; index++) begin
      params[index] = 32'hxxxxxxxx;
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
    run_length = int'(params[8]);
    receive_rows = int'(params[20]);
    for (int layer = 0; layer < 3; layer++) begin
      layer_segments[layer] = int'(params[2 + layer][3:0]);
      layer_modulation[layer] = int'(params[2 + layer][5:4]);
    end
    if (symbol_length != 13 * (segment_data + segment_tmcc) || params[12] != params[7]) begin
      fail($sformatf("%sparams.mem: symbol length %0d does not fit mode %0d", folder, symbol_length, mode));
    end

    u_demod.load({folder, "input.mem"});
    u_monitor.load({folder, "expect_out.mem"}, int'(params[10]), int'(params[11]), int'(params[12]));
    for (int position = 0; position < data_carriers; position++) begin
      u_monitor.position_modulation[position] = 0;
    end
    for (int j = 0; j < data_carriers; j++) begin
      int layer;
      layer = j < layer_segments[0] * segment_data ? 0
            : j < (layer_segments[0] + layer_segments[1]) * segment_data ? 1 : 2;
      u_monitor.position_modulation[interleave_position(j)] = layer_modulation[layer];
    end
    u_monitor.data_carriers = data_carriers;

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
    $display("oleander_tb: case %s, mode %0d, layers 0x%03h 0x%03h 0x%03h, delay %0d, %0d symbols of %0d cycles",
             case_name, mode, params[2], params[3], params[4], params[5], run_length, symbol_period);
  endtask

  // ---------------------------------------------------------------------------
  // Chip symbol count: strobes that reach the chip, from the last rst_n
  // ---------------------------------------------------------------------------

  bit carrier_accepting;
  int driver_of_chip [int];
  bit receive_skip [int];

  // A symbol is written to the receive ring after the next strobe, so its expected writes
  // are listed then; the last symbol of a run is never written
  always @(u_demod.symbol_number) begin
    if (u_demod.symbol_number >= 0 && carrier_accepting) begin
      chip_symbol++;
      driver_of_chip[chip_symbol] = u_demod.symbol_number;
      if (chip_symbol > 0 && !receive_skip.exists(chip_symbol - 1)) begin
        expect_receive(chip_symbol - 1, driver_of_chip[chip_symbol - 1]);
      end
    end
  end

  task automatic expect_receive(input int chip_number, input int driver_number);
    int base;
    int address;
    base = driver_number * symbol_length;
    for (int j = 0; j < data_carriers; j++) begin
      address = j * receive_rows + chip_number % receive_rows;
      u_sdram.expect_receive(address, u_demod.carriers[base + stream_index(interleave_position(j))][15:0]);
    end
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
    int     packets;
    int     corrected;
    int     failed;
    int     tmcc_errors;
    int     carrier_errors;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    logic [15:0] low;
    logic [15:0] high;
    u_spi.read_register(REG_BITS_LO, low);
    u_spi.read_register(REG_BITS_LO + 7'd1, high);
    counters.bits = longint'({high, low});
    u_spi.read_register(REG_BITS_LO + 7'd2, low);
    u_spi.read_register(REG_BITS_LO + 7'd3, high);
    counters.busy = longint'({high, low});
    u_spi.read_register(REG_BITS_LO + 7'd4, low);
    counters.packets = int'(low);
    u_spi.read_register(REG_BITS_LO + 7'd5, low);
    counters.corrected = int'(low);
    u_spi.read_register(REG_BITS_LO + 7'd6, low);
    counters.failed = int'(low);
    u_spi.read_register(REG_BITS_LO + 7'd7, low);
    counters.tmcc_errors = int'(low);
    u_spi.read_register(REG_BITS_LO + 7'd8, low);
    counters.carrier_errors = int'(low);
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
    receive_skip.delete();
    driver_of_chip.delete();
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
  endtask

  // ---------------------------------------------------------------------------
  // Run steps
  // ---------------------------------------------------------------------------

  task automatic wait_symbols(input int count);
    repeat (count * symbol_period) @(posedge car_clk);
  endtask

  // Wait until the driver has started the burst of a given symbol, then a time into its period
  task automatic wait_for_symbol(input int number, input realtime offset);
    while (u_demod.symbol_number < number) begin
      @(u_demod.symbol_number);
    end
    #(offset);
  endtask

  task automatic check_end_counters(input counters_t counters);
    int steps_scale;
    steps_scale = 64 / oleander_pkg::ACS_UNITS;
    check_range("PACKETS", counters.packets, params[22], params[23]);
    check_range("CORRECTED", counters.corrected, params[24], params[25]);
    check_range("FAILED", counters.failed, params[26], params[27]);
    if (params[28] != 32'hFFFFFFFF
        && counters.corrected != int'(params[28]) * (counters.packets - counters.failed)) begin
      fail($sformatf("CORRECTED %0d is not %0d x (PACKETS %0d - FAILED %0d)", counters.corrected,
                     params[28], counters.packets, counters.failed));
    end
    check_range("BITS", counters.bits, params[29], params[30]);
    check_range("BUSY", counters.busy, longint'(params[31]) * steps_scale, longint'(params[32]) * steps_scale);
    check_range("TMCC_ERRORS", counters.tmcc_errors, params[33], params[33]);
    check_range("CARRIER_ERRORS", counters.carrier_errors, params[34], params[34]);
  endtask

  // Lock and the amount compared; a run cut short of the case compares fewer carriers
  task automatic check_end_outputs();
    logic [15:0] status;
    u_spi.read_register(REG_STATUS, status);
    if (status[STATUS_LOCKED] !== params[35][0]) begin
      fail($sformatf("STATUS bit 0 (TMCC locked) is %b at the end, expected %b", status[STATUS_LOCKED],
                     params[35][0]));
    end
    if (u_monitor.symbols_checked != run_length - 1) begin
      fail($sformatf("%0d expected output symbols seen, expected %0d", u_monitor.symbols_checked, run_length - 1));
    end
    if (run_length == int'(params[8])
        && (u_monitor.data_checked != int'(params[36]) || u_monitor.tmcc_checked != int'(params[37]))) begin
      fail($sformatf("%0d data and %0d TMCC carriers compared, expected %0d and %0d",
                     u_monitor.data_checked, u_monitor.tmcc_checked, params[36], params[37]));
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

  task automatic check_receive_complete();
    if (u_sdram.receive_pending() != 0) begin
      fail($sformatf("%0d receive-ring writes of received carriers never made:%s", u_sdram.receive_pending(),
                     u_sdram.receive_pending_rows(receive_rows)));
    end
  endtask

  task automatic check_transmit_writes(input int least);
    if (u_sdram.expected_matches < least) begin
      fail($sformatf("%0d listed transmit-ring addresses written correctly, expected at least %0d",
                     u_sdram.expected_matches, least));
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

  // Plain run: every check of the case against the model
  task automatic run_case();
    counters_t counters;
    start_traffic();
    wait_for_symbol(run_length - 1, 0.0);
    wait_symbols(1);
    #(20000.0);
    read_counters(counters);
    check_end_counters(counters);
    check_end_outputs();
    check_outputs_follow(1, chip_symbol);
    if (u_monitor.output_after(0)) begin
      fail("output symbol after the first strobe, expected from the second strobe after SDRAM initialization");
    end
    check_receive_complete();
    check_transmit_writes(int'(params[16]));
  endtask

  // Power virus: throughput and corrections over a window after clearing the counters
  task automatic run_virus();
    counters_t first;
    counters_t window;
    counters_t whole;
    real decoded_mbps;
    start_traffic();
    wait_for_symbol(20, 80000.0);
    read_counters(first);
    u_spi.write_register(REG_CLEAR, 16'h0001);
    wait_for_symbol(run_length - 1, 0.0);
    wait_symbols(1);
    #(20000.0);
    read_counters(window);
    if (window.packets < 1) begin
      fail("no packets decoded in the window after CLEAR");
    end
    if (window.corrected != 8 * window.packets) begin
      fail($sformatf("CORRECTED %0d in the window, expected 8 x PACKETS %0d", window.corrected,
                     window.packets));
    end
    if (window.failed != 0) begin
      fail($sformatf("FAILED %0d in the window, expected 0", window.failed));
    end
    if (window.busy > 0) begin
      decoded_mbps = real'(window.bits) * 1000.0 / (real'(window.busy) * period_ns);
      $display("FIGURE decoded_mbps %0.2f", decoded_mbps);
    end else begin
      fail("BUSY is 0 in the window after CLEAR");
    end

    // Whole run from both snapshots; the CLEAR transfer leaves a gap of a few microseconds
    whole.bits = first.bits + window.bits;
    whole.busy = first.busy + window.busy;
    whole.packets = first.packets + window.packets;
    whole.corrected = first.corrected + window.corrected;
    whole.failed = first.failed + window.failed;
    check_range("PACKETS over the run", whole.packets, longint'(params[22]) - 1, params[23]);
    check_range("CORRECTED over the run", whole.corrected, longint'(params[24]) - 8, params[25]);
    check_range("FAILED over the run", whole.failed, longint'(params[26]) - 1, params[27]);
    check_range("BITS over the run", whole.bits, longint'(params[29]) - 400, params[30]);
    check_range("TMCC_ERRORS over the run", first.tmcc_errors + window.tmcc_errors, params[33], params[33]);
    check_range("CARRIER_ERRORS over the run", first.carrier_errors + window.carrier_errors, params[34],
                params[34]);
    check_end_outputs();
    check_outputs_follow(1, chip_symbol);
    check_receive_complete();
    check_transmit_writes(int'(params[16]));
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic forget_receive_symbol(input int chip_number);
    receive_skip[chip_number] = 1'b1;
    for (int j = 0; j < data_carriers; j++) begin
      u_sdram.forget_receive(j * receive_rows + chip_number % receive_rows);
    end
  endtask

  task automatic set_check(input int first, input int last, input int check);
    for (int number = first; number <= last; number++) begin
      u_monitor.symbol_check[number] = check;
    end
  endtask

  // The release write, then a write and read-back as the first transfers after the reset ends
  task automatic release_soft_reset(input string name);
    u_spi.write_register(REG_CONTROL, 16'h0000);
    write_check(REG_CONTROL, 16'h0000, {"CONTROL in the first transfer after the ", name, " reset"});
  endtask

  task automatic finish_traffic();
    wait_for_symbol(run_length - 1, 0.0);
    wait_symbols(1);
    #(20000.0);
  endtask

  // Carrier reset across two symbol starts: those symbols are dropped and counted as carrier errors
  task automatic run_reset_carrier();
    counters_t before_reset;
    counters_t after_reset;
    int        symbols_before;
    int        resume;
    start_traffic();
    wait_for_symbol(5, 60000.0);
    read_counters(before_reset);
    u_spi.write_register(REG_CONTROL, CONTROL_CARRIER);
    #(200.0);
    carrier_accepting = 1'b0;
    u_sdram.receive_strict = 1'b0;
    u_sdram.transmit_check = 1'b0;
    forget_receive_symbol(chip_symbol - 1);
    forget_receive_symbol(chip_symbol);
    symbols_before = u_monitor.symbols;
    read_expect(REG_CONTROL, CONTROL_CARRIER, "CONTROL during the carrier reset");
    wait_for_symbol(7, 150000.0);
    if (u_monitor.symbols != symbols_before) begin
      fail("output symbol sent while the carrier reset was held");
    end
    u_spi.write_register(REG_CONTROL, 16'h0000);
    #(200.0);
    carrier_accepting = 1'b1;
    resume = chip_symbol + 1;
    set_check(resume, resume, u_monitor.CHECK_LENGTH);
    set_check(resume + 1, run_length, u_monitor.CHECK_DATA);
    write_check(REG_CONTROL, 16'h0000, "CONTROL in the first transfer after the carrier reset");
    read_counters(after_reset);
    if (after_reset.carrier_errors - before_reset.carrier_errors != 2) begin
      fail($sformatf("CARRIER_ERRORS rose by %0d over a carrier reset that dropped 2 symbols",
                     after_reset.carrier_errors - before_reset.carrier_errors));
    end
    finish_traffic();
    check_outputs_follow(1, resume - 1);
    check_outputs_follow(resume, chip_symbol);
    check_receive_complete();
    if (u_monitor.data_checked == 0) begin
      fail("no output carriers compared");
    end
  endtask

  // Codec reset after lock: no transmit writes and no decoding while held, decoding resumes after
  task automatic run_reset_codec();
    counters_t held_start;
    counters_t held_end;
    counters_t released;
    int        writes_held;
    int        writes_released;
    int        receive_held;
    start_traffic();
    wait_for_symbol(20, 60000.0);
    if (u_sdram.expected_matches == 0) begin
      fail("no listed transmit-ring write made before the codec reset");
    end
    u_spi.write_register(REG_CONTROL, CONTROL_CODEC);
    u_sdram.transmit_check = 1'b0;
    wait_for_symbol(21, 20000.0);
    read_counters(held_start);
    writes_held = u_sdram.transmit_point_writes;
    receive_held = u_sdram.receive_matches;
    wait_for_symbol(21, 200000.0);
    read_counters(held_end);
    if (u_sdram.transmit_point_writes != writes_held) begin
      fail($sformatf("%0d transmit-ring point writes while the codec reset was held",
                     u_sdram.transmit_point_writes - writes_held));
    end
    if (held_end.bits != held_start.bits || held_end.busy != held_start.busy) begin
      fail($sformatf("decoder counted %0d bits and %0d busy cycles while the codec reset was held",
                     held_end.bits - held_start.bits, held_end.busy - held_start.busy));
    end
    if (u_sdram.receive_matches == receive_held) begin
      fail("no receive-ring writes while the codec reset was held, the SDRAM schedule must run on");
    end
    release_soft_reset("codec");
    writes_released = u_sdram.transmit_point_writes;
    wait_for_symbol(24, 0.0);
    read_counters(released);
    if (released.bits <= held_end.bits) begin
      fail("no decoded bits within three symbols after the codec reset ended");
    end
    finish_traffic();
    if (u_sdram.transmit_point_writes == writes_released) begin
      fail("no transmit-ring point writes after the codec reset ended");
    end
    check_end_outputs();
    check_outputs_follow(1, chip_symbol);
    check_receive_complete();
  endtask

  // SDRAM port reset: slots stop, the SDRAM is initialized again, slots resume at the next strobe
  task automatic run_reset_sdram();
    logic [15:0] status;
    int          held;
    int          resume;
    start_traffic();
    wait_for_symbol(5, 60000.0);
    u_spi.write_register(REG_CONTROL, CONTROL_SDRAM);
    #(200.0);
    u_sdram.hold_reset();
    u_sdram.transmit_check = 1'b0;
    u_sdram.receive_strict = 1'b0;
    held = chip_symbol;
    u_spi.read_register(REG_STATUS, status);
    if (status[STATUS_SDRAM_READY] !== 1'b0) begin
      fail("STATUS bit 1 (SDRAM ready) still set while the SDRAM port reset is held");
    end
    #(20000.0);
    u_spi.write_register(REG_CONTROL, 16'h0000);
    u_sdram.release_reset(u_spi.last_edge_time);
    write_check(REG_CONTROL, 16'h0000, "CONTROL in the first transfer after the SDRAM port reset");
    wait_sdram_ready(200000.0);
    resume = chip_symbol + 1;
    wait_for_symbol(u_demod.symbol_number + 1, 0.0);
    set_check(held + 1, resume, u_monitor.CHECK_LENGTH);
    set_check(resume + 1, run_length, u_monitor.CHECK_DATA);
    for (int number = held - 1; number <= resume - 2; number++) begin
      forget_receive_symbol(number);
    end
    #(30000.0);
    if (u_sdram.first_activate_time < u_demod.symbol_time) begin
      fail($sformatf("first ACTIVE after the SDRAM port reset at %0.1f us, before the next strobe at %0.1f us",
                     u_sdram.first_activate_time / 1000.0, u_demod.symbol_time / 1000.0));
    end
    if (u_sdram.first_activate_time < 0.0) begin
      fail("no ACTIVE within 30 us of the first strobe after the SDRAM port reset");
    end
    finish_traffic();
    check_outputs_follow(1, chip_symbol);
    check_receive_complete();
    if (u_monitor.data_checked == 0) begin
      fail("no output carriers compared");
    end
  endtask

  // rst_n in mid-traffic, then the memory BIST started during traffic
  task automatic run_chip_reset_bist();
    logic [15:0] status;
    logic [15:0] fail_map;
    int          symbols_before;
    int          resume;
    realtime     bist_start;
    start_traffic();
    wait_for_symbol(3, 60000.0);
    forget_receive_symbol(chip_symbol - 1);
    forget_receive_symbol(chip_symbol);
    check_outputs_follow(1, chip_symbol);
    chip_reset(1000.0);
    u_monitor.restart_numbering();
    program_chip();
    wait_sdram_ready(200000.0);

    // A transfer cut short has no effect
    u_spi.cut_transfer({1'b0, REG_CONTROL, 8'h00, 16'h0007}, 20);
    read_expect(REG_CONTROL, 16'h0000, "CONTROL after a transfer cut short");

    wait_for_symbol(9, 60000.0);
    check_outputs_follow(1, chip_symbol);
    symbols_before = u_monitor.symbols;
    u_spi.write_register(REG_BIST, 16'h0001);
    bist_start = u_spi.last_edge_time;
    #(200.0);
    carrier_accepting = 1'b0;
    u_sdram.transmit_check = 1'b0;
    u_sdram.receive_strict = 1'b0;
    forget_receive_symbol(chip_symbol - 1);
    forget_receive_symbol(chip_symbol);
    u_spi.read_register(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1) begin
      fail($sformatf("STATUS 0x%04h right after the BIST start, expected busy (bit 2)", status));
    end
    do begin
      #(10000.0);
      u_spi.read_register(REG_STATUS, status);
      if ($realtime - bist_start > 2.0e6) begin
        fail("BIST not done within 2 ms");
        break;
      end
    end while (!status[STATUS_BIST_DONE]);
    $display("oleander_tb: BIST done within %0.1f us", ($realtime - bist_start) / 1000.0);
    if (status[STATUS_BIST_BUSY] !== 1'b0) begin
      fail($sformatf("STATUS 0x%04h after the BIST, busy still set", status));
    end
    read_expect(REG_BIST_FAIL, 16'h0000, "BIST_FAIL");
    if (u_monitor.symbols != symbols_before) begin
      fail("output symbol sent while the BIST held the carrier logic in reset");
    end
    carrier_accepting = 1'b1;
    resume = chip_symbol + 1;
    set_check(resume, resume, u_monitor.CHECK_LENGTH);
    set_check(resume + 1, run_length, u_monitor.CHECK_DATA);
    finish_traffic();
    check_outputs_follow(resume, chip_symbol);
    check_receive_complete();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    errors = 0;
    chip_symbol = -1;
    carrier_accepting = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(0.1);
    case (test_name)
      "virus", "qpsk_half", "mixed", "uncorrectable", "tmcc_change", "guard_quarter", "qam16",
      "interleave_mix": case_name = test_name;
      default: case_name = "mixed";
    endcase
    load_case();

    // Reset runs end once recovery has been judged
    case (test_name)
      "reset_carrier": run_length = 13;
      "reset_sdram": run_length = 11;
      "reset_codec": run_length = 26;
      "chip_reset_bist": run_length = 13;
      default: ;
    endcase
    watchdog_limit = (real'(run_length) + 4.0) * real'(symbol_period) * CAR_PERIOD + 500000.0;
    case (test_name)
      "virus": run_virus();
      "qpsk_half", "mixed", "uncorrectable", "tmcc_change", "guard_quarter", "qam16", "interleave_mix":
        run_case();
      "reset_carrier": run_reset_carrier();
      "reset_codec": run_reset_codec();
      "reset_sdram": run_reset_sdram();
      "chip_reset_bist": run_chip_reset_bist();
      default: fail($sformatf("unknown run test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
