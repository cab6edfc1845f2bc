# Timing and electrical ECO on the routed database, in one sign-off mode with
# its own constraints (FLOW_SDC) and corners (FLOW_CORNERS). ECO_EDITS names
# the repairs of this round: ports, clocks, electrical, design, setup, hold.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
protect_cells
set edits $::env(ECO_EDITS)
set stage $::env(ECO_STAGE)
set block [ord::get_db_block]

# Fillers come out before the parasitics are read: removing them later stops
# the repairs with EST-0104
remove_fillers

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Input parasitics, extracted by the stage before. Extraction in this session
# would drop the router's patches and leave wires that the detailed router
# refuses (DRT-1010). Nets that the repairs create or change get placement
# estimates, and every other net keeps its extracted parasitics. The
# global-routing estimate comes first because the incremental router stops
# with EST-0104 without it. The placement estimate and the extracted
# parasitics follow the clock-tree moves below.
set input_spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $input_spef]} {
  utl::error FLW 42 "no parasitics $input_spef beside the input database"
}
estimate_parasitics -global_routing

# Worst and total slack at each corner, and electrical violators
# Route guides stored more than once on a net. The global router's
# incremental mode reads every net's guides from the database at its start
# and writes them all again at its end without taking the old ones away, so
# each round doubled them (run 16: 0.64 million guides after eco_setup, 2.5
# million after eco_last_shift, 16.3 million after eco_trim_setup, all but
# 0.6 million of them exact copies; its final database of 4.67 GB could not
# be read by the routing check in 47 GB). A copy with the same layers, box
# and flags is taken away; the router's routes are left as they are.
proc remove_repeated_guides {label} {
  set total 0
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    set seen [dict create]
    foreach guide [$net getGuides] {
      incr total
      set box [$guide getBox]
      set via [$guide getViaLayer]
      set key [list [[$guide getLayer] getNumber] [expr {$via eq "NULL" ? -1 : [$via getNumber]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      if {[dict exists $seen $key]} {
        odb::dbGuide_destroy $guide
        incr removed
      } else {
        dict set seen $key 1
      }
    }
  }
  puts "eco $::stage guides $label [expr {$total - $removed}], repeated copies removed $removed"
}

proc eco_summary {label} {
  foreach corner $::corners {
    foreach {check delay} {setup max hold min} {
      set worst 0.0
      set total 0.0
      set count 0
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path_end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
      }
      puts [format "eco %-10s %-6s %-4s %-5s wns %7.3f tns %9.3f endpoints %d" \
              $::stage $label $corner $check $worst $total $count]
    }
  }

  # Pad pins into board loads are counted apart
  set report $::env(REPORT_DIR)/${::stage}_electrical_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create]
  foreach {check pin} [electrical_violators $report] {
    dict incr counts $check[expr {[string match */pad $pin] ? "_pad" : ""}]
  }
  puts "eco $::stage $label electrical $counts"
}

# Pins of a violator report, as check and pin pairs
proc electrical_violators {report} {
  set violators {}
  set check ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|fanout|capacitance)} $line -> check]} {
      continue
    }
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      lappend violators $check $pin
    }
  }
  close $stream
  return $violators
}

proc microns {dbu} {
  return [expr {$dbu / double([$::block getDbUnitsPerMicron])}]
}

# Centre of a set of instance pins, in microns
proc pin_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
    }
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $iterms]
  return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The database escapes the brackets in flat instance names, the timer not
proc db_name {sta_name} {
  set slash [string last / $sta_name]
  set inst [string map {\\ ""} [string range $sta_name 0 [expr {$slash - 1}]]]
  return [string map {[ \\[ ] \\]} $inst]/[string range $sta_name [expr {$slash + 1}] end]
}

proc iterm_pin {iterm} {
  return [get_pins [iterm_name $iterm]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# One buffer in front of some loads of a net, placed at a given point
set eco_buffers 0
proc buffer_loads {iterms cell location} {
  set name eco_${::stage}_[incr ::eco_buffers]
  set pins {}
  foreach iterm $iterms {
    lappend pins [iterm_pin $iterm]
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
                -buffer_name $name -net_name ${name}_net]
  return [get_full_name $buffer]
}

# Loads split by place into groups of at most size, by halving the longer side
proc split_by_place {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list {*}[pin_centre [list $iterm]] $iterm]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $points $half end] {lindex $point 2}]
  return [concat [split_by_place $first $size] [split_by_place $second $size]]
}

