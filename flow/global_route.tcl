# Global route, then setup repair on its parasitics at the slow corner
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
protect_cells

# Metal2 and Metal3 are derated most, since a crowded Metal2 slows the
# detailed router down most
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report global_route_start

# Repair reads the router's parasitics from a SPEF. With them live, the
# resizer legalizes the whole design after every buffer it adds, about a
# minute each at this size. Nets that it changes get placement estimates,
# which miss the detours around the SRAM strips, so a few rounds are run.
# Buffer removal is left out: with the incremental router open it crashed
# in GlobalRouter::removeNet (run 6). Buffering is left out too: on those
# estimates the first round strung 49 one-drive rebuffer cells from
# u_outer_codec's patch_position to patch_count, and the stage ended at
# -2.82 ns, against -1.48 ns before any repair (clean rebuild of 2f42a17).
# Sizing and pin swaps alone ended it at -0.48 ns; the ECO rounds buffer on
# extracted wires.
set spef $::env(STAGE_DIR)/global_route.spef
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -global_routing -spef_file $spef
  estimate_parasitics -placement
  read_spef $spef
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal -skip_buffering
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
stage_report global_route
write_db $::env(STAGE_DIR)/global_route.odb
