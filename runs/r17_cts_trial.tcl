# Run 17's trial of the clock-tree stage (runs/r17_clock_trials.rst). Not part
# of the flow: it was run in place of flow/cts.tcl, by the flow's clock-tree
# stage on run 16's placement. With LATE_BRANCHES=1 it is the last trial (late
# falling-edge leaves on branches of their own); without, run 17b (balance of
# the rising-edge registers and the lockup latches' branch only). With
# INVERTER_TRUNK=1 the trunk is ten inv_16 instead of five buf_16 (run 17c);
# LATE_NEAREST=1 moves late falling-edge leaves onto a nearby earlier parent
# (run 17d, stopped by EST-0104 after its first moves).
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
set lockup_pins {}
foreach iterm [$pad_clock getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[$iterm isInputSignal] && [string match sg13g2_inv* $master]} {
    lappend fall_inverter $inst
  } elseif {[$iterm isInputSignal] && [string match sg13g2_dllrq* $master]} {
    lappend lockup_pins $iterm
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

# The scan lockup latches on core_clk (sg13g2_dllrq_1) open on its falling
# edge but hang on the rising-edge tree, so they take the pad's slow fall on
# top of a whole branch and were among the latest sinks (run 16: 3.41 to
# 3.72 ns at the slow corner). They are off the clock while the builder
# runs and get a branch of their own from the trunk's end below, those behind
# a clock gate too: the gate is open in shift mode (its TE is scan_en), and
# a lockup latch's output reaches only the scan input of the next register,
# which func and bist don't select.
foreach inst [$block getInsts] {
  if {![string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
    continue
  }
  set gate_net [[$inst findITerm GATE_N] getNet]
  if {$gate_net eq "NULL" || $gate_net eq $pad_clock} {
    continue
  }
  foreach iterm [$gate_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[$driver getMaster] getName]] \
          && [[$driver findITerm CLK] getNet] eq $pad_clock} {
      lappend lockup_pins [$inst findITerm GATE_N]
    }
  }
}
foreach pin $lockup_pins {
  $pin disconnect
}
utl::info FLW 84 "[llength $lockup_pins] lockup latches on core_clk get their own branch"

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
if {[info exists ::env(INVERTER_TRUNK)] && $::env(INVERTER_TRUNK)} {
  # Trunk of an even number of inv_16, two a 500 um stage
  set inverter_master [[ord::get_db] findMaster sg13g2_inv_16]
  set loads {}
  foreach iterm [$pad_clock getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set count [expr {2 * ($stages + 1)}]
  set previous $pad_clock
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {int($start_x + ($centre_x - $start_x) * $i / double($count - 1))}]
    set y [expr {int($start_y + ($centre_y - $start_y) * $i / double($count - 1))}]
    set inst [odb::dbInst_create $block $inverter_master core_clock_trunk_inv$i]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block core_clock_trunk_inv${i}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $net
    set previous $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  utl::info FLW 95 "trunk of $count inv_16"
} else {
for {set stage 0} {$stage <= $stages} {incr stage} {
  set x [expr {($start_x + ($centre_x - $start_x) * $stage / $stages) / 1000.0}]
  set y [expr {($start_y + ($centre_y - $start_y) * $stage / $stages) / 1000.0}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$trunk_end getNet] getName]] \
    -location [list $x $y] -buffer_name core_clock_trunk$stage
}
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

proc clock_net {iterm} {
  set net [$iterm getNet]
  $net setSigType CLOCK
  return $net
}

# The lockup latches' branch: a root buffer on the trunk's end, then a buffer
# beside each latch and one each 500 um back towards the root
if {[llength $lockup_pins]} {
  foreach iterm $lockup_pins {
    $iterm connect [$trunk_end getNet]
  }
  set pins [lmap iterm $lockup_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name lockup_clock_root_ \
    -net_name lockup_clock_root_net -location [list [expr {$centre_x / 1000.0}] [expr {$centre_y / 1000.0}]]]
  set root [$block findInst [get_full_name $root]]
  clock_net [$root findITerm X]
  foreach iterm $lockup_pins {
    lassign [$iterm getAvgXY] found x y
    set length [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set stages [expr {max(1, int(ceil($length / 500000.0)))}]
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set bx [expr {($x + ($centre_x - $x) * $stage / $stages) / 1000.0}]
      set by [expr {($y + ($centre_y - $y) * $stage / $stages) / 1000.0}]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load -buffer_name lockup_clock_ \
        -net_name lockup_clock_net -location [list $bx $by]]
      set inst [$block findInst [get_full_name $buffer]]
      clock_net [$inst findITerm X]
      set load [get_pins [$inst getName]/A]
    }
    utl::info FLW 87 "[[$iterm getInst] getName]: $stages buffers on its branch"
  }
}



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

