# Final database, DEF and netlist, then timing on extracted parasitics
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Written before extraction, which drops the router's patches
global_connect
write_db $::env(STAGE_DIR)/final.odb
write_def $::env(STAGE_DIR)/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(STAGE_DIR)/final.v

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef $::env(STAGE_DIR)/final.spef
stage_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/final_electrical.rpt
