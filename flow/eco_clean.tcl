# Last round: cells that drive nothing come out, slow clock pins are
# buffered and setup is repaired
#
# A round that moves loads can leave the cell that drove them with none: on
# run 19's final database five buffers drove only antenna diodes, one from
# eco_setup's fanout repair and four from eco_trim_shift. Such a cell, and any
# cell whose every load is such a cell, is disconnected once the incremental
# router is open, so that eco.tcl reroutes its input nets, and it is destroyed
# with the diodes of its nets after the router has closed. The tree builder's
# dummy loads stay: they balance the tree's buffers (specification, clock
# section).
#
# The round also repairs functional setup at the slow corner, without
# buffering, as the rounds of flow/eco_last.tcl do. The last balance round's
# own routing can leave a setup miss that no later round repairs, since those
# time the shift mode and fast-corner hold: on run 20 it left
# u_outer_codec's sequence_stage[0] to byd_byte[1] at -0.007 ns, launched
# through three balance cells.
rename global_route eco_clean_global_route

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc dead_cells {} {
  set dead [dict create]
  set found 1
  while {$found} {
    set found 0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $dead $inst] || [$master isBlock] || [string match PAD* [$master getType]]
          || [string match clkload* [$inst getName]]} {
        continue
      }
      set outputs 0
      set live 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set live 1
        }
        foreach other [$net getITerms] {
          set load [$other getInst]
          if {[$other isInputSignal] && $load ne $inst && ![dict exists $dead $load]
              && ![string match sg13g2_antennanp* [[$load getMaster] getName]]} {
            set live 1
          }
        }
      }
      if {$outputs && !$live} {
        dict set dead $inst 1
        set found 1
      }
    }
  }
  return [dict keys $dead]
}

proc global_route {args} {
  eco_clean_global_route {*}$args
  if {"-start_incremental" in $args} {
    set ::cleaned_cells {}
    set ::cleaned_nets {}
    foreach inst [dead_cells] {
      puts "eco $::stage drives nothing: [$inst getName] ([[$inst getMaster] getName])"
      foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          foreach other [$net getITerms] {
            set load [$other getInst]
            if {[string match sg13g2_antennanp* [[$load getMaster] getName]]} {
              $other disconnect
              lappend ::cleaned_cells $load
            }
          }
          lappend ::cleaned_nets $net
        }
        $iterm disconnect
      }
      lappend ::cleaned_cells $inst
    }
    puts "eco $::stage cells that drive nothing disconnected [llength $::cleaned_cells]"
  } elseif {"-end_incremental" in $args && [info exists ::cleaned_cells]} {
    foreach cell [lsort -unique $::cleaned_cells] {
      odb::dbInst_destroy $cell
    }
    set nets 0
    foreach net [lsort -unique $::cleaned_nets] {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr nets
      }
    }
    puts "eco $::stage cells destroyed [llength [lsort -unique $::cleaned_cells]], nets $nets"
  }
}

# Register clock pins with a slow edge get a buffer each, beside the pin. The
# trim rounds buffer such pins a net at a time, one buffer for each group of
# the net's slow pins within 100 um; up to run 20 one buffer stood at the
# centre of them all, and on run 20 eco_trim_shift's buffer for a pin in
# u_fdi3 and one in u_fdi4, on either side of the two macros, drove both over
# the macros' edge: sign-off read 178.6 ps at the typical corner against
# 150 ps at the u_fdi4 pin, and this round's buffer beside it took the pin's
# insertion to 3.520 ns at the slow corner. Nothing after the trim rounds
# looks at these pins. The threshold is 0.2 ns at the slow corner, about 140 ps at the
# typical one: at 0.16 ns the buffer also took a traceback register over the
# 3.5 ns insertion limit (3.521 ns), where its 0.175 ns edge was no miss. The
# SRAMs' clock pins are left alone, as sign-off leaves them.
set ::slow_clock_pin 0.2
rename repair_timing eco_clean_repair_timing
proc repair_timing {args} {
  if {![info exists ::clock_pins_done]} {
    set ::clock_pins_done 1
    set nets [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $::slow_clock_pin} {
        continue
      }
      set iterm [$::block findITerm [db_name [get_full_name $pin]]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      puts "eco $::stage slow clock pin [get_full_name $pin]: [format %.3f [get_property $pin slew_max]] ns"
      dict lappend nets [$iterm getNet] $iterm
    }
    # The slow pins, and every other sink of their nets more than 150 um from
    # the driver, get a buffer each: with the slow pin buffered alone, the
    # net's rerouted wire left the other sink of run 20's pair at 0.228 ns
    # (sign-off, slow corner)
    set count 0
    dict for {net slow} $nets {
      lassign [pin_centre [list [net_driver $net]]] driver_x driver_y
      foreach iterm [net_loads $net] {
        if {[string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        lassign [pin_centre [list $iterm]] x y
        if {$iterm in $slow || abs($x - $driver_x) + abs($y - $driver_y) > 150.0} {
          buffer_loads [list $iterm] sg13g2_buf_8 [list $x $y]
          incr count
        }
      }
    }
    puts "eco $::stage clock nets with slow pins [dict size $nets], sinks buffered $count"
  }
  eco_clean_repair_timing {*}$args
}

source $::env(FLOW_DIR)/eco_last.tcl
