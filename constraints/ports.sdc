# Board and port budgets of the func and bist modes

# Board: loads on every pin, a 1.0 ns edge into every pad input
set_load 8.0 [get_ports sdr_*]
set_load 5.0 [get_ports {core_clk rst_n test_mode scan_en car_* spi_*}]
set_input_transition 1.0 [all_inputs]

# Pad ports: budgets count from the clock's edge at its own pin, so these delays
# name the clock alone, without the mean arrival at the registers

# Carrier input, from the demodulator on car_clk
set car_inputs [get_ports {car_in_data[*] car_in_valid car_in_tmcc car_in_sym}]
set_input_delay -clock car_clk -max 13.8 $car_inputs
set_input_delay -clock car_clk -min 2.0 $car_inputs

# car_in_data[5:0] also carry the scan inputs into the first register of each
# chain. Carrier data is registered on car_clk first, so these ports reach
# core_clk registers only at scan data pins, which shift mode times at 50 ns.
# Here they keep a bound of one car_clk period rather than the FIFO's 8.333 ns,
# which their 13.8 ns input delay alone would exceed.
set_max_delay -ignore_clock_latency 30.76 \
  -from [get_ports {car_in_data[0] car_in_data[1] car_in_data[2] car_in_data[3] car_in_data[4] car_in_data[5]}] \
  -to [get_clocks core_clk]

# Carrier output, to the modulator on car_clk
set car_outputs [get_ports {car_out_point[*] car_out_mod[*] car_out_valid car_out_tmcc car_out_sym}]
set_output_delay -clock car_clk -max 12.3 $car_outputs
set_output_delay -clock car_clk -min 0.0 $car_outputs

# SDRAM, against the forwarded clock at its pin. The minimum output delay is
# the SDRAM's hold time plus the board skew between clock and data.
set sdr_outputs [get_ports {sdr_cs_n sdr_ras_n sdr_cas_n sdr_we_n sdr_ba[*] sdr_addr[*] sdr_dqm[*] sdr_dq[*]}]
set_output_delay {*}[at_mean_arrival sdr_clk] -max 6.7 $sdr_outputs
set_output_delay {*}[at_mean_arrival sdr_clk] -min -1.2 $sdr_outputs
set_input_delay {*}[at_mean_arrival sdr_clk] -max 9.0 [get_ports {sdr_dq[*]}]
set_input_delay {*}[at_mean_arrival sdr_clk] -min 0.0 [get_ports {sdr_dq[*]}]

# SPI. MISO changes after the rising edge that samples MOSI, so the host takes
# it a full cycle later.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 22.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
