`timescale 1ns / 1ps

// Directed chip-level run of one case folder written by model/make_directed.py
module model_case_tb;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_MODE = 7'h02;
  localparam logic [6:0] REG_LAYER_A = 7'h03;
  localparam logic [6:0] REG_DELAY = 7'h06;
  localparam logic [6:0] REG_STATUS = 7'h07;
  localparam logic [6:0] REG_BITS_LO = 7'h10;
  localparam logic [6:0] REG_CLEAR = 7'h1F;

  localparam logic [31:0] FORMAT_TAG = 32'h4F4C0001;
  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime CAR_PERIOD = 30.76;
  localparam realtime CAR_PHASE = 4.17;
  localparam int CAPACITY = 1 << 19;
  localparam int PRELOAD_CAPACITY = 1 << 19;
  localparam int FRAME_SYMBOLS = 204;
  localparam int PARITY_FIRST = 122;
  localparam int TMCC_BASE = 32'h3FF000;

  // Extra words of the directed cases
  localparam int WORD_LOCK = 40;
  localparam int WORD_MISPLACED = 41;
  localparam int WORD_LOCK_FRAME = 42;
  localparam int WORD_BYTES_FIRST = 44;
  localparam int WORD_BYTES_COUNT = 47;
  localparam int WORD_BYTES_LOCK_FRAME = 50;
  localparam int WORD_FRAME_BYTES = 53;
  localparam int BYTES_CAPACITY = 1 << 17;

  string case_name;
  int    errors;

  logic        core_clk = 1'b0;
  logic        car_clk = 1'b0;
  logic        rst_n = 1'b1;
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
    #1;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(CAR_PHASE);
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

  demod_driver #(.CAPACITY(CAPACITY)) u_demod (
    .car_clk(car_clk), .car_in_data(car_in_data), .car_in_valid(car_in_valid),
    .car_in_tmcc(car_in_tmcc), .car_in_sym(car_in_sym)
  );

  int chip_symbol = -1;

  modulator_monitor #(.CAPACITY(CAPACITY)) u_monitor (
    .car_clk(car_clk), .car_out_point(car_out_point), .car_out_mod(car_out_mod),
    .car_out_valid(car_out_valid), .car_out_tmcc(car_out_tmcc), .car_out_sym(car_out_sym),
    .input_symbol(chip_symbol)
  );

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR model_case_tb at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + u_sdram.errors + u_spi.errors + u_monitor.errors;
  endfunction

  // ---------------------------------------------------------------------------
  // Case
  // ---------------------------------------------------------------------------

  logic [31:0] params [0:63];
  logic [39:0] preload_lines [0:PRELOAD_CAPACITY-1];
  logic [55:0] expect_tx_lines [0:8191];
  logic [8:0]  expected_bytes [0:BYTES_CAPACITY-1];
  int          byte_lines;

  int segment_data;
  int segment_tmcc;
  int data_carriers;
  int symbol_length;
  int symbol_period;
  int run_length;
  int delay;
  int start_symbol;
  int receive_rows;
  int layer_segments [3];
  int layer_modulation [3];
  int position_layer [0:4991];

  function automatic int interleave_position(input int j);
    return (j % 13) * segment_data + (13 * (j / 13 + j % 13)) % segment_data;
  endfunction

  function automatic int stream_index(input int position);
    return (position / segment_data) * (segment_data + segment_tmcc) + position % segment_data;
  endfunction

  function automatic int carrier_layer(input int j);
    if (j < layer_segments[0] * segment_data) return 0;
    if (j < (layer_segments[0] + layer_segments[1]) * segment_data) return 1;
    return 2;
  endfunction

  // Frame position of the output symbol after strobe n, which carries chip symbol n - D
  function automatic int output_position(input int n);
    return (start_symbol + n - delay) % FRAME_SYMBOLS;
  endfunction

  task automatic load_case();
    string folder;
    int    lines;
    folder = {"tests/cases/", case_name, "/"};
    for (int index = 0; index < 64; index++) params[index] = '0;
    $readmemh({folder, "params.mem"}, params);
    if (params[0] !== FORMAT_TAG) begin
      fail($sformatf("%sparams.mem: format tag 0x%08h, expected 0x%08h", folder, params[0], FORMAT_TAG));
      finish_run();
    end
    if (params[1] != 1) begin
      fail($sformatf("%sparams.mem: mode %0d, this bench runs mode 1 only", folder, params[1]));
      finish_run();
    end
    segment_data = 96;
    segment_tmcc = 1;
    data_carriers = 13 * segment_data;
    symbol_length = int'(params[7]);
    symbol_period = int'(params[6]);
    run_length = int'(params[8]);
    delay = int'(params[5]);
    start_symbol = int'(params[17]);
    receive_rows = int'(params[20]);
    for (int layer = 0; layer < 3; layer++) begin
      layer_segments[layer] = int'(params[2 + layer][3:0]);
      layer_modulation[layer] = int'(params[2 + layer][5:4]);
    end
    if (symbol_length != 13 * (segment_data + segment_tmcc) || params[9] != params[7] * params[8]
        || params[13] != params[7] * (params[8] - 1) || params[9] > CAPACITY) begin
      fail($sformatf("%sparams.mem: line counts do not fit a mode 1 run of %0d symbols", folder, run_length));
      finish_run();
    end

    u_demod.load({folder, "input.mem"}, int'(params[9]));
    u_monitor.load({folder, "expect_out.mem"}, int'(params[10]), int'(params[11]), int'(params[12]));
    for (int j = 0; j < data_carriers; j++) begin
      u_monitor.position_modulation[interleave_position(j)] = layer_modulation[carrier_layer(j)];
      u_sdram.carrier_modulation[j] = layer_modulation[carrier_layer(j)];
      position_layer[interleave_position(j)] = carrier_layer(j);
    end
    u_monitor.data_carriers = data_carriers;
    u_sdram.data_carriers = data_carriers;
    u_sdram.receive_rows = receive_rows;
    u_sdram.transmit_rows = int'(params[21]);

    lines = int'(params[14]);
    if (lines > PRELOAD_CAPACITY) begin
      fail($sformatf("preload.mem has %0d lines, more than %0d", lines, PRELOAD_CAPACITY));
      finish_run();
    end
    if (lines > 0) $readmemh({folder, "preload.mem"}, preload_lines, 0, lines - 1);
    for (int line = 0; line < lines; line++) u_sdram.memory[int'(preload_lines[line][38:16])] = preload_lines[line][15:0];

    lines = int'(params[15]);
    if (lines > 8192) begin
      fail($sformatf("expect_tx.mem has %0d lines, more than 8192", lines));
      finish_run();
    end
    if (lines > 0) $readmemh({folder, "expect_tx.mem"}, expect_tx_lines, 0, lines - 1);
    for (int line = 0; line < lines; line++) begin
      u_sdram.expect_write(int'(expect_tx_lines[line][54:32]), expect_tx_lines[line][31:16], expect_tx_lines[line][15:0]);
    end
    byte_lines = int'(params[WORD_BYTES_COUNT]) + int'(params[WORD_BYTES_COUNT + 1]) + int'(params[WORD_BYTES_COUNT + 2]);
    if (byte_lines > BYTES_CAPACITY) begin
      fail($sformatf("expect_bytes.mem has %0d lines, more than %0d", byte_lines, BYTES_CAPACITY));
      finish_run();
    end
    if (byte_lines > 0) $readmemh({folder, "expect_bytes.mem"}, expected_bytes, 0, byte_lines - 1);

    $display("model_case_tb: case %s, layers 0x%03h 0x%03h 0x%03h, D %0d, %0d symbols, symbol 0 at frame position %0d, lock on symbol %0d",
             case_name, params[2], params[3], params[4], delay, run_length, params[18], params[WORD_LOCK]);
  endtask

  // ---------------------------------------------------------------------------
  // Chip symbols and receive-ring writes
  // ---------------------------------------------------------------------------

  bit carrier_accepting = 1'b0;

  always @(u_demod.symbol_number) begin
    if (u_demod.symbol_number >= 0 && carrier_accepting) begin
      chip_symbol++;
      if (chip_symbol > 0) expect_receive(chip_symbol - 1);
    end
  end

  task automatic expect_receive(input int number);
    int base;
    base = u_demod.symbol_start[number];
    for (int j = 0; j < data_carriers; j++) begin
      u_sdram.expect_receive(j * receive_rows + number % receive_rows,
                             u_demod.carriers[base + stream_index(interleave_position(j))][15:0]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output tallies: data carriers by layer, TMCC phase by frame position
  // ---------------------------------------------------------------------------

  int out_symbol = -1;
  int out_position;
  int data_compared [3];
  int data_wrong [3];
  int first_checked [3];
  int last_wrong [3];
  logic seen_phase [int];

  always @(negedge car_clk) begin
    if (car_out_valid === 1'b1) begin
      if (car_out_sym) begin
        out_symbol = chip_symbol;
        out_position = 0;
      end
      if (out_symbol >= 1 && out_symbol <= run_length - 1 && out_position < symbol_length) begin
        logic [9:0] entry;
        entry = u_monitor.expected[(out_symbol - 1) * symbol_length + out_position];
        if (out_position < data_carriers && entry[9]) begin
          int layer;
          layer = position_layer[out_position];
          data_compared[layer]++;
          if (first_checked[layer] < 0) first_checked[layer] = out_symbol;
          if ({car_out_tmcc, car_out_mod, car_out_point} !== entry[8:0]) begin
            data_wrong[layer]++;
            last_wrong[layer] = out_symbol;
          end
        end
        if (out_position == data_carriers) seen_phase[out_symbol] = car_out_point[0];
      end
      out_position++;
    end
  end

  function automatic logic expected_phase(input int n);
    return u_monitor.expected[(n - 1) * symbol_length + data_carriers][0];
  endfunction

  function automatic bit phase_known(input int n);
    return n >= 1 && n <= run_length - 1 && u_monitor.expected[(n - 1) * symbol_length + data_carriers][9];
  endfunction

  // Ranges of frame positions: 0, 1 to 15 (sync word before B16), 16 to 121, 122 to 203 (parity)
  function automatic int position_range(input int position);
    if (position == 0) return 0;
    if (position < 16) return 1;
    if (position < PARITY_FIRST) return 2;
    return 3;
  endfunction

  int phase_compared [2][4];
  int phase_wrong [2][4];
  int step_compared [2][4];
  int step_wrong [2][4];

  // Absolute phase, and the step from the symbol before (the bit sent), apart for the frame
  // in which the lock is found (index 1) and the others (index 0)
  task automatic tally_tmcc();
    int lock_frame;
    lock_frame = int'(params[WORD_LOCK_FRAME]);
    for (int n = 1; n < run_length; n++) begin
      int frame_kind;
      int kind;
      if (!seen_phase.exists(n) || !phase_known(n)) continue;
      frame_kind = (n - delay >= lock_frame && n - delay < lock_frame + FRAME_SYMBOLS) ? 1 : 0;
      kind = position_range(output_position(n));
      phase_compared[frame_kind][kind]++;
      if (seen_phase[n] !== expected_phase(n)) phase_wrong[frame_kind][kind]++;
      if (kind != 0 && seen_phase.exists(n - 1) && phase_known(n - 1)) begin
        step_compared[frame_kind][kind]++;
        if ((seen_phase[n] ^ seen_phase[n - 1]) !== (expected_phase(n) ^ expected_phase(n - 1))) step_wrong[frame_kind][kind]++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Interleaved bytes from the outer codec to the re-encoder
  // ---------------------------------------------------------------------------

  // Bytes are placed in the model's section of their layer by frame and position, which
  // count from the frame in which the lock is found. Before the lock and just after it the
  // byte tags still hold n mod 204, so the comparison starts two strobes after the lock.
  int byte_compared [3];
  int byte_wrong [3];
  int byte_skipped [3];
  int byte_first_strobe [3];
  int byte_last_wrong [3];

  always @(posedge core_clk) begin
    if (byte_lines > 0 && chip_symbol >= int'(params[WORD_LOCK]) + 2 && dut.u_regen_core.byte_valid
        && dut.u_regen_core.byte_ready) begin
      int layer;
      int relative;
      logic [8:0] entry;
      layer = int'(dut.u_regen_core.byte_layer);
      relative = int'(params[WORD_BYTES_LOCK_FRAME + layer]) + int'(dut.u_regen_core.byte_frame) * int'(params[WORD_FRAME_BYTES + layer])
                 + int'(dut.u_regen_core.byte_position);
      if (relative < 0 || relative >= int'(params[WORD_BYTES_COUNT + layer])) begin
        byte_skipped[layer]++;
      end else begin
        entry = expected_bytes[int'(params[WORD_BYTES_FIRST + layer]) + relative];
        if (entry[8]) begin
          byte_compared[layer]++;
          if (byte_first_strobe[layer] < 0) byte_first_strobe[layer] = chip_symbol;
          if (dut.u_regen_core.byte_value !== entry[7:0]) begin
            byte_wrong[layer]++;
            byte_last_wrong[layer] = chip_symbol;
            if (byte_wrong[layer] <= 5) begin
              fail($sformatf("layer %c byte at frame %0d position %0d is 0x%02h, expected 0x%02h", 8'h41 + layer,
                             dut.u_regen_core.byte_frame, dut.u_regen_core.byte_position, dut.u_regen_core.byte_value, entry[7:0]));
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset, programming and counters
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

  // A first short pulse lets the reset synchronizers and the SDRAM clock divider leave
  // their initial state before the pulse that counts
  task automatic start_chip();
    logic [15:0] status;
    rst_n = 1'b0;
    #100;
    u_monitor.restart_numbering();
    u_monitor.armed = 1'b1;
    u_sdram.clock_reported = 1'b0;
    u_sdram.started = 1'b1;
    rst_n = 1'b1;
    #1000;
    rst_n = 1'b0;
    #50;
    u_sdram.hold_reset();
    #150;
    rst_n = 1'b1;
    u_sdram.release_reset($realtime);
    u_sdram.restart_receive();
    carrier_accepting = 1'b1;
    write_check(REG_MODE, params[1][15:0], "MODE");
    read_expect(REG_ID, 16'h0E1A, "ID");
    for (int layer = 0; layer < 3; layer++) begin
      write_check(REG_LAYER_A + 7'(layer), params[2 + layer][15:0], $sformatf("LAYER_%c", 8'h41 + layer));
    end
    write_check(REG_DELAY, params[5][15:0], "DELAY");
    u_spi.write_register(REG_CLEAR, 16'h0001);
    write_check(REG_CONTROL, 16'h0000, "CONTROL");
    do begin
      #5000;
      u_spi.read_register(REG_STATUS, status);
    end while (!status[1] && $realtime < 300000.0);
    if (!status[1] || !u_sdram.ready()) begin
      fail("SDRAM not ready within 300 us of reset");
      finish_run();
    end
  endtask

  longint counter [9];

  task automatic read_counters();
    logic [15:0] low;
    logic [15:0] high;
    u_spi.read_register(REG_BITS_LO, low);
    u_spi.read_register(REG_BITS_LO + 7'd1, high);
    counter[0] = longint'({high, low});
    u_spi.read_register(REG_BITS_LO + 7'd2, low);
    u_spi.read_register(REG_BITS_LO + 7'd3, high);
    counter[1] = longint'({high, low});
    for (int index = 2; index < 7; index++) begin
      u_spi.read_register(REG_BITS_LO + 7'(index + 2), low);
      counter[index] = longint'(low);
    end
    $display("model_case_tb: BITS %0d, BUSY %0d, PACKETS %0d, CORRECTED %0d, FAILED %0d, TMCC_ERRORS %0d, CARRIER_ERRORS %0d",
             counter[0], counter[1], counter[2], counter[3], counter[4], counter[5], counter[6]);
  endtask

  function automatic void check_range(input string name, input longint value, input longint least, input longint most);
    if (value < least || value > most) fail($sformatf("%s is %0d, expected %0d to %0d", name, value, least, most));
  endfunction

  task automatic check_counters();
    bit busy_fits;
    logic [15:0] status;
    check_range("BITS", counter[0], longint'(params[29]), longint'(params[30]));
    busy_fits = 1'b0;
    for (int scale = 1; scale <= 4; scale *= 2) begin
      if (counter[1] >= longint'(params[31]) * scale && counter[1] <= longint'(params[32]) * scale) busy_fits = 1'b1;
    end
    if (!busy_fits) fail($sformatf("BUSY is %0d, expected %0d to %0d trellis steps times 1, 2 or 4", counter[1], params[31], params[32]));
    check_range("PACKETS", counter[2], longint'(params[22]), longint'(params[23]));
    check_range("CORRECTED", counter[3], longint'(params[24]), longint'(params[25]));
    check_range("FAILED", counter[4], longint'(params[26]), longint'(params[27]));
    if (params[28] != 32'hFFFFFFFF && counter[3] != longint'(params[28]) * (counter[2] - counter[4])) begin
      fail($sformatf("CORRECTED %0d is not %0d x (PACKETS %0d - FAILED %0d)", counter[3], params[28], counter[2], counter[4]));
    end
    check_range("TMCC_ERRORS", counter[5], longint'(params[33]), longint'(params[33]));
    check_range("CARRIER_ERRORS", counter[6], longint'(params[34]), longint'(params[34]));
    u_spi.read_register(REG_STATUS, status);
    if (status[0] !== params[35][0]) fail($sformatf("STATUS bit 0 (TMCC locked) is %b, expected %b", status[0], params[35][0]));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    string names [4];
    string frames [2];
    names = '{"position 0", "positions 1-15", "positions 16-121", "positions 122-203"};
    frames = '{"other", "lock"};
    u_sdram.summary();
    u_monitor.summary();
    for (int layer = 0; layer < 3; layer++) begin
      if (layer_segments[layer] > 0) begin
        $display("model_case_tb: layer %c data carriers compared %0d, wrong %0d, first compared after strobe %0d, last wrong after strobe %0d",
                 8'h41 + layer, data_compared[layer], data_wrong[layer], first_checked[layer], last_wrong[layer]);
      end
    end
    for (int layer = 0; layer < 3; layer++) begin
      if (byte_lines > 0 && layer_segments[layer] > 0) begin
        $display("model_case_tb: layer %c interleaved bytes compared %0d, wrong %0d, first compared at strobe %0d, last wrong at strobe %0d, %0d outside the model's section",
                 8'h41 + layer, byte_compared[layer], byte_wrong[layer], byte_first_strobe[layer], byte_last_wrong[layer],
                 byte_skipped[layer]);
      end
    end
    for (int frame_kind = 0; frame_kind < 2; frame_kind++) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (phase_compared[frame_kind][kind] > 0 || step_compared[frame_kind][kind] > 0) begin
          $display("model_case_tb: TMCC %s frame, %s: phase compared %0d, wrong %0d; steps compared %0d, wrong %0d",
                   frames[frame_kind], names[kind], phase_compared[frame_kind][kind], phase_wrong[frame_kind][kind],
                   step_compared[frame_kind][kind], step_wrong[frame_kind][kind]);
        end
      end
    end
    $display("model_case_tb: %0d SPI transfers, %0.1f us simulated", u_spi.transfers, $realtime / 1000.0);
    if (total_errors() == 0) begin
      $display("DIRECTED PASS %s", case_name);
    end else begin
      $display("DIRECTED FAIL %s: %0d errors (bench %0d, sdram %0d, spi %0d, monitor %0d)", case_name, total_errors(),
               errors, u_sdram.errors, u_spi.errors, u_monitor.errors);
    end
    $finish;
  endtask

  realtime watchdog_limit = 1.0e9;

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog, the run did not end by %0.1f us", watchdog_limit / 1000.0));
        finish_run();
      end
    end
  end

  initial begin
    errors = 0;
    for (int layer = 0; layer < 3; layer++) begin
      first_checked[layer] = -1;
      last_wrong[layer] = -1;
      byte_first_strobe[layer] = -1;
      byte_last_wrong[layer] = -1;
    end
    if (!$value$plusargs("case=%s", case_name)) case_name = "directed_w4";
    #0.1;
    load_case();
    watchdog_limit = (real'(run_length) + 4.0) * real'(symbol_period) * CAR_PERIOD + 500000.0;
    start_chip();
    fork
      u_demod.send(0, run_length, symbol_length, symbol_period);
    join_none

    // Counters one period after the last strobe, when its output symbol has left
    while (u_demod.symbol_number < run_length - 1) @(u_demod.symbol_number);
    #(real'(symbol_period) * CAR_PERIOD);
    read_counters();
    check_counters();

    if (u_monitor.symbols_checked != run_length - 1) begin
      fail($sformatf("%0d output symbols compared in full, expected %0d", u_monitor.symbols_checked, run_length - 1));
    end
    if (u_monitor.data_checked != int'(params[36]) || u_monitor.tmcc_checked != int'(params[37])) begin
      fail($sformatf("%0d data and %0d TMCC carriers compared, the case flags %0d and %0d", u_monitor.data_checked,
                     u_monitor.tmcc_checked, params[36], params[37]));
    end
    if (u_monitor.output_after(0)) fail("output symbol after the first strobe");

    // The last symbol is written to the receive ring during a period that the run does not send
    u_sdram.ignore_receive_row((run_length - 1) % receive_rows);
    if (u_sdram.receive_pending() != 0) fail($sformatf("%0d receive-ring writes never made", u_sdram.receive_pending()));
    for (int symbol = 0; symbol <= run_length - 3; symbol++) begin
      if (!u_sdram.transmit_written((TMCC_BASE + symbol % 4096) | (1 << 22))) begin
        fail($sformatf("TMCC-ring word of symbol %0d not written as expected", symbol));
      end
    end
    for (int layer = 0; layer < 3; layer++) begin
      if (byte_lines > 0 && params[WORD_BYTES_COUNT + layer] != 0 && byte_compared[layer] == 0) begin
        fail($sformatf("no interleaved byte of layer %c compared", 8'h41 + layer));
      end
    end
    tally_tmcc();
    finish_run();
  end

endmodule