# Balance: every core_clk register sink between a floor and a ceiling.
# The builder balances each tree on its own, from its root net, so the pad's
# slow fall, the gated branches and the falling-edge tree left run 16's
# sinks over 2.22 to 3.92 ns at the slow corner on sign-off's parasitics
# (1.0 to 2.3 ns at the fast one), against 3.5 ns for insertion and 0.7 ns of
# skew. Latencies here are the check's (the late arrival of a sink's active
# edge less the time of the clock edge that launched it), at the slow corner
# with placement estimates, which read run 16's falling-edge registers 0.35
# to 0.42 ns later than its routed wires did. The ceiling, 3.80 ns here, is
# then about 3.4 ns routed, and the floor 0.45 ns below it.
# - The rising-edge tree as a whole moves up by delay cells ahead of its
#   roots on the trunk's end, as far as its latest sink may go.
# - A falling-edge leaf whose registers come after the ceiling moves up one
#   level of its tree a round, onto its parent's driver's net, where that
#   net has room under Liberty's fanout limit of 8.
# - A leaf whose sinks all come before the floor gets delay cells ahead of
#   the buffer that drives it (or ahead of a buffer of its own, where its
#   driver is not a buffer or drives other pins too).
set balance_ceiling 3.80
set balance_window 0.45
set balance_steps {{sg13g2_dlygate4sd3_1 0.71} {sg13g2_dlygate4sd2_1 0.38} {sg13g2_dlygate4sd1_1 0.28} {sg13g2_buf_2 0.15}}

proc sink_latency {pin edge} {
  set latency ""
  set source ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    if {$clock ne "core_clk"} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set value [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
    if {$latency eq "" || $value > $latency} {
      set latency $value
      set source $source_edge
    }
  }
  $paths finish
  return [list $latency $source]
}

# Active edge of a register clock pin, or "tree" for a register whose output
# is a clock
proc sink_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      if {[sta::is_clock [$edge to_pin]]} {
        set active "tree"
        break
      }
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Register clock pins of core_clk as {iterm latency kind}, kind rising,
# falling (clocked through the inverter) or lockup
proc core_clk_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set edge [sink_edge $pin]
    if {$edge eq "" || $edge eq "tree"} {
      continue
    }
    if {[string match *sdram_divider_reg* [get_full_name $pin]]} {
      continue
    }
    lassign [sink_latency $pin $edge] latency source
    if {$latency eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [string map {\\ ""} [string range $name 0 [expr {$slash - 1}]]]
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      set kind lockup
    } elseif {$source eq "fall"} {
      set kind falling
    } else {
      set kind rising
    }
    lappend sinks [list [$inst findITerm [string range $name [expr {$slash + 1}] end]] $latency $kind]
  }
  return $sinks
}

# Items as {x y ...}, split in halves across their longer extent until no
# part holds more than size
proc halve_by_place {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [halve_by_place [lrange $sorted $half end] $size]]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Delay cells, about need ns, ahead of an instance's input A
proc delay_ahead {anchor need name} {
  set cells 0
  lassign [$anchor getLocation] x y
  foreach step $::balance_steps {
    lassign $step cell delay
    while {$need > 0.75 * $delay} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$anchor getName]/A] \
        -buffer_name ${name}_ -net_name ${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
      clock_net [[$::block findInst [get_full_name $buffer]] findITerm X]
      set need [expr {$need - $delay}]
      incr cells
    }
  }
  return $cells
}