# A tree of buffers under a net's driver, 8 loads a buffer
proc buffer_tree {net} {
  set loads [net_loads $net]
  while {[llength $loads] > 8} {
    set inputs {}
    foreach group [split_by_place $loads 8] {
      set buffer [buffer_loads $group sg13g2_buf_4 [pin_centre $group]]
      lappend inputs [[$::block findInst $buffer] findITerm A]
    }
    set loads $inputs
  }
}

# Cells and connections before the repairs
set cell_places [dict create]
foreach inst [$block getInsts] {
  dict set cell_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [iterm_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

global_route -start_incremental

# Clock tree, before any parasitics are read: a connection that changes
# after read_spef stops the next repair with EST-0104.
if {"clocks" in $edits} {
  # Falling-edge registers (the SRAM wrappers' input registers) hang on the
  # tree's leaves through an inverter each, and core_clk's pad is 1.23 ns
  # slower falling than rising at the slow corner. In shift mode, where every
  # register is on a port path, they came 1.66 ns after the mean arrival
  # (run 6: 95 registers over the 1.5 ns limit). The leaf buffers that drive
  # these inverters move up to five levels up the tree, each level about
  # 0.14 ns, while the net there keeps at most 8 loads. A leaf that is its
  # driver's only load takes that driver along, so that no buffer is left
  # without a load.
  set early_leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$input getSigType] ne "CLOCK"} {
      continue
    }
    set loads [net_loads $output]
    set clock_pins [llength $loads]
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set clock_pins 0
      }
    }
    set leaf [net_driver $input]
    if {$clock_pins && $leaf ne "" && [string match sg13g2_buf_* [[[$leaf getInst] getMaster] getName]]} {
      dict set early_leaves [[$leaf getInst] getName] [$leaf getInst]
    }
  }
  set levels_up 0
  set moved_leaves 0
  dict for {name leaf} $early_leaves {
    # A leaf that is its driver's only load takes that driver along
    set node $leaf
    while {[llength [net_loads [[$node findITerm A] getNet]]] < 2} {
      set driver [net_driver [[$node findITerm A] getNet]]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set node [$driver getInst]
    }
    set input [$node findITerm A]
    set target [$input getNet]
    if {[llength [net_loads $target]] < 2} {
      continue
    }
    for {set level 0} {$level < 5} {incr level} {
      set driver [net_driver $target]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL" || [llength [net_loads $upper]] >= 8} {
        break
      }
      set target $upper
      incr levels_up
    }
    if {$target ne [$input getNet]} {
      $input disconnect
      $input connect $target
      incr moved_leaves
    }
  }
  puts "eco $stage falling-edge leaves [dict size $early_leaves], moved $moved_leaves, levels $levels_up"
}

estimate_parasitics -placement
read_corner_spef $input_spef

eco_summary before

# Port delay chains
# In shift mode every input may change at the clock edge at its pin, while the
# tree reaches the flops 2 to 5 ns later. The scan enable tree then misses
# hold at 2,600 SCE pins by up to 1.75 ns (slow corner) and rst_n misses
# removal by up to 1.44 ns. A chain of delay cells after each pad, ahead of
# its buffer tree, gives every load the same delay at once. The chains cost
# nothing in func and bist, where scan_en is held and rst_n is bounded by
# an 8.333 ns maximum delay.
if {"ports" in $edits} {
  foreach {port count} {scan_en 5 rst_n 4} {
    set chained 0
    foreach inst [$block getInsts] {
      if {[string match ${port}_delay* [$inst getName]]} {
        set chained 1
        break
      }
    }
    if {$chained} {
      continue
    }
    set pad_output [[[$block findInst u_pad_$port] findITerm p2c] getNet]
    set loads [net_loads $pad_output]
    set location [pin_centre $loads]
    set pins {}
    foreach iterm $loads {
      lappend pins [iterm_pin $iterm]
    }
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -location $location \
        -buffer_name ${port}_delay$cell -net_name ${port}_delay${cell}_net
    }
    puts "eco $stage $port: $count delay cells ahead of [llength $loads] loads"
  }
}

