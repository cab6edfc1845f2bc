# Hold repair at one corner in a session of its own (see setup.tcl), with the
# flow's constraints or, for the shift mode, with that mode's own
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
protect_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report $::env(HOLD_STAGE)

write_db $::env(STAGE_DIR)/$::env(HOLD_STAGE).odb
