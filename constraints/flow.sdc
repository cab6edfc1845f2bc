# Flow's mode: functional, with scan_en left free so that shift paths are
# timed and repaired for hold as well

# Test clock muxes, scan bypasses and scan out muxes select the functional side
set_case_analysis 0 [get_ports test_mode]

# Scan enable. It is held in the functional and BIST modes and changes only
# in scan test, where it has the shift mode's budget: it changes up to 10 ns
# after a core_clk edge at its pin and is sampled at the next edge of the
# 50 ns shift clock, 40 ns later. In the flow's 8.333 ns period that window
# is an input delay of 8.333 - 40 = -31.667 ns. A bound at the functional
# period instead failed setup from scan_en once the shift-mode hold repair
# after the clock tree had put delay cells behind its pad (run 7: -1.11 ns,
# run 8: 10,449 endpoints at global route).
set_input_delay -clock core_clk -max [expr {8.333 - 40.0}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_en]
