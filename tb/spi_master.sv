`timescale 1ns / 1ps

// SPI host: 32-bit transfers, MOSI set before and MISO sampled at each rising SCLK edge
module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam realtime HALF_PERIOD = 25.0;
  localparam realtime DESELECT_TIME = 100.0;

  int errors;
  int transfers;
  realtime last_deselect;
  realtime last_edge_time;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR spi_master at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    errors = 0;
    transfers = 0;
    last_deselect = 0.0;
    last_edge_time = 0.0;
  end

  // One transfer; response holds the 32 bits seen on MISO
  task automatic transfer(input logic [31:0] command, output logic [31:0] response);
    if ($realtime - last_deselect < DESELECT_TIME) begin
      #(DESELECT_TIME - ($realtime - last_deselect));
    end
    spi_cs_n = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      spi_mosi = command[bit_index];
      #(HALF_PERIOD);
      response[bit_index] = spi_miso;
      if ($isunknown(spi_miso)) begin
        fail($sformatf("spi_miso unknown at bit %0d of transfer 0x%08h", bit_index, command));
      end
      spi_sclk = 1'b1;
      last_edge_time = $realtime;
      #(HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    #(HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    last_deselect = $realtime;
    transfers++;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [31:0] response;
    transfer({1'b0, address, 8'h00, value}, response);
  endtask

  // The bits sampled at edges 17 to 32 hold the register; edges 9 to 16 are the turnaround
  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    logic [31:0] response;
    transfer({1'b1, address, 8'h00, 16'h0000}, response);
    if (response[23:16] !== 8'h00) begin
      fail($sformatf("spi_miso 0x%02h during the turnaround of a read of 0x%02h", response[23:16], address));
    end
    value = response[15:0];
  endtask

  // A transfer cut short after some bits, which must have no effect
  task automatic cut_transfer(input logic [31:0] command, input int bit_count);
    if ($realtime - last_deselect < DESELECT_TIME) begin
      #(DESELECT_TIME - ($realtime - last_deselect));
    end
    spi_cs_n = 1'b0;
    for (int bit_index = 31; bit_index > 31 - bit_count; bit_index--) begin
      spi_mosi = command[bit_index];
      #(HALF_PERIOD);
      spi_sclk = 1'b1;
      #(HALF_PERIOD);
      spi_sclk = 1'b0;
    end
    #(HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    last_deselect = $realtime;
  endtask

endmodule
