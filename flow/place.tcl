# Placement: global placement, scan stitching, electrical repair, legalization
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
read_constraints
protect_cells

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
stage_report global_place
write_db $::env(STAGE_DIR)/global_place.odb

source $::env(FLOW_DIR)/scan.tcl
estimate_parasitics -placement

# Slew, capacitance and fanout, then legal sites
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
stage_report place

write_db $::env(STAGE_DIR)/placed.odb