# Clock tree
# Liberty's fanout limit of 8 binds the tree too, and the builder left roots
# of small gated trees with up to 32 sinks: their sinks are split by place
# into groups of 8 or fewer, each behind a buffer. Sinks whose clock edge is
# slower than 0.16 ns at the slow corner (0.15 ns at the typical one, the
# sign-off limit) get a buffer of their own beside them.
if {"clocks" in $edits} {
  # The SDRAM divider is on the root of the tree (see cts.tcl), 0.95 ns at
  # the slow corner, where the mean arrival in shift mode is 2.75 ns and the
  # limit 1.5 ns either side. A delay cell ahead of its clock pin takes it to
  # about 1.6 ns. The SDRAM clock, forwarded clock and port budgets move
  # with it; its trees in shift mode start from the mux, not the divider.
  set divider_clock [[$block findInst u_regen_core.u_clock_reset.sdram_divider_reg] findITerm CLK]
  if {[$block findInst sdram_divider_clock_delay] eq "NULL"} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [iterm_pin $divider_clock] \
      -buffer_name sdram_divider_clock_delay -net_name sdram_divider_clock_delay_net
    puts "eco $stage SDRAM divider clock delayed"
  }

  set splits 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] <= 8} {
      continue
    }
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    set cell sg13g2_buf_8
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set cell [[[$driver getInst] getMaster] getName]
    }
    set ordered {}
    foreach iterm $loads {
      lassign [pin_centre [list $iterm]] x y
      lappend ordered [list $x $y $iterm]
    }
    set ordered [lsort -real -index 0 $ordered]
    set groups [expr {([llength $ordered] + 7) / 8}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      set group [lsort -real -index 1 [lrange $ordered $first [expr {$first + $size - 1}]]]
      set iterms {}
      foreach entry $group {
        lappend iterms [lindex $entry 2]
      }
      buffer_loads $iterms $cell [pin_centre $iterms]
    }
    puts "eco $stage clock net [$net getName]: [llength $loads] sinks in $groups groups"
    incr splits
  }

  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 0.16} {
      set iterm [$block findITerm [db_name [get_full_name $pin]]]
      dict lappend slow_sinks [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net_name iterms} $slow_sinks {
    buffer_loads $iterms sg13g2_buf_8 [pin_centre $iterms]
    puts "eco $stage clock net $net_name: [llength $iterms] slow sinks buffered"
  }
  puts "eco $stage clock nets split $splits, slow-sink nets [dict size $slow_sinks]"
}

# Slew and capacitance on the extracted wires
# The resizer judges the nets that it visits by placement estimates, which
# miss the long detours around the SRAM strips, so it leaves these alone.
# An SRAM input over its limit gets a buffer at the pin. Any other violator
# gets a strong buffer beside its driver, which then drives only that, or a
# tree of buffers where the net has more than 8 loads.
if {"electrical" in $edits} {
  set report $::env(REPORT_DIR)/${stage}_electrical_input.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set macro_pins [dict create]
  set driven_nets [dict create]
  foreach {check pin} [electrical_violators $report] {
    if {[string match */pad $pin]} {
      continue
    }
    set iterm [$block findITerm [db_name $pin]]
    if {$iterm eq "NULL"} {
      utl::warn FLW 41 "no pin $pin in the database"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
      dict set macro_pins $pin $iterm
    } else {
      dict set driven_nets [$net getName] $net
    }
  }
  dict for {pin iterm} $macro_pins {
    buffer_loads [list $iterm] sg13g2_buf_4 [pin_centre [list $iterm]]
  }
  dict for {name net} $driven_nets {
    set driver [net_driver $net]
    set loads [net_loads $net]
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    if {[llength $loads] > 8} {
      buffer_tree $net
    } else {
      buffer_loads $loads sg13g2_buf_8 [pin_centre [list $driver]]
    }
  }
  puts "eco $stage electrical: [dict size $macro_pins] SRAM pins, [dict size $driven_nets] nets buffered at the driver"
}

