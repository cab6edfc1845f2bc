# BIST mode: functional clocks, with the memory BIST owning the SRAMs

# Test clock muxes, scan bypasses and scan out muxes select the functional side
set_case_analysis 0 [get_ports test_mode]

# No scan shift or capture during the BIST
set_case_analysis 0 [get_ports scan_en]

# Memory BIST running. Its enable is a register inside mem_bist, so the case
# is set on that register's output, the only leaf pin that carries it.
set_case_analysis 1 [get_pins u_regen_core.u_mem_bist.bist_enable_reg/Q]
