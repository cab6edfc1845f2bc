# Clock-domain crossings and asynchronous inputs of the func and bist modes

# Carrier FIFOs: Gray pointers through two-stage synchronizers, and words that
# stay put until their pointer has crossed. The bound keeps the pointer bits'
# skew within one core_clk cycle; hold has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks car_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks car_clk]
set_false_path -hold -from [get_clocks car_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks car_clk]

# SPI requests: a toggle through a synchronizer qualifies data that is held
# stable, in both directions. Bounded to one core_clk cycle as above.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# Reset pad: asserted asynchronously and released through a synchronizer in
# each domain, so only its delay to those first stages is bounded
set_max_delay 8.333 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
