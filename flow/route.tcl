# Routing: global route with timing repair, antennas, filler cells, detailed route
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
protect_cells

# Signals on Metal1 to Metal5 only. Metal2 and Metal3 are derated most, since a
# crowded Metal2 slows the detailed router down most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report global_route

# Timing repair on global-route parasitics, then the antennas
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

# Filler cells before detailed routing, with no decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

estimate_parasitics -global_routing
stage_report route
write_db $::env(STAGE_DIR)/routed.odb