# Input pads into flip-flops
# In shift mode an input may change at the clock edge at its pin. After the
# shift round's hold repair and routing, the SDRAM data and carrier inputs
# still missed hold by up to 0.47 ns (slow) and 0.40 ns (fast): the resizer
# does not buffer a bidirectional pad's net, and its estimates missed the
# routed wire. Two delay cells go in front of the first flip-flop behind each
# input pad, past any buffers on the way.
#
# The SDRAM data inputs cannot take that. In func their setup budget after
# sdr_clk left 0.33 to 0.48 ns with the two cells in (run 6), while shift mode
# still missed hold by 0.96 ns at the slow corner. The pad is asymmetric: a
# rising input passes it in 0.20 ns and a falling one in 1.43 ns, so hold is
# missed on the rising edge and setup is bound by the falling one. Their
# flip-flops get a chain of pairs of a NAND4 and a NOR4 instead, the other
# inputs tied off: a pair delays a rising edge about three times as much as
# a falling one (0.43 against 0.15 ns at the slow corner). Pairs go in while
# the functional setup slack at the flip-flop is expected to stay above
# 0.1 ns, and the chain is kept from later repairs.
#
# Since the RTL holds the SDRAM data inputs at zero in test mode (design
# review W10), a gate stands between each bidirectional pad and its
# flip-flop. The walk below passes only buffers and delay cells, so it finds
# no flip-flop behind these pads and puts no pairs in; shift mode no longer
# times these inputs into dq_in_q.
proc tie_cell {master pin name} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm $pin] connect $net
  return [list $inst $net]
}

proc rise_delay_pair {iterm name} {
  set db [ord::get_db]
  set input_net [$iterm getNet]
  lassign [tie_cell sg13g2_tiehi L_HI ${name}_hi] high high_net
  lassign [tie_cell sg13g2_tielo L_LO ${name}_lo] low low_net
  set nand [odb::dbInst_create $::block [$db findMaster sg13g2_nand4_1] ${name}_nand]
  set nor [odb::dbInst_create $::block [$db findMaster sg13g2_nor4_1] ${name}_nor]
  set middle [odb::dbNet_create $::block ${name}_middle]
  set output [odb::dbNet_create $::block ${name}_output]
  [$nand findITerm A] connect $input_net
  [$nand findITerm Y] connect $middle
  [$nor findITerm A] connect $middle
  [$nor findITerm Y] connect $output
  foreach pin {B C D} {
    [$nand findITerm $pin] connect $high_net
    [$nor findITerm $pin] connect $low_net
  }
  $iterm disconnect
  $iterm connect $output
  lassign [[$iterm getInst] getLocation] x y
  set cells [list $high $low $nand $nor]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return [list $cells [list $high_net $low_net $middle $output] $input_net]
}

if {"inputs" in $edits} {
  set delayed 0
  set pairs 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPadIn* [[$inst getMaster] getName]]} {
      continue
    }
    set inout [string match sg13g2_IOPadInOut* [[$inst getMaster] getName]]
    set nets [list [[$inst findITerm p2c] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && $inout} {
          # The first pair is taken to cost 0.25 ns of setup slack, each
          # later one what the one before cost
          set slack [get_property [iterm_pin $iterm] slack_max]
          set cost 0.25
          for {set count 0} {$count < 12 && $slack - $cost >= 0.1} {incr count} {
            set pair [rise_delay_pair $iterm eco_${stage}_rise_[incr pairs]]
            set_dont_touch [get_cells [lmap cell [lindex $pair 0] {$cell getName}]]
            set after [get_property [iterm_pin $iterm] slack_max]
            set cost [expr {max($slack - $after, 0.05)}]
            set slack $after
          }
          puts "eco $stage [iterm_name $iterm]: $count rise-delay pairs, setup slack [format %.3f $slack] ns"
          incr delayed
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
          foreach cell {0 1} {
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [iterm_pin $iterm] \
              -buffer_name eco_${stage}_input_delay -net_name eco_${stage}_input_delay_net
          }
          incr delayed
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend nets [[$load findITerm X] getNet]
        }
      }
    }
  }
  puts "eco $stage flip-flops behind input pads delayed $delayed, rise-delay pairs $pairs"
}

