`timescale 1ns / 1ps

// Four-state start of the chip: no control output unknown once reset has acted
module fourstate_tb;

  localparam realtime CORE_HALF = 8.333 / 2.0;
  localparam realtime CAR_HALF = 30.76 / 2.0;
  localparam realtime SPI_HALF = 50.0 / 2.0;

  realtime reset_ns;
  realtime check_ns;
  realtime stop_ns;

  logic        core_clk;
  logic        car_clk;
  logic        spi_sclk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] car_in_data;
  logic        car_in_valid;
  logic        car_in_tmcc;
  logic        car_in_sym;
  logic        spi_cs_n;
  logic        spi_mosi;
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
  wire         spi_miso;

  // The SDRAM drives its data pins only in a read, so an idle bus reads low
  assign (weak0, weak1) sdr_dq = 16'h0000;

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

  // Clocks at their own rates, out of phase with each other
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    car_clk = 1'b0;
    #1.3;
    forever #(CAR_HALF) car_clk = ~car_clk;
  end


  // Idle inputs
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    car_in_data = 16'h0000;
    car_in_valid = 1'b0;
    car_in_tmcc = 1'b0;
    car_in_sym = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // Control outputs under check. spi_miso counts only while spi_cs_n is low,
  // and sdr_dq by the output enables of its pads.
  localparam int CONTROLS = 12;

  logic [CONTROLS-1:0] control;
  logic                miso_seen;
  logic                dq_enable_seen;

  assign miso_seen = spi_cs_n ? 1'b0 : spi_miso;
  assign dq_enable_seen = ^dut.pad_sdr_dq_enable;

  assign control = {car_out_valid, car_out_sym, car_out_tmcc, sdr_cs_n, sdr_ras_n, sdr_cas_n,
                    sdr_we_n, sdr_dqm, sdr_clk, miso_seen, dq_enable_seen};

  function automatic string control_name(input int index);
    case (index)
      11: control_name = "car_out_valid";
      10: control_name = "car_out_sym";
      9: control_name = "car_out_tmcc";
      8: control_name = "sdr_cs_n";
      7: control_name = "sdr_ras_n";
      6: control_name = "sdr_cas_n";
      5: control_name = "sdr_we_n";
      4: control_name = "sdr_dqm[1]";
      3: control_name = "sdr_dqm[0]";
      2: control_name = "sdr_clk";
      1: control_name = "spi_miso";
      default: control_name = "sdr_dq output enable";
    endcase
  endfunction

  // One SPI read of register 0, MOSI driven on the falling edge
  task automatic spi_read();
    logic [31:0] command;
    logic [15:0] value;
    command = 32'h8000_0000;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      spi_mosi = command[bit_index];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if (bit_index < 16) begin
        value[bit_index] = spi_miso;
      end
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    $display("spi read of register 0 gave %h", value);
  endtask

  // Each signal is reported at its first unknown value
  logic                checking;
  logic [CONTROLS-1:0] reported;

  task automatic check_controls();
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (!reported[index] && (control[index] === 1'bx || control[index] === 1'bz)) begin
        reported[index] = 1'b1;
        $display("FOURSTATE FAIL: %s is %b at %0.3f ns, %0.3f ns after rst_n rose",
                 control_name(index), control[index], $realtime, $realtime - reset_ns);
      end
    end
  endtask

  always @(control) begin
    if (checking) begin
      check_controls();
    end
  end

  // Reset, then the check window
  initial begin
    checking = 1'b0;
    reported = '0;
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 500.0;
    end
    if (!$value$plusargs("check_ns=%f", check_ns)) begin
      check_ns = 3000.0;
    end
    if (!$value$plusargs("stop_ns=%f", stop_ns)) begin
      stop_ns = 130000.0;
    end

    #(reset_ns);
    rst_n = 1'b1;
    #(check_ns);
    $display("checking from %0.3f ns to %0.3f ns", $realtime, stop_ns);
    checking = 1'b1;
    check_controls();
    spi_read();
    #(stop_ns - $realtime);

    if (|reported) begin
      $display("FOURSTATE FAIL");
    end else begin
      $display("data outputs at the end: car_out_point %b car_out_mod %b sdr_ba %b sdr_addr %b sdr_dq %b",
               car_out_point, car_out_mod, sdr_ba, sdr_addr, sdr_dq);
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
