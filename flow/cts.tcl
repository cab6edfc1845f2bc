# Clock tree, then timing repair against the port budgets of the built tree
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
read_constraints
protect_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8
# sinks, and long trunks get a buffer every 100 um
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port delays follow the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report cts_tree

# Insertion delay and skew of core_clk at the registers
proc report_insertion {} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  set out [open $::env(REPORT_DIR)/clock_insertion.txt w]
  foreach name [dict keys $arrivals] {
    set times {}
    dict for {pin corners} [dict get $arrivals $name] {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e9}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-10s %-6s sinks %5d insertion %.3f ns skew %.3f ns" $name $corner [llength $values] $high [expr {$high - $low}]]
    }
  }
  close $out
}
report_insertion

# Setup first, then hold at both corners with a small margin
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report cts

write_db $::env(STAGE_DIR)/cts.odb
