`timescale 1ns / 1ps

// Modulator stand-in: collects output symbols and compares them with the expected ones
module modulator_monitor #(
  parameter int CAPACITY = 1 << 18
) (
  input  logic       car_clk,
  input  logic [5:0] car_out_point,
  input  logic [1:0] car_out_mod,
  input  logic       car_out_valid,
  input  logic       car_out_tmcc,
  input  logic       car_out_sym,
  input  int         input_symbol
);

  // How an output symbol is judged
  localparam int CHECK_FULL = 0;
  localparam int CHECK_DATA = 1;
  localparam int CHECK_FORM = 2;
  localparam int CHECK_LENGTH = 3;
  localparam int CHECK_CUT = 4;

  // Entry: [9] check, [8] TMCC carrier, [7:6] modulation, [5:0] point
  logic [9:0] expected [0:CAPACITY-1];

  int expected_first;
  int expected_count;
  int length;
  int data_carriers;
  int position_modulation [0:4991];
  int symbol_check [int];

  int errors;
  int symbols;
  int symbols_checked;
  int symbols_clean;
  int data_checked;
  int tmcc_checked;
  int tmcc_steps_checked;
  int mismatches;

  // Current symbol
  int      symbol_number;
  int      position;
  int      symbol_mismatches;
  int      check;
  bit      in_symbol;
  bit      closed;
  int      last_symbol_number;
  logic    tmcc_phase;
  logic    tmcc_expected;
  bit      tmcc_seen;
  bit      tmcc_known;

  // TMCC phase of each output symbol, seen and expected, for the relative check
  logic    seen_phase [int];
  logic    expected_phase [int];

  // Output symbols started, by the input strobe they follow, and the latest start
  realtime start_time [int];
  realtime last_start;

  // The bench arms the monitor once rst_n has acted, since a gate-level start
  // leaves the outputs at random values until then
  bit armed = 1'b0;

  function automatic void fail(input string text);
    if (!armed) begin
      return;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR modulator_monitor at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  bit dump;

  initial begin
    dump = $test$plusargs("dump_output");
    expected_first = 0;
    expected_count = 0;
    length = 0;
    data_carriers = 0;
    errors = 0;
    symbols = 0;
    symbols_checked = 0;
    symbols_clean = 0;
    data_checked = 0;
    tmcc_checked = 0;
    tmcc_steps_checked = 0;
    mismatches = 0;
    symbol_number = -1;
    position = 0;
    symbol_mismatches = 0;
    check = CHECK_FULL;
    in_symbol = 1'b0;
    closed = 1'b1;
    last_symbol_number = -1000;
    tmcc_phase = 1'b0;
    tmcc_expected = 1'b0;
    tmcc_seen = 1'b0;
    tmcc_known = 1'b0;
    last_start = -1.0;
  end

  task automatic load(input string file_name, input int first, input int count, input int symbol_length);
    for (int index = 0; index < count * symbol_length; index++) begin
      expected[index] = '0;
    end
    $readmemh(file_name, expected, 0, count * symbol_length - 1);
    expected_first = first;
    expected_count = count;
    length = symbol_length;
  endtask

  // Carriers with the check flag in the expected symbols after strobes first to last
  function automatic int flagged(input int first, input int last, input bit tmcc);
    int total;
    total = 0;
    for (int number = first; number <= last; number++) begin
      if (symbol_expected(number)) begin
        for (int index = 0; index < length; index++) begin
          if (expected[(number - expected_first) * length + index][9]
              && expected[(number - expected_first) * length + index][8] == tmcc) begin
            total++;
          end
        end
      end
    end
    return total;
  endfunction

  function automatic bit symbol_expected(input int number);
    return number >= expected_first && number < expected_first + expected_count;
  endfunction

  task automatic close_symbol();
    if (!in_symbol || closed) begin
      return;
    end
    closed = 1'b1;
    if (position != length && check != CHECK_CUT) begin
      fail($sformatf("output symbol after input %0d has %0d carriers, expected %0d",
                     symbol_number, position, length));
    end
    if (tmcc_seen) begin
      seen_phase[symbol_number] = tmcc_phase;
      if (tmcc_known) begin
        expected_phase[symbol_number] = tmcc_expected;
      end
    end

    // TMCC phase steps against the expected ones where the absolute phase is not judged
    if ((check == CHECK_DATA || check == CHECK_FULL) && seen_phase.exists(symbol_number) && seen_phase.exists(symbol_number - 1)
        && expected_phase.exists(symbol_number) && expected_phase.exists(symbol_number - 1)) begin
      tmcc_steps_checked++;
      if ((seen_phase[symbol_number] ^ seen_phase[symbol_number - 1])
          !== (expected_phase[symbol_number] ^ expected_phase[symbol_number - 1])) begin
        mismatches++;
        fail($sformatf("TMCC phase step into output symbol after input %0d is %b, expected %b", symbol_number,
                       seen_phase[symbol_number] ^ seen_phase[symbol_number - 1],
                       expected_phase[symbol_number] ^ expected_phase[symbol_number - 1]));
      end
    end
    if (symbol_expected(symbol_number) && check == CHECK_FULL) begin
      symbols_checked++;
      if (symbol_mismatches == 0 && position == length) begin
        symbols_clean++;
      end
    end
  endtask

  task automatic carrier(input logic [8:0] seen);
    logic [9:0] entry;
    bit         is_tmcc;
    int         modulation;
    is_tmcc = position >= data_carriers;

    // Form of every carrier
    if (check != CHECK_LENGTH && check != CHECK_CUT) begin
      if (is_tmcc) begin
        if (seen[8:1] !== 8'b1_00_00000) begin
          fail($sformatf("output symbol after input %0d carrier %0d: TMCC carrier reads tmcc %b mod %0d point 0x%02h",
                         symbol_number, position, seen[8], seen[7:6], seen[5:0]));
        end else if (tmcc_seen && seen[0] !== tmcc_phase) begin
          fail($sformatf("output symbol after input %0d carrier %0d: TMCC phase %b differs from %b of the first",
                         symbol_number, position, seen[0], tmcc_phase));
        end
        if (!tmcc_seen) begin
          tmcc_seen = 1'b1;
          tmcc_phase = seen[0];
        end
      end else begin
        modulation = position_modulation[position];
        if (seen[8] !== 1'b0 || int'(seen[7:6]) != modulation
            || (modulation == 1 && seen[5:2] != 0) || (modulation == 2 && seen[5:4] != 0)) begin
          fail($sformatf("output symbol after input %0d carrier %0d: tmcc %b mod %0d point 0x%02h, the layer has mod %0d",
                         symbol_number, position, seen[8], seen[7:6], seen[5:0], modulation));
        end
      end
    end

    // Values against the model
    if (symbol_expected(symbol_number) && (check == CHECK_FULL || check == CHECK_DATA || check == CHECK_CUT)) begin
      entry = expected[(symbol_number - expected_first) * length + position];
      if (entry[9] && is_tmcc && !tmcc_known) begin
        tmcc_known = 1'b1;
        tmcc_expected = entry[0];
      end
      if (entry[9] && (check == CHECK_FULL || (check == CHECK_DATA && !is_tmcc) || (check == CHECK_CUT && !is_tmcc))) begin
        if (is_tmcc) begin
          tmcc_checked++;
        end else begin
          data_checked++;
        end
        if (seen !== entry[8:0]) begin
          mismatches++;
          symbol_mismatches++;
          fail($sformatf("output symbol after input %0d carrier %0d: expected tmcc %0d mod %0d point 0x%02h, got tmcc %0d mod %0d point 0x%02h",
                         symbol_number, position, entry[8], entry[7:6], entry[5:0], seen[8], seen[7:6], seen[5:0]));
        end
      end
    end
  endtask

  // Outputs are sampled mid-cycle, after the 12.3 ns output budget
  always @(negedge car_clk) begin
    if ($isunknown({car_out_valid, car_out_sym})) begin
      fail("car_out_valid or car_out_sym unknown");
    end else if (car_out_sym && !car_out_valid) begin
      fail("car_out_sym without car_out_valid");
    end else if (car_out_valid) begin
      if (car_out_sym) begin
        close_symbol();
        symbols++;
        symbol_number = input_symbol;
        if (symbol_number == last_symbol_number) begin
          fail($sformatf("two output symbols after input %0d", symbol_number));
        end
        last_symbol_number = symbol_number;
        position = 0;
        symbol_mismatches = 0;
        check = symbol_check.exists(symbol_number) ? symbol_check[symbol_number] : CHECK_FULL;
        in_symbol = 1'b1;
        closed = 1'b0;
        tmcc_seen = 1'b0;
        tmcc_known = 1'b0;
        start_time[symbol_number] = $realtime;
        last_start = $realtime;
      end
      if (!in_symbol) begin
        fail("car_out_valid before the first car_out_sym");
      end else if (position >= length) begin
        if (position == length) begin
          fail($sformatf("output symbol after input %0d longer than %0d carriers", symbol_number, length));
        end
        position++;
      end else begin
        if ($isunknown({car_out_tmcc, car_out_mod, car_out_point})) begin
          fail($sformatf("output symbol after input %0d carrier %0d unknown", symbol_number, position));
        end
        if (dump) begin
          $display("OUT %0d %0d %03h", symbol_number, position, {car_out_tmcc, car_out_mod, car_out_point});
        end
        carrier({car_out_tmcc, car_out_mod, car_out_point});
        position++;
        if (position == length) begin
          close_symbol();
        end
      end
    end
  end

  function automatic bit output_after(input int number);
    return start_time.exists(number);
  endfunction

  // The TMCC phase of a symbol that a reset cut is not a reference for the next one
  task automatic forget_phase(input int number);
    seen_phase.delete(number);
    expected_phase.delete(number);
  endtask

  // rst_n restarts the chip's symbol count
  task automatic restart_numbering();
    close_symbol();
    in_symbol = 1'b0;
    last_symbol_number = -1000;
    symbol_check.delete();
    seen_phase.delete();
    expected_phase.delete();
    start_time.delete();
  endtask

  task automatic summary();
    $display("modulator_monitor: %0d output symbols, %0d compared in full, %0d clean, %0d data and %0d TMCC carriers compared, %0d TMCC phase steps, %0d mismatches",
             symbols, symbols_checked, symbols_clean, data_checked, tmcc_checked, tmcc_steps_checked, mismatches);
  endtask

endmodule