# TopMetal2 spacing at the pad straps
# Lines wider than 2.5 um that run side by side for more than 50 um need 5 um
# between them (TM2.bR). Where a supply pad's strap to the ring meets a core
# stripe of the other supply 4.71 um away, the stripe is narrowed along the
# strap, and the shorter strap stays. Over the ring the stripe's via keeps its
# full width for 30 um.
if {"straps" in $edits} {
  set top_metal [[ord::get_db_tech] findLayer TopMetal2]
  set space [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  set run [expr {round(50.0 * [$block getDbUnitsPerMicron])}]
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_metal} {
          lappend shapes [list $net_name $swire $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set narrowed 0
  foreach stripe $shapes {
    lassign $stripe stripe_net swire box x1 y1 x2 y2
    if {[$box getWireShapeType] ne "STRIPE"} {
      continue
    }
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
    if {!$horizontal} {
      lassign [list $y1 $x1 $y2 $x2] x1 y1 x2 y2
    }

    # Stretches along the stripe to narrow, with the side and depth of each
    set stretches {}
    foreach other $shapes {
      lassign $other other_net other_swire other_box u1 v1 u2 v2
      if {$other_net eq $stripe_net || max($u2 - $u1, $v2 - $v1) >= $length} {
        continue
      }
      if {!$horizontal} {
        lassign [list $v1 $u1 $v2 $u2] u1 v1 u2 v2
      }
      set from [expr {max($x1, $u1)}]
      set to [expr {min($x2, $u2)}]
      if {$to - $from <= $run} {
        continue
      }
      foreach {gap side} [list [expr {$v1 - $y2}] high [expr {$y1 - $v2}] low] {
        if {$gap > 0 && $gap < $space} {
          lappend stretches [list $from $to $side [expr {$space - $gap + 10}]]
          puts "eco $stage TopMetal2 stripe of $stripe_net narrowed beside the $other_net strap at ([expr {$u1 / 1000.0}] [expr {$v1 / 1000.0}])"
        }
      }
    }
    if {![llength $stretches]} {
      continue
    }

    # The stripe again, in pieces along its length
    set pieces {}
    set cursor $x1
    foreach stretch [lsort -integer -index 0 $stretches] {
      lassign $stretch from to side cut
      lappend pieces [list $cursor $y1 $from $y2]
      lappend pieces [list $from [expr {$side eq "low" ? $y1 + $cut : $y1}] $to [expr {$side eq "high" ? $y2 - $cut : $y2}]]
      set cursor $to
    }
    lappend pieces [list $cursor $y1 $x2 $y2]
    set direction [$box getDirection]
    odb::dbSBox_destroy $box
    foreach piece $pieces {
      lassign $piece p1 q1 p2 q2
      if {$p2 <= $p1 || $q2 <= $q1} {
        continue
      }
      if {$horizontal} {
        odb::dbSBox_create $swire $top_metal $p1 $q1 $p2 $q2 STRIPE $direction
      } else {
        odb::dbSBox_create $swire $top_metal $q1 $p1 $q2 $p2 STRIPE $direction
      }
    }
    incr narrowed
  }
  puts "eco $stage stripes narrowed $narrowed"
}

# Resizer repairs. Buffer removal is left out, as in global_route.tcl.
# Slew and capacitance on the nets that the repairs make are judged on
# placement estimates, which fall short of the routed wire: run 6's last round
# left 12 pins at 2.72 ns against 2.51 ns and one output at 302 fF against
# 300 fF. Margins of 20% are taken for that.
if {"design" in $edits} {
  repair_design -slew_margin 20 -cap_margin 20
  eco_summary design
}
if {"setup" in $edits} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
  eco_summary setup
}
if {"hold" in $edits} {
  repair_timing -hold -hold_margin 0.04
  eco_summary hold
}
# The nets that setup and hold repair made get the same margins
if {"design" in $edits} {
  repair_design -slew_margin 20 -cap_margin 20
  eco_summary design_last
}

# Only new and resized cells move: the rest are locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cell_places $name]} {
    continue
  }
  if {[dict get $cell_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed or moved go, so that the router lays them again
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_places $name]
      || [dict get $cell_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set rewired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins $inst_name/[[$iterm getMTerm] getName]
    if {[dict exists $moved $inst_name]} {
      set touched 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set name [$net getName]
  if {$touched || ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco $stage cells changed or moved [dict size $moved], nets rewired $rewired"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/${stage}_congestion.rpt
remove_repeated_guides "after global route"
set route_options [list -output_drc $::env(REPORT_DIR)/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# Antennas on the rerouted nets
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORT_DIR)/${stage}_antenna.rpt

# Plain filler cells only, as in route.tcl
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Written before extraction, as in extract.tcl
remove_repeated_guides "written"
set views $::env(STAGE_DIR)/$stage
write_db $views.odb
write_def $views.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views.v

extract_design $views.spef
read_corner_spef $views.spef
eco_summary after
stage_report $stage
