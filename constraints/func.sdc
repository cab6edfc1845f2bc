# Functional mode: test logic and the memory BIST held off

# Test clock muxes, scan bypasses and scan out muxes select the functional side
set_case_analysis 0 [get_ports test_mode]

# No scan shift or capture in functional use
set_case_analysis 0 [get_ports scan_en]

# Memory BIST idle. The case is set where each of the 14 SRAM wrappers
# selects its macro's BIST inputs: the output of its falling-edge BIST enable
# register, which drives A_BIST_EN (and B_BIST_EN). The enable register in
# mem_bist changes at every BIST start and end, also in traffic, so its
# half-cycle paths into those 14 registers are timed in this mode.
set bist_enable_pins [get_pins u_regen_core.*.macro_bist_enable_reg/Q]
if {[llength $bist_enable_pins] != 14} {
  error "[file tail [info script]]: [llength $bist_enable_pins] SRAM wrapper BIST enable registers found, expected 14"
}
set_case_analysis 0 $bist_enable_pins
