# The shift round: a round of flow/eco.tcl as it stands, with two changes to
# the resizer's repairs.
#
# Hold repair leaves the SDRAM data inputs alone. In run 10 this round's hold
# repair delayed the nets from the sdr_dq pads to their flip-flops. That took
# their functional setup slack to -1.73 ns, so eco_finish found no budget for
# its rise-delay pairs, and shift hold at these flip-flops failed sign-off by
# 0.946 ns (slow). The nets from each bidirectional pad to the flip-flops
# behind it, through any buffers, are kept from the hold repair, and the flag
# is cleared after it, since eco_finish connects its pairs on them. The pairs
# of eco_finish then meet shift hold there: a pair delays a rising input about
# three times as much as a falling one (see flow/eco.tcl, input pads). Since
# the RTL holds these inputs at zero in test mode (design review W10), the
# kept nets are the pads' own outputs into that gate, and shift mode no longer
# times them into the flip-flops.
#
# Setup repair (shift constraints, both corners) runs without buffering, as in
# flow/eco_last.tcl. Run 10 missed shift setup by 0.363 ns at five
# falling-edge SCE pins behind the scan_en tree, which no round repaired.
#
# The edit hooks the resizer's command, so that the rest of the round
# (legalization, wires, routing, extraction and the summary) is eco.tcl's own.
rename repair_timing eco_resizer_repair_timing

proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffering
  }
  if {"-hold" in $args} {
    set kept [inout_input_nets]
    foreach net $kept {
      $net setDoNotTouch 1
    }
    set before [lmap net $kept {net_pin_names $net}]
    eco_resizer_repair_timing {*}$args
    set after [lmap net $kept {net_pin_names $net}]
    foreach net $kept {
      $net setDoNotTouch 0
    }
    if {$before ne $after} {
      utl::error FLW 60 "hold repair changed a net that it was to leave alone"
    }
    puts "eco $::stage nets from bidirectional pads kept from hold repair: [llength $kept]"
  } else {
    eco_resizer_repair_timing {*}$args
  }
}

# Nets from the bidirectional pads' inputs to the flip-flops behind them
proc inout_input_nets {} {
  set kept {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_IOPadInOut* [[$inst getMaster] getName]]} {
      continue
    }
    set nets [list [[$inst findITerm p2c] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      lappend kept $net
      foreach iterm [net_loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
  }
  if {![llength $kept]} {
    utl::error FLW 61 "no net behind a bidirectional pad"
  }
  return $kept
}

proc net_pin_names {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
}

source $::env(FLOW_DIR)/eco.tcl
