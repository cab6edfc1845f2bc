// Oleander-REGEN chip: the pad ring around regen_core
module oleander_regen (
  // Clock, reset and test
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Carrier input
  input  logic        car_clk,
  input  logic [15:0] car_in_data,
  input  logic        car_in_valid,
  input  logic        car_in_tmcc,
  input  logic        car_in_sym,

  // Carrier output
  output logic [5:0]  car_out_point,
  output logic [1:0]  car_out_mod,
  output logic        car_out_valid,
  output logic        car_out_tmcc,
  output logic        car_out_sym,

  // SDRAM
  output logic        sdr_clk,
  output logic        sdr_cs_n,
  output logic        sdr_ras_n,
  output logic        sdr_cas_n,
  output logic        sdr_we_n,
  output logic [1:0]  sdr_ba,
  output logic [11:0] sdr_addr,
  output logic [1:0]  sdr_dqm,
  inout  wire  [15:0] sdr_dq,

  // SPI
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // Core side of each pad
  logic pad_core_clk;
  logic pad_rst_n;
  logic pad_test_mode;
  logic pad_scan_en;
  logic pad_car_clk;
  logic [15:0] pad_car_in_data;
  logic pad_car_in_valid;
  logic pad_car_in_tmcc;
  logic pad_car_in_sym;
  logic pad_spi_sclk;
  logic pad_spi_cs_n;
  logic pad_spi_mosi;
  logic [5:0] pad_car_out_point;
  logic [1:0] pad_car_out_mod;
  logic pad_car_out_valid;
  logic pad_car_out_tmcc;
  logic pad_car_out_sym;
  logic pad_spi_miso;
  logic pad_sdr_cs_n;
  logic pad_sdr_ras_n;
  logic pad_sdr_cas_n;
  logic pad_sdr_we_n;
  logic [1:0] pad_sdr_ba;
  logic [11:0] pad_sdr_addr;
  logic [1:0] pad_sdr_dqm;
  logic pad_sdr_clk;
  logic [15:0] pad_sdr_dq_out;
  logic [15:0] pad_sdr_dq_enable;
  logic [15:0] pad_sdr_dq_in;

  // Input pads
  (* keep *)
  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(pad_core_clk)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(pad_rst_n)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(pad_test_mode)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(pad_scan_en)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_car_clk (
    .pad(car_clk),
    .p2c(pad_car_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_pad_car_in_data
    (* keep *)
    sg13g2_IOPadIn u_pad (
      .pad(car_in_data[i]),
      .p2c(pad_car_in_data[i])
    );
  end

  (* keep *)
  sg13g2_IOPadIn u_pad_car_in_valid (
    .pad(car_in_valid),
    .p2c(pad_car_in_valid)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_car_in_tmcc (
    .pad(car_in_tmcc),
    .p2c(pad_car_in_tmcc)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_car_in_sym (
    .pad(car_in_sym),
    .p2c(pad_car_in_sym)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(pad_spi_sclk)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(pad_spi_cs_n)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(pad_spi_mosi)
  );

  // Carrier and SPI output pads
  for (genvar i = 0; i < 6; i++) begin : g_pad_car_out_point
    (* keep *)
    sg13g2_IOPadOut4mA u_pad (
      .pad(car_out_point[i]),
      .c2p(pad_car_out_point[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_pad_car_out_mod
    (* keep *)
    sg13g2_IOPadOut4mA u_pad (
      .pad(car_out_mod[i]),
      .c2p(pad_car_out_mod[i])
    );
  end

  (* keep *)
  sg13g2_IOPadOut4mA u_pad_car_out_valid (
    .pad(car_out_valid),
    .c2p(pad_car_out_valid)
  );

  (* keep *)
  sg13g2_IOPadOut4mA u_pad_car_out_tmcc (
    .pad(car_out_tmcc),
    .c2p(pad_car_out_tmcc)
  );

  (* keep *)
  sg13g2_IOPadOut4mA u_pad_car_out_sym (
    .pad(car_out_sym),
    .c2p(pad_car_out_sym)
  );

  (* keep *)
  sg13g2_IOPadOut4mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(pad_spi_miso)
  );

  // SDRAM pads, sized for the board load
  (* keep *)
  sg13g2_IOPadOut30mA u_pad_sdr_clk (
    .pad(sdr_clk),
    .c2p(pad_sdr_clk)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_sdr_cs_n (
    .pad(sdr_cs_n),
    .c2p(pad_sdr_cs_n)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_sdr_ras_n (
    .pad(sdr_ras_n),
    .c2p(pad_sdr_ras_n)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_sdr_cas_n (
    .pad(sdr_cas_n),
    .c2p(pad_sdr_cas_n)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_sdr_we_n (
    .pad(sdr_we_n),
    .c2p(pad_sdr_we_n)
  );

  for (genvar i = 0; i < 2; i++) begin : g_pad_sdr_ba
    (* keep *)
    sg13g2_IOPadOut16mA u_pad (
      .pad(sdr_ba[i]),
      .c2p(pad_sdr_ba[i])
    );
  end

  for (genvar i = 0; i < 12; i++) begin : g_pad_sdr_addr
    (* keep *)
    sg13g2_IOPadOut16mA u_pad (
      .pad(sdr_addr[i]),
      .c2p(pad_sdr_addr[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_pad_sdr_dqm
    (* keep *)
    sg13g2_IOPadOut16mA u_pad (
      .pad(sdr_dqm[i]),
      .c2p(pad_sdr_dqm[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_pad_sdr_dq
    (* keep *)
    sg13g2_IOPadInOut16mA u_pad (
      .pad(sdr_dq[i]),
      .c2p(pad_sdr_dq_out[i]),
      .c2p_en(pad_sdr_dq_enable[i]),
      .p2c(pad_sdr_dq_in[i])
    );
  end

  // Supply pads, named by side
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east_south ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east_north ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east_south ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east_north ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

  regen_core u_regen_core (
    .core_clk_pad(pad_core_clk),
    .rst_n_pad(pad_rst_n),
    .test_mode(pad_test_mode),
    .scan_en(pad_scan_en),
    .car_clk_pad(pad_car_clk),
    .car_in_data(pad_car_in_data),
    .car_in_valid(pad_car_in_valid),
    .car_in_tmcc(pad_car_in_tmcc),
    .car_in_sym(pad_car_in_sym),
    .car_out_point(pad_car_out_point),
    .car_out_mod(pad_car_out_mod),
    .car_out_valid(pad_car_out_valid),
    .car_out_tmcc(pad_car_out_tmcc),
    .car_out_sym(pad_car_out_sym),
    .sdr_clk(pad_sdr_clk),
    .sdr_cs_n(pad_sdr_cs_n),
    .sdr_ras_n(pad_sdr_ras_n),
    .sdr_cas_n(pad_sdr_cas_n),
    .sdr_we_n(pad_sdr_we_n),
    .sdr_ba(pad_sdr_ba),
    .sdr_addr(pad_sdr_addr),
    .sdr_dqm(pad_sdr_dqm),
    .sdr_dq_out(pad_sdr_dq_out),
    .sdr_dq_enable(pad_sdr_dq_enable),
    .sdr_dq_in(pad_sdr_dq_in),
    .spi_sclk_pad(pad_spi_sclk),
    .spi_cs_n(pad_spi_cs_n),
    .spi_mosi(pad_spi_mosi),
    .spi_miso(pad_spi_miso)
  );

endmodule
