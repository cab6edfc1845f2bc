# Clock tree, then setup and hold repair at the slow corner against the port
# budgets of the built tree
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
read_constraints
protect_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8
# sinks. Trunks get a buffer every 200 um; at 100 um the root-to-leaf chains
# reached 18 buffers. Gated branches are balanced by level against free ones.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 -balance_levels \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none

# The SDRAM clock divider and the test inputs of the three clock muxes are
# sinks of core_clk too, so the tree builder gives them a leaf's latency, and
# the trees behind them then end 1 to 2.5 ns after core_clk's leaves (sdram_clk
# in every mode, all three in shift). They go on the output of the first
# buffer after the pad instead, each with its own tree then taking about as
# long as a core_clk leaf. On the pad's own net they slowed that buffer by
# 0.7 ns, which every core_clk leaf inherited.
set block [ord::get_db_block]
set pad_clock [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set first_buffer {}
foreach iterm [$pad_clock getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    lappend first_buffer [$iterm getInst]
  }
}
if {[llength $first_buffer] != 1} {
  utl::error FLW 20 "core_clk pad drives [llength $first_buffer] buffers, not one"
}
set root_clock [[lindex $first_buffer 0] findITerm X]
set root_clock [$root_clock getNet]
set early_pins [list [[$block findInst u_regen_core.u_clock_reset.sdram_divider_reg] findITerm CLK]]
foreach mux {sdram car spi} {
  lappend early_pins [[$block findInst u_regen_core.u_clock_reset.u_${mux}_clock_mux.u_mux] findITerm A1]
}
foreach pin $early_pins {
  $pin disconnect
  $pin connect $root_clock
}
utl::info FLW 21 "divider and clock mux inputs on [$root_clock getName], after [[lindex $first_buffer 0] getName]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port delays follow the mean clock arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SDRAM outputs must change at least 1.2 ns after sdr_clk at the pins, but the
# forwarded clock's 30 mA pad takes 4.6 ns into the board's 8 pF at the slow
# corner, more than a data pad's enable arc. Hold repair cannot reach a path
# that ends on a pad, so every SDRAM pad input gets a chain of delay cells,
# sized from the fast corner's hold slack after the tree (commands -0.93 ns,
# up to -1.4 ns on the north edge, sdr_dq data -1.68 ns, sdr_dq enables
# -2.17 ns) at about 0.26 ns a cell there. At the slow corner the longest
# chain still leaves about 1.7 ns of setup slack.
proc delay_pad_input {pin count} {
  set name [string map {. _ / _ [ _ ] _} $pin]
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
      -buffer_name ${name}_delay$cell -net_name ${name}_delay$cell
  }
}
foreach pad [get_cells -filter "ref_name =~ sg13g2_IOPad*" {u_pad_sdr_* g_pad_sdr_*}] {
  set pad [get_full_name $pad]
  if {$pad eq "u_pad_sdr_clk"} {
    continue
  }
  if {[string match g_pad_sdr_dq* $pad]} {
    delay_pad_input $pad/c2p $::env(SDRAM_DATA_DELAY_CELLS)
    delay_pad_input $pad/c2p_en $::env(SDRAM_ENABLE_DELAY_CELLS)
  } else {
    delay_pad_input $pad/c2p $::env(SDRAM_COMMAND_DELAY_CELLS)
  }
}
detailed_placement
estimate_parasitics -placement
stage_report cts_tree

# Skew and latency of the built tree
report_clock_skew -setup > $::env(REPORT_DIR)/clock_skew.rpt
report_clock_skew -hold >> $::env(REPORT_DIR)/clock_skew.rpt
report_clock_latency >> $::env(REPORT_DIR)/clock_skew.rpt

repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report cts_slow

write_db $::env(STAGE_DIR)/cts_slow.odb
