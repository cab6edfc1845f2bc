// Clock roots, test clock selection and the chip's resets.
// The SDRAM clock is core_clk divided by two, and every clock but core_clk passes a test
// mux that puts it on core_clk in test_mode. Each domain releases rst_n through its own
// synchronizer, and the soft resets and the BIST busy flag are registered in core_clk.
module clock_reset (
  input  logic core_clk_pad,
  input  logic car_clk_pad,
  input  logic spi_sclk_pad,
  input  logic rst_n_pad,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic carrier_reset,
  input  logic codec_reset,
  input  logic sdram_reset,
  input  logic bist_busy,
  output logic core_clk,
  output logic sdram_clk,
  output logic car_clk,
  output logic spi_clk,
  output logic sdr_clk,
  output logic core_rst_n,
  output logic carrier_rst_n,
  output logic carrier_car_rst_n,
  output logic codec_rst_n,
  output logic stream_rst_n,
  output logic sdram_rst_n,
  output logic spi_cs_rst_n
);

  assign core_clk = core_clk_pad;

  // Core reset
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n_pad),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // SDRAM clock: divide by two, then the buffer that holds the generated clock
  logic sdram_divider;
  logic sdram_divided_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sdram_divider <= 1'b0;
    end else begin
      sdram_divider <= ~sdram_divider;
    end
  end

  clock_buffer u_sdram_clock_buffer (
    .clock_in(sdram_divider),
    .clock_out(sdram_divided_clk)
  );

  clock_mux u_sdram_clock_mux (
    .functional_clock(sdram_divided_clk),
    .test_clock(core_clk),
    .test_mode(test_mode),
    .clock(sdram_clk)
  );

  assign sdr_clk = sdram_clk;

  // Carrier and SPI clocks
  clock_mux u_car_clock_mux (
    .functional_clock(car_clk_pad),
    .test_clock(core_clk),
    .test_mode(test_mode),
    .clock(car_clk)
  );

  clock_mux u_spi_clock_mux (
    .functional_clock(spi_sclk_pad),
    .test_clock(core_clk),
    .test_mode(test_mode),
    .clock(spi_clk)
  );

  // Soft resets and BIST hold, registered in core_clk
  logic carrier_rst_q;
  logic codec_rst_q;
  logic stream_rst_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carrier_rst_q <= 1'b0;
      codec_rst_q <= 1'b0;
      stream_rst_q <= 1'b0;
    end else begin
      carrier_rst_q <= ~carrier_reset & ~bist_busy;
      codec_rst_q <= ~codec_reset & ~bist_busy;
      stream_rst_q <= ~bist_busy;
    end
  end

  // Scan bypass, so that the reset pad reaches every flip-flop
  assign carrier_rst_n = test_mode ? rst_n_pad : carrier_rst_q;
  assign codec_rst_n = test_mode ? rst_n_pad : codec_rst_q;
  assign stream_rst_n = test_mode ? rst_n_pad : stream_rst_q;

  // Carrier side of the carrier reset
  reset_sync u_carrier_reset_sync (
    .clk(car_clk),
    .rst_n_in(carrier_rst_n),
    .test_mode(test_mode),
    .rst_n_out(carrier_car_rst_n)
  );

  // SDRAM port reset: rst_n released in sdram_clk, then the soft reset
  logic sdram_base_rst_n;
  logic sdram_rst_q;

  reset_sync u_sdram_reset_sync (
    .clk(sdram_clk),
    .rst_n_in(rst_n_pad),
    .test_mode(test_mode),
    .rst_n_out(sdram_base_rst_n)
  );

  always_ff @(posedge sdram_clk or negedge sdram_base_rst_n) begin
    if (!sdram_base_rst_n) begin
      sdram_rst_q <= 1'b0;
    end else begin
      sdram_rst_q <= ~sdram_reset;
    end
  end

  assign sdram_rst_n = test_mode ? rst_n_pad : sdram_rst_q;

  // SPI shift logic is held in reset between transfers
  assign spi_cs_rst_n = test_mode ? rst_n_pad : ~spi_cs_n;

endmodule
