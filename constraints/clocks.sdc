# Clocks of the func and bist modes
source /opt/signoff/sdc.tcl

# On-chip variation: 5% on every cell and net, early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Core clock, 120 MHz from its pad
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# SDRAM clock, core_clk divided by two. It is defined on the buffer after the
# divider register, since the tree builder crashes on a generated clock at the
# register's own output.
create_generated_clock -name sdram_clk -divide_by 2 \
  -source [get_ports core_clk] \
  [get_pins u_regen_core.u_clock_reset.u_sdram_clock_buffer.u_buffer/X]
set_clock_uncertainty -setup 0.5 [get_clocks sdram_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sdram_clk]

# SDRAM clock forwarded to its pad; the SDRAM port's delays count from this pin
create_generated_clock -name sdr_clk -divide_by 1 \
  -source [get_pins u_regen_core.u_clock_reset.u_sdram_clock_buffer.u_buffer/X] \
  [get_ports sdr_clk]
set_clock_uncertainty -setup 0.5 [get_clocks sdr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sdr_clk]

# Carrier clock from the demodulator, 32.508 MHz
create_clock -name car_clk -period 30.76 [get_ports car_clk]
set_clock_uncertainty -setup 0.923 [get_clocks car_clk]
set_clock_uncertainty -hold 0.05 [get_clocks car_clk]

# SPI clock, 20 MHz at most
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]
