# Oleander-REGEN sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size: twice the planned 31,000 cells
cells = 62000

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static IR drop is linear in current, so 2% of 1.2 V at 1.25 times
# power-virus power is 1.6% at the virus power that is simulated.
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

# Seal ring and fill are part of the delivered GDS
[decks]
density = true

# Power-virus workload
[power]
workload = "test=virus"

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Divided and forwarded SDRAM clocks: 3% of 16.667 ns
[[timing.clock]]
name = ["sdram_clk", "sdr_clk"]
modes = ["func", "bist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

# Carrier clock at 32.508 MHz: 3% of 30.76 ns
[[timing.clock]]
name = ["car_clk"]
modes = ["func", "bist"]
period_ns = 30.76
uncertainty_ns = [0.05, 0.923]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Carrier interfaces
[[timing.port]]
name = ["car_in_*"]
modes = ["func", "bist"]
input_ns = [2.0, 13.8]

[[timing.port]]
name = ["car_in_*"]
modes = ["shift"]
input_ns = [0.0, 13.8]

[[timing.port]]
name = ["car_out_*"]
output_ns = [0.0, 12.3]

# SDRAM, against the forwarded clock at its pin
[[timing.port]]
name = ["sdr_*"]
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["spi_*"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 20.0]

# Scan shift: every port keeps its functional budget against core_clk,
# and at least 10 ns each side of the 50 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Board loads on outputs: one SDRAM with its trace, and one CMOS input elsewhere.
# Pad inputs take a board input transition, so no driving cell is named.
[[timing.port]]
name = ["sdr_*"]
load_ff = 8000.0

[[timing.port]]
name = ["*"]
load_ff = 5000.0

# Decoder throughput: 90% of 120 MHz x ACS_UNITS/64, with 32 units
[[goal]]
figure = "bench_decoded_mbps"
min = 54.0

# Outline fixed at RTL freeze: a square core at 56% utilization of the cells
# and macros measured on the routed chip (2,344 um), and the die 400 um larger
# on each side (3,149 um square)
[[goal]]
figure = "die_area_um2"
max = 9916201.0
