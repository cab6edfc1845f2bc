# Closing hold round, on flow/eco_last.tcl
#
# The resizer's hold repair judges the design after it has estimated the
# nets it visits, and then reads a pin that fails by a few tenths of a
# picosecond on the extracted wires as met (run 16: arrival_count[29]_reg/D at
# -0.0004 ns, left alone by eco_close_hold's first try). Pins that fail hold
# on the extracted wires get their delay cells first, before the resizer runs.
rename repair_timing eco_close_repair_timing

proc repair_timing {args} {
  if {"-hold" in $args} {
    hold_load_delays 0.0 4.5 4
  }
  eco_close_repair_timing {*}$args
}

source $::env(FLOW_DIR)/eco_last.tcl
