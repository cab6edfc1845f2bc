`timescale 1ns / 1ps

// Scan shift through the six chains of the scan netlist
module scan_shift_tb;

  localparam int CHAINS = 6;
  localparam int MAX_CYCLES = 65536;

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        car_clk;
  logic [15:0] car_in_data;
  logic        car_in_valid;
  logic        car_in_tmcc;
  logic        car_in_sym;
  wire  [5:0]  car_out_point;
  wire  [1:0]  car_out_mod;
  wire         car_out_valid;
  wire         car_out_tmcc;
  wire         car_out_sym;
  wire         sdr_clk;
  wire         sdr_cs_n;
  wire         sdr_ras_n;
  wire         sdr_cas_n;
  wire         sdr_we_n;
  wire  [1:0]  sdr_ba;
  wire  [11:0] sdr_addr;
  wire  [1:0]  sdr_dqm;
  wire  [15:0] sdr_dq;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;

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

  int length [CHAINS];
  int span;
  int cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // 0011 repeated, a chain's own phase, then a walking one at a chain's own cycle
  function automatic logic scan_bit(input int chain, input int cycle);
    if (cycle < span) begin
      return ((cycle + chain) % 4) >= 2;
    end
    return cycle == span + 1 + 3 * chain;
  endfunction

  // Delay at which the output repeats the input, or -1
  function automatic int measured_delay(input int chain);
    for (int delay = 1; delay < cycles - span; delay++) begin
      int matched = 1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
          matched = 0;
          break;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;

    length = '{default: 0};
    void'($value$plusargs("length0=%d", length[0]));
    void'($value$plusargs("length1=%d", length[1]));
    void'($value$plusargs("length2=%d", length[2]));
    void'($value$plusargs("length3=%d", length[3]));
    void'($value$plusargs("length4=%d", length[4]));
    void'($value$plusargs("length5=%d", length[5]));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    span = longest + 8;
    cycles = 2 * span + 3 * CHAINS + 8;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Shift mode: every domain on core_clk at 20 MHz
    core_clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    car_clk = 1'b0;
    car_in_data = 16'h0000;
    car_in_valid = 1'b0;
    car_in_tmcc = 1'b0;
    car_in_sym = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;

    // Inputs change and outputs are read while the clock is low
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = scan_bit(chain, cycle);
      end
      car_in_data[CHAINS-1:0] = sent[cycle];
      #15;
      seen[cycle] = car_out_point[CHAINS-1:0];
      #5;
      core_clk = 1'b1;
      #25;
      core_clk = 1'b0;
      #5;
    end

    // Each output is its input delayed by the chain length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - length[chain]][chain]) begin
          wrong++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d: length %0d, %0d cycles shifted, output matches", chain, length[chain], cycles);
      end else begin
        failures++;
        $display("SCAN chain %0d: length %0d, %0d of %0d bits wrong, first at cycle %0d (expected %b, got %b); output follows input at a delay of %0d",
                 chain, length[chain], wrong, cycles - length[chain], first,
                 sent[first - length[chain]][chain], seen[first][chain], measured_delay(chain));
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chain(s)", failures);
    end
    $finish;
  end

endmodule
