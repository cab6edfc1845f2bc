# Flow's mode: functional, with scan_en left free so that shift paths are
# timed and repaired for hold as well

# Test clock muxes, scan bypasses and scan out muxes select the functional side
set_case_analysis 0 [get_ports test_mode]

# Scan enable, timed against core_clk at the functional period so that its
# buffer tree is built for the tighter case
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
