# Flow's mode: functional, with scan_en left free so that shift paths are
# timed and repaired for hold as well

# Test clock muxes, scan bypasses and scan out muxes select the functional side
set_case_analysis 0 [get_ports test_mode]

# Scan enable, timed against core_clk at the functional period so that its
# buffer tree is built for the tighter case
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]

# Scan inputs share car_in_data[5:0] with the carrier port. Their paths into
# the core registers exist only in shift, which the shift mode times at 50 ns.
set_false_path -from [get_ports {car_in_data[0] car_in_data[1] car_in_data[2] car_in_data[3] car_in_data[4] car_in_data[5]}] -to [get_clocks core_clk]
