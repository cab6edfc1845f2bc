# Routed database, DEF and netlist, then timing on extracted parasitics
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Written before extraction, which drops the router's patches
set views $::env(STAGE_DIR)/extracted
global_connect
write_db $views.odb
write_def $views.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views.v

extract_design $views.spef
read_spef $views.spef
stage_report extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/extracted_electrical.rpt
