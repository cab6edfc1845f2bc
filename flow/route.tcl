# Hold repair on global-route parasitics, antennas, filler cells and detailed
# route
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
protect_cells

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Router parasitics from a SPEF, as in global_route.tcl
# With both corners loaded the estimate is written a file a corner
set spef $::env(STAGE_DIR)/route_hold.spef
file delete {*}[glob -nocomplain [file rootname $spef]*.spef]
estimate_parasitics -global_routing -spef_file $spef
estimate_parasitics -placement
if {[file exists $spef]} {
  read_spef $spef
} else {
  foreach corner $::corners {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_hold.rpt
estimate_parasitics -global_routing
stage_report route_hold

repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

# Plain filler cells, placed before detailed routing: the decap cells break
# Metal1 spacing (M1.b) beside some neighbours
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

set route_options [list -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# Antennas left by the detailed router. Diodes need free sites, so the filler
# cells come out for the repair and go back before the router runs again.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

write_db $::env(STAGE_DIR)/routed.odb