set floor [expr {$balance_ceiling - $balance_window}]
set late_branches [expr {[info exists ::env(LATE_BRANCHES)] && $::env(LATE_BRANCHES)}]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  set sinks [core_clk_sinks]
  set ranges [dict create]
  foreach sink $sinks {
    lassign $sink iterm latency kind
    dict lappend ranges $kind $latency
  }
  set line "balance round $round:"
  dict for {kind values} $ranges {
    set values [lsort -real $values]
    dict set ranges $kind $values
    append line [format " %s %d, %.3f to %.3f ns;" $kind [llength $values] [lindex $values 0] [lindex $values end]]
  }
  utl::info FLW 88 "$line floor $floor ns, ceiling $balance_ceiling ns"
  foreach sink [lrange [lsort -real -decreasing -index 1 $sinks] 0 4] {
    lassign $sink iterm latency kind
    utl::info FLW 91 [format "late sink %s/%s %.3f ns on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $latency [[$iterm getNet] getName]]
  }
  set changes 0

  if {$round == 0} {
    set rising [dict get $ranges rising]
    set shift [expr {min($balance_ceiling - 0.05 - [lindex $rising end], $floor - [lindex $rising [expr {[llength $rising] / 20}]])}]
    set roots {}
    foreach iterm [[$trunk_end getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        lappend roots [$iterm getInst]
      }
    }
    if {$shift > 0.1} {
      foreach root $roots {
        incr changes [delay_ahead $root $shift clock_balance_root]
      }
    }
    utl::info FLW 92 [format "rising-edge tree: %d roots moved up %.3f ns" [llength $roots] $shift]
    if {$changes} {
      continue
    }
  }

  # Leaves and their sinks
  set nets [dict create]
  foreach sink $sinks {
    lassign $sink iterm latency kind
    dict lappend nets [[$iterm getNet] getName] [list $iterm $latency $kind]
  }

  # Late falling-edge leaves get a branch of their own: in groups by place,
  # each behind a buffer at their centre that a chain of buf_16, one each
  # 500 um, feeds straight from the falling-edge inverter, which drives only
  # the builder's root besides. Run 16's latest leaves hung on H-tree
  # branches with long wires at their ends (0.53 ns in a leaf's stage, at
  # 1.7 mm from the centre, against 3.47 ns routed at 2.2 mm for the SRAM
  # strip in the north-east corner). A tap further up the same branch, or
  # the leaf itself moved onto a net further up, drew a long wire from that
  # net and made the leaf later still.
  set moved 0
  if {[info exists ::env(LATE_NEAREST)] && $::env(LATE_NEAREST) && $round >= 1 && $round <= 3} {
    # Late falling-edge leaves move onto the parent net of a nearby earlier
    # leaf, within 250 um, where that net has room
    set leaves [dict create]
    dict for {net_name members} $nets {
      if {[lindex $members 0 2] ne "falling"} {
        continue
      }
      set leaf [net_driver_inst [$block findNet $net_name]]
      if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        continue
      }
      set high [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
      lassign [sink_latency [get_pins [$leaf getName]/A] rise] input_latency source
      if {$input_latency eq ""} {
        continue
      }
      lassign [$leaf getLocation] x y
      dict set leaves [$leaf getName] [list $leaf $x $y $input_latency $high [[[$leaf findITerm A] getNet] getName]]
    }
    set parents [dict create]
    dict for {name info} $leaves {
      lassign $info leaf x y input_latency high parent
      dict lappend parents $parent [list $x $y $input_latency]
    }
    set room [dict create]
    dict for {parent items} $parents {
      dict set room $parent [expr {8 - [input_count [$block findNet $parent]]}]
    }
    dict for {name info} $leaves {
      lassign $info leaf x y input_latency high parent
      if {$high <= $balance_ceiling} {
        continue
      }
      set stage [expr {$high - $input_latency}]
      set best ""
      set best_cost 1e9
      dict for {candidate items} $parents {
        if {$candidate eq $parent || [dict get $room $candidate] <= 0} {
          continue
        }
        set arrival 1e9
        set distance 1e12
        foreach item $items {
          lassign $item cx cy clat
          set arrival [expr {min($arrival, $clat)}]
          set distance [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
        }
        if {$distance > 250000} {
          continue
        }
        set cost [expr {$arrival + $stage + $distance * 0.0000005}]
        if {$cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {$best eq "" || $best_cost > $balance_ceiling - 0.05} {
        continue
      }
      if {[input_count [$block findNet $parent]] < 2} {
        continue
      }
      set pin [get_pins [$leaf getName]/A]
      disconnect_pin [get_nets $parent] $pin
      connect_pin [get_nets $best] $pin
      dict set room $best [expr {[dict get $room $best] - 1}]
      incr moved
    }
    utl::info FLW 96 "balance round $round: $moved late falling-edge leaves onto a nearby earlier parent"
  }
  set moved 0
  if {$::late_branches && $round == 1} {
    set late {}
    dict for {net_name members} $nets {
      set high [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
      if {$high <= $balance_ceiling || [lindex $members 0 2] ne "falling"} {
        continue
      }
      set leaf [net_driver_inst [$block findNet $net_name]]
      if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
        continue
      }
      lassign [$leaf getLocation] x y
      lappend late [list $x $y $leaf]
    }
    set inverter_net [[$fall_inverter findITerm Y] getNet]
    lassign [$fall_inverter getLocation] ix iy
    set room [expr {8 - [input_count $inverter_net]}]
    set size 8
    while {[llength $late] > 0 && [llength [halve_by_place $late $size]] > $room && $size < 64} {
      set size [expr {$size * 2}]
    }
    if {[llength $late] && [llength [halve_by_place $late $size]] <= $room} {
      foreach group [halve_by_place $late $size] {
        set leaves [lmap item $group {lindex $item 2}]
        set old_nets [lmap leaf $leaves {[$leaf findITerm A] getNet}]
        set gx 0.0
        set gy 0.0
        foreach item $group {
          set gx [expr {$gx + [lindex $item 0] / double([llength $group])}]
          set gy [expr {$gy + [lindex $item 1] / double([llength $group])}]
        }
        # The group's buffer on the first leaf's net, the others moved onto it
        set head [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [[lindex $leaves 0] getName]/A] \
          -buffer_name falling_branch_ -net_name falling_branch_net -location [list [expr {$gx / 1000.0}] [expr {$gy / 1000.0}]]]
        set head [$block findInst [get_full_name $head]]
        set group_net [clock_net [$head findITerm X]]
        foreach leaf [lrange $leaves 1 end] old_net [lrange $old_nets 1 end] {
          set pin [get_pins [$leaf getName]/A]
          disconnect_pin [get_nets [$old_net getName]] $pin
          connect_pin [get_nets [$group_net getName]] $pin
        }
        # The chain back to the inverter
        set length [expr {abs($gx - $ix) + abs($gy - $iy)}]
        set stages [expr {int(ceil($length / 500000.0)) - 1}]
        for {set stage 1} {$stage <= $stages} {incr stage} {
          set bx [expr {($gx + ($ix - $gx) * $stage / ($stages + 1)) / 1000.0}]
          set by [expr {($gy + ($iy - $gy) * $stage / ($stages + 1)) / 1000.0}]
          set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$head getName]/A] \
            -buffer_name falling_branch_ -net_name falling_branch_net -location [list $bx $by]]
          set head [$block findInst [get_full_name $buffer]]
          clock_net [$head findITerm X]
        }
        set pin [get_pins [$head getName]/A]
        disconnect_pin [get_nets [[[$head findITerm A] getNet] getName]] $pin
        connect_pin [get_nets [$inverter_net getName]] $pin
        incr moved [llength $leaves]
        utl::info FLW 93 [format "falling-edge branch of %d buffers to %d late leaves at (%.0f, %.0f) um" \
          [expr {$stages + 1}] [llength $leaves] [expr {$gx / 1000.0}] [expr {$gy / 1000.0}]]
      }
      # Buffers of the old branches left driving nothing come out
      set removed 1
      set gone 0
      while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
          if {![string match clkbuf_* [$inst getName]]} {
            continue
          }
          set output [[$inst findITerm X] getNet]
          if {$output eq "NULL" || [input_count $output] == 0} {
            set input [[$inst findITerm A] getNet]
            delete_instance [get_cells [$inst getName]]
            if {$output ne "NULL"} {
              delete_net [get_nets [$output getName]]
            }
            incr removed
            incr gone
          }
        }
      }
      utl::info FLW 94 "$gone tree buffers left without a load removed"
    }
  }
  incr changes $moved
  if {$moved} {
    # The estimates must follow a connection changed by hand before the
    # next buffer goes in (EST-0104 otherwise)
    estimate_parasitics -placement
    utl::info FLW 89 "balance round $round: $moved falling-edge leaves on branches of their own"
    continue
  }

  # Early leaves get delay
  set delayed 0
  set cells 0
  if {$round < 7} {
    dict for {net_name members} $nets {
      set low [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
      set high [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
      set need [expr {min($floor - $low + 0.05, $balance_ceiling - $high)}]
      if {$floor - $low < 0.04 || $need < 0.08} {
        continue
      }
      set net [$block findNet $net_name]
      set driver [net_driver_inst $net]
      if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] \
            && [input_count $net] == [llength $members]} {
        set anchor $driver
      } else {
        set pins [lmap member $members {set iterm [lindex $member 0]; get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        lassign [[lindex $members 0 0] getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name clock_balance_leaf_ \
          -net_name clock_balance_leaf_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
        set anchor [$block findInst [get_full_name $buffer]]
        clock_net [$anchor findITerm X]
        set need [expr {$need - 0.15}]
        incr cells
      }
      incr cells [delay_ahead $anchor $need clock_balance]
      incr delayed
    }
  }
  incr changes $cells
  utl::info FLW 89 "balance round $round: $delayed leaves delayed with $cells cells"
  if {$changes == 0} {
    break
  }
}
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
