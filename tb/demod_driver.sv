`timescale 1ns / 1ps

// Demodulator stand-in: each symbol's carriers as one burst at the start of its period
module demod_driver #(
  parameter int CAPACITY = 1 << 18
) (
  input  logic        car_clk,
  output logic [15:0] car_in_data,
  output logic        car_in_valid,
  output logic        car_in_tmcc,
  output logic        car_in_sym
);

  // Inputs change 3 ns after the rising edge, inside the 2 ns hold and 13.8 ns setup budget
  localparam realtime LAUNCH_DELAY = 3.0;
  localparam realtime CAR_PERIOD = 30.76;

  logic [16:0] carriers [0:CAPACITY-1];

  // Symbol number and start time of the last burst, and the start time and first vector of
  // every burst
  int      symbol_number;
  realtime symbol_time;
  realtime start_time [int];
  int      symbol_start [int];
  bit      running;

  initial begin
    car_in_data = '0;
    car_in_valid = 1'b0;
    car_in_tmcc = 1'b0;
    car_in_sym = 1'b0;
    symbol_number = -1;
    symbol_time = 0.0;
    running = 1'b0;
  end


  task automatic load(input string file_name, input int lines);
    for (int index = 0; index < lines; index++) begin
      carriers[index] = '0;
    end
    $readmemh(file_name, carriers, 0, lines - 1);
  endtask

  task automatic launch(input logic [16:0] carrier, input logic valid, input logic first);
    @(posedge car_clk);
    #(LAUNCH_DELAY);
    car_in_data = carrier[15:0];
    car_in_tmcc = valid & carrier[16];
    car_in_valid = valid;
    car_in_sym = first;
  endtask

  // Symbols first .. first + count - 1 of the vectors, one each period
  task automatic send(input int first, input int count, input int length, input int period);
    running = 1'b1;
    for (int symbol = first; symbol < first + count; symbol++) begin
      send_symbol(symbol, symbol * length, length, period);
    end
    running = 1'b0;
  endtask

  // One symbol from the vectors at start, then idle to the end of its period
  task automatic send_symbol(input int number, input int start, input int length, input int period);
    for (int index = 0; index < length; index++) begin
      launch(carriers[start + index], 1'b1, index == 0);
      if (index == 0) begin
        symbol_time = $realtime;
        start_time[number] = $realtime;
        symbol_start[number] = start;
        symbol_number = number;
      end
    end
    launch('0, 1'b0, 1'b0);

    // Idle to the end of the period in one wait; the next launch realigns to the edge
    #((real'(period - length) - 0.5) * CAR_PERIOD);
  endtask

endmodule
