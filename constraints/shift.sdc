# Scan shift and capture: every domain on core_clk at 20 MHz
source /opt/signoff/sdc.tcl

# On-chip variation: 5% on every cell and net, early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test clock muxes put every domain on core_clk, the reset synchronizers are
# bypassed and the scan outputs reach car_out_point[5:0]
set_case_analysis 1 [get_ports test_mode]

# Board: loads on every pin, a 1.0 ns edge into every pad input
set_load 8.0 [get_ports sdr_*]
set_load 5.0 [get_ports {core_clk rst_n test_mode scan_en car_* spi_*}]
set_input_transition 1.0 [all_inputs]

# Every port keeps at least its functional budget and at least 10 ns, from the
# edge of core_clk at its pin
set outside [list -clock core_clk]

set car_inputs [get_ports {car_clk car_in_data[*] car_in_valid car_in_tmcc car_in_sym}]
set_input_delay {*}$outside -max 13.8 $car_inputs
set_input_delay {*}$outside -min 0.0 $car_inputs
set car_outputs [get_ports {car_out_point[*] car_out_mod[*] car_out_valid car_out_tmcc car_out_sym}]
set_output_delay {*}$outside -max 12.3 $car_outputs
set_output_delay {*}$outside -min 0.0 $car_outputs

set sdr_outputs [get_ports {sdr_clk sdr_cs_n sdr_ras_n sdr_cas_n sdr_we_n sdr_ba[*] sdr_addr[*] sdr_dqm[*] sdr_dq[*]}]
set_output_delay {*}$outside -max 10.0 $sdr_outputs
set_output_delay {*}$outside -min 0.0 $sdr_outputs
set_input_delay {*}$outside -max 10.0 [get_ports {sdr_dq[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {sdr_dq[*]}]

set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_input_delay {*}$outside -max 22.0 $spi_inputs
set_input_delay {*}$outside -min 0.0 $spi_inputs
set_output_delay {*}$outside -max 20.0 [get_ports spi_miso]
set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]

set test_inputs [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
