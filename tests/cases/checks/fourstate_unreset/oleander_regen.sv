// Stand-in for the chip whose car_out_valid register has no reset
module oleander_regen (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        car_clk,
  input  logic [15:0] car_in_data,
  input  logic        car_in_valid,
  input  logic        car_in_tmcc,
  input  logic        car_in_sym,
  output logic [5:0]  car_out_point,
  output logic [1:0]  car_out_mod,
  output logic        car_out_valid,
  output logic        car_out_tmcc,
  output logic        car_out_sym,
  output logic        sdr_clk,
  output logic        sdr_cs_n,
  output logic        sdr_ras_n,
  output logic        sdr_cas_n,
  output logic        sdr_we_n,
  output logic [1:0]  sdr_ba,
  output logic [11:0] sdr_addr,
  output logic [1:0]  sdr_dqm,
  inout  wire  [15:0] sdr_dq,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  logic [15:0] pad_sdr_dq_enable;
  logic        valid_q;
  logic        strobe_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
    end else begin
      strobe_q <= car_in_sym;
    end
  end

  always_ff @(posedge core_clk) begin
    valid_q <= valid_q | car_in_valid;
  end

  assign pad_sdr_dq_enable = '0;
  assign car_out_point = '0;
  assign car_out_mod = '0;
  assign car_out_valid = valid_q;
  assign car_out_tmcc = 1'b0;
  assign car_out_sym = strobe_q;
  assign sdr_clk = 1'b0;
  assign sdr_cs_n = 1'b1;
  assign sdr_ras_n = 1'b1;
  assign sdr_cas_n = 1'b1;
  assign sdr_we_n = 1'b1;
  assign sdr_ba = '0;
  assign sdr_addr = '0;
  assign sdr_dqm = '1;
  assign spi_miso = 1'b0;

endmodule
