# Clock tree, then setup and hold repair at the slow corner against the port
# budgets of the built tree
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
read_constraints
protect_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Falling-edge registers. The SRAM wrappers' input registers share one
# inverter on core_clk, and the pad is about 1.1 ns slower falling than rising
# at the slow corner. The inverter moves to the core centre and gets a tree of
# its own, which the builder only makes for a net that carries a clock, hence
# the generated clock on its output for the build alone. Cloned into one
# inverter a leaf, these registers came 1.4 ns after the rising-edge ones.
set block [ord::get_db_block]
set pad_clock [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set fall_inverter {}
foreach iterm [$pad_clock getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_inv* [[$inst getMaster] getName]]} {
    lappend fall_inverter $inst
  }
}
if {[llength $fall_inverter] != 1} {
  utl::error FLW 22 "core_clk pad drives [llength $fall_inverter] inverters, not one"
}
set fall_inverter [lindex $fall_inverter 0]
replace_cell [get_cells [$fall_inverter getName]] sg13g2_inv_16
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
$fall_inverter setLocation $centre_x $centre_y
create_generated_clock -name core_clk_fall -invert -divide_by 1 -source [get_ports core_clk] \
  [get_pins [$fall_inverter getName]/Y]

# Liberty's fanout limit of 8 binds the tree too, so leaves take at most 8
# sinks. Trunks get a buffer every 600 um, because at 200 um a path held
# three buffers on each of the first two levels, at 0.12 ns each for 0.02 ns
# of wire. (-balance_levels is left out: this tool reports it obsolete,
# CTS-0132, and ignores it.)
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 600 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -apply_ndr none
delete_generated_clock [get_clocks core_clk_fall]

# The tree builder gives macro and register sinks of a gated clock separate
# drivers by copying the gate. It copied the SDRAM clock mux with A1 on no net
# and no load on its output (run 15, as in run 13, where the copy reached the
# GDS: the sign-off structure check's undriven pin, and after its late removal
# two Metal1 Min_Area markers at its wire stubs). A copy that drives nothing
# comes out here, before any wire is drawn.
foreach inst [$block getInsts] {
  if {![string match clone_* [$inst getName]]} {
    continue
  }
  set loads 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} { incr loads }
      }
      incr loads [llength [[$iterm getNet] getBTerms]]
    }
  }
  if {$loads == 0} {
    utl::info FLW 83 "removed [$inst getName], a copy that drives nothing"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
  }
}

# The SDRAM clock divider and the test inputs of the three clock muxes are
# sinks of core_clk too, so the tree builder gives them a leaf's latency, and
# the trees behind them then end 1 to 2.5 ns after core_clk's leaves (sdram_clk
# in every mode, all three in shift). They go on the end of the trunk instead,
# with the falling-edge inverter, each with its own tree then taking about as
# long as a core_clk leaf.
set early_pins [list [[$block findInst u_regen_core.u_clock_reset.sdram_divider_reg] findITerm CLK]]
foreach mux {sdram car spi} {
  lappend early_pins [[$block findInst u_regen_core.u_clock_reset.u_${mux}_clock_mux.u_mux] findITerm A1]
}
lappend early_pins [$fall_inverter findITerm A]
foreach pin $early_pins {
  $pin disconnect
  $pin connect $pad_clock
}

# Trunk from the pad to the tree roots at the core centre: a buffer at the
# pad's pin, then one each 500 um or less. repair_clock_nets put a single
# buffer in these 1.9 mm, which left a 1.3 ns edge at the roots, and at a
# shorter length it also cuts the tree's own nets, so it only follows here.
set pad_pin [[$block findInst u_pad_core_clk] findITerm p2c]
set pin_box [$pad_pin getBBox]
set start_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 2000)}]
set trunk_length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages [expr {int(ceil($trunk_length / 500000.0))}]
set trunk_end [lindex $early_pins 0]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set x [expr {($start_x + ($centre_x - $start_x) * $stage / $stages) / 1000.0}]
  set y [expr {($start_y + ($centre_y - $start_y) * $stage / $stages) / 1000.0}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$trunk_end getNet] getName]] \
    -location [list $x $y] -buffer_name core_clock_trunk$stage
}
repair_clock_nets

set pad_clock [$pad_pin getNet]
set first_buffer {}
foreach iterm [$pad_clock getITerms] {
  if {[$iterm isInputSignal]} {
    lappend first_buffer [$iterm getInst]
  }
}
if {[llength $first_buffer] != 1} {
  utl::error FLW 20 "core_clk pad drives [llength $first_buffer] cells, not one"
}
utl::info FLW 21 "trunk of [expr {$stages + 1}] buffers from [[lindex $first_buffer 0] getName], early pins on [[$trunk_end getNet] getName]"

# The builder puts no buffer on branches shorter than the buffer distance, so
# the roots of small gated trees drive up to 32 loads. Their loads are split
# by place into groups of 8 or fewer, each behind a buffer.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getInst] [$iterm getMTerm] $x $y]
    } elseif {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength $loads] <= 8 || ![string match sg13g2_buf* $driver]} {
    continue
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads [lsort -real -index 2 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      lassign $load inst terminal x y
      lappend pins [get_pins [$inst getName]/[$terminal getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    # insert_buffer crashes when it has to make up the buffer's name
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clock_split \
      -location [list [expr {$sum_x / [llength $pins] / 1000.0}] [expr {$sum_y / [llength $pins] / 1000.0}]]
  }
  utl::info FLW 23 "[$net getName]: [llength $loads] loads behind $groups buffers"
}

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
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string match *clock_mux* [$inst getName]]} {
    utl::error FLW 82 "a copy of a clock mux is left after the clock-tree stage: [$inst getName]"
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report cts_slow

write_db $::env(STAGE_DIR)/cts_slow.odb
