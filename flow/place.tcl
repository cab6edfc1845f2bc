# Placement: global placement, scan stitching, electrical repair, legalization
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
read_constraints
protect_cells

# The router's layer derating is left to the routing stage: the placer reads
# it too, and then spreads the cells as if half of Metal2 and Metal3 were gone
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
stage_report global_place
write_db $::env(STAGE_DIR)/global_place.odb

source $::env(FLOW_DIR)/scan.tcl
estimate_parasitics -placement

# Slew, capacitance and fanout, legal sites, then setup on the placed netlist;
# hold waits for the clock tree
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
stage_report place

write_db $::env(STAGE_DIR)/placed.odb
