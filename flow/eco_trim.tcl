# The trim rounds: rounds of flow/eco_last.tcl (and so of flow/eco.tcl) with
# two edits more, for what the sign-off run of run 11b still found.
#
# early: falling-edge leaves hung on the tree's trunk. The SRAM wrappers'
# input registers take the falling edge of core_clk through an inverter each,
# and core_clk's pad is 1.23 ns slower falling than rising at the slow corner
# (1.447 against 0.219 ns with the board's 1.0 ns edge). In shift mode every
# register is on a port path, and sign-off's port skew found 143 registers
# more than 1.5 ns after the mean arrival (up to 4.77 against a mean of 2.85
# ns, slow). eco.tcl's clock edit had moved such leaves up to five levels,
# while the net there kept at most 8 loads; above the leaves' parents, the
# tree's nets of the middle levels carry 8 loads each, so most stayed. Here a
# leaf whose sinks come later than the mean plus the window less a margin
# is hung on a new buffer (sg13g2_buf_16, 8 leaves at most, placed at their
# centre). That buffer hangs on a tap, a new buffer beside the driver of the
# first net up the leaf's own branch whose falling edge comes no later than
# the mean plus 0.2 ns and that has room for one load more. The tap is that
# net's only new load, so the net's other sinks keep their arrival.
#
# The scan enable of the registers under a moved leaf comes from a branch of
# its own, straight from the scan_en pad. Their clock comes earlier by up to
# 1.3 ns, and in shift mode scan_en reaches these falling-edge registers half
# a cycle after it leaves the pin, through the delay chain that the rising-
# edge registers' hold needs (sign-off's worst shift setup, +0.276 ns, is at
# such pins of u_srv0). A falling-edge register's scan enable has half a
# cycle of hold margin in shift mode, and func and bist hold scan_en at 0, so
# the branch needs no delay.
#
# sinks: clock pins with a slow edge get a buffer beside them, as eco.tcl's
# clock edit does, after the parasitics are read (sign-off: 157 ps against
# 150 ps at the typical corner at sdr_cas_n_reg, 0.199 ns at the slow one).
#
# Both edits hook the commands that eco.tcl calls, so the rest of the round
# (legalization, wires, routing, extraction and the summary) is its own.

# Sinks later than the mean by more than this move (ns): sign-off's window is
# 3% of the shift period, 1.5 ns, and 0.3 ns are left for the routing of the
# round and the typical corner
set ::early_window 1.2
set ::early_tap_margin 0.2
set ::early_repeat_um 400.0
set ::slow_sink_slew 0.16
set ::slow_sink_reach 100.0

rename global_route eco_trim_global_route
proc global_route {args} {
  eco_trim_global_route {*}$args
  if {"-start_incremental" in $args && "early" in $::edits} {
    if {[catch {early_leaves} message]} {
      puts $::errorInfo
      utl::error FLW 81 "early leaves: $message"
    }
  }
}

# Hold repair in shift mode leaves the nets from the bidirectional pads
# alone, as the shift round does (flow/eco_shift.tcl): their functional setup
# has no room for delay (design review W10).
rename repair_timing eco_trim_repair_timing
proc repair_timing {args} {
  if {"sinks" in $::edits && ![info exists ::sinks_done]} {
    set ::sinks_done 1
    slow_sinks
  }
  set kept {}
  if {"-hold" in $args && [string match *shift.sdc* $::env(FLOW_SDC)]} {
    set kept [inout_nets]
    # Nor does this session's hold repair, or eco_last.tcl's delay cells after
    # it, take these paths up; sign-off times them as before
    if {![info exists ::inout_hold_left]} {
      set ::inout_hold_left 1
      # (the ports in a variable: OpenSTA reads the command's own text back
      # as a list, which a bracket in it breaks)
      set data_ports [get_ports {sdr_dq[*]}]
      set_false_path -hold -from $data_ports
    }
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  eco_trim_repair_timing {*}$args
  foreach net $kept {
    $net setDoNotTouch 0
  }
  if {[llength $kept]} {
    puts "eco $::stage nets from bidirectional pads kept from hold repair: [llength $kept]"
  }
}

# Nets from the bidirectional pads' inputs, through buffers, delay cells and
# the rise-delay pairs of flow/eco.tcl
proc inout_nets {} {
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
      foreach iterm [trim_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        } elseif {[string match *_rise_* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $kept
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trim_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Odd number of inverters between a clock net and the first cell up its tree
# that is neither a buffer nor an inverter (the pad or a clock gate)
proc clock_inverted {net} {
  set inverted 0
  for {set level 0} {$level < 64} {incr level} {
    set driver [trim_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $inverted
}

# A new cell at a place, its input on one net and its output on a new one
proc trim_cell {master name input_net location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  set dbu [$::block getDbUnitsPerMicron]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return [list $inst $output]
}

proc early_leaves {} {
  set half [expr {[get_property [get_clocks core_clk] period] / 2.0}]

  # Latency of every register clock pin; inverted sinks count from the
  # falling edge
  set sinks {}
  set total 0.0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival > 1e6} {
      continue
    }
    set iterm [$::block findITerm [db_name [get_full_name $pin]]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [trim_driver [$iterm getNet]]
    set inverted [clock_inverted [$iterm getNet]]
    set latency [expr {$inverted ? $arrival - $half : $arrival}]
    set total [expr {$total + $latency}]
    lappend sinks [list $iterm $inverted $latency $driver]
  }
  if {![llength $sinks]} {
    utl::error FLW 80 "no register clock pin with an arrival"
  }
  set mean [expr {$total / [llength $sinks]}]
  set limit [expr {$mean + $::early_window}]

  # Leaves: the buffers that drive the inverters of late falling-edge sinks.
  # A sink whose inverter stands higher up, on a falling-edge tree of its
  # own, is counted and left alone.
  set leaves [dict create]
  set deep 0
  foreach sink $sinks {
    lassign $sink iterm inverted latency driver
    if {!$inverted || $latency <= $limit} {
      continue
    }
    set inverter [$driver getInst]
    if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
      incr deep
      continue
    }
    set leaf_driver [trim_driver [[$inverter findITerm A] getNet]]
    if {$leaf_driver eq "" || ![is_buffer [$leaf_driver getInst]]} {
      continue
    }
    dict set leaves [[$leaf_driver getInst] getName] [$leaf_driver getInst]
  }

  # Each leaf's first net up its branch whose falling edge comes no later
  # than the mean sink latency plus the tap's margin, and that has room for
  # a load. The tap, the new buffer, the leaf and the inverter add about
  # 0.4 ns, which puts the moved sinks about 0.6 ns after the mean.
  set groups [dict create]
  dict for {name leaf} $leaves {
    set parent [[$leaf findITerm A] getNet]
    set driver [trim_driver $parent]
    set target ""
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL"} {
        break
      }
      set upper_driver [trim_driver $upper]
      if {$upper_driver eq ""} {
        break
      }
      set pin [get_pins -quiet [iterm_name $upper_driver]]
      set arrival [expr {$pin eq "" ? 1e9 : [get_property $pin arrival_max_fall] - $half}]
      if {$arrival <= $mean + $::early_tap_margin && [llength [trim_loads $upper]] < 8} {
        set target $upper
        break
      }
      set driver $upper_driver
    }
    if {$target eq ""} {
      puts "eco $::stage early: leaf $name has no net early enough with room up its branch"
      continue
    }
    dict lappend groups [$target getName] [$leaf findITerm A]
  }

  # New buffers, 8 leaves each, at the leaves' centre. They hang on a tap: a
  # buffer beside the trunk net's driver, which is the net's only new load,
  # so that the net's own sinks keep their arrival (a first try of run 12
  # hung the new buffers on the trunk nets themselves, and their wires slowed
  # one branch of the tree by 0.5 ns on the round's own extraction, so that
  # shift hold failed at 632 endpoints, fast). A tap drives 8 new buffers at
  # most.
  set made 0
  set taps 0
  set repeaters 0
  set moved 0
  set registers {}
  dict for {target_name inputs} $groups {
    set target [$::block findNet $target_name]
    set tap_output ""
    foreach group [split_by_place $inputs 8] {
      if {$tap_output eq "" || [llength [trim_loads $tap_output]] >= 8} {
        while {[llength [trim_loads $target]] >= 8} {
          set driver [trim_driver $target]
          if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            set target ""
            break
          }
          set target [[[$driver getInst] findITerm A] getNet]
        }
        if {$target eq ""} {
          puts "eco $::stage early: no room for [llength $group] leaves of $target_name"
          continue
        }
        lassign [trim_cell sg13g2_buf_16 eco_${::stage}_tap_[incr taps] $target [pin_centre [list [trim_driver $target]]]] tap tap_output
        $tap_output setSigType CLOCK
      }
      # Repeaters on the way from a far tap, one each 400 um (run 12: a new
      # buffer 1.5 mm from its tap took 0.72 ns at the fast corner, and its
      # 26 registers stayed over the port skew limit)
      set centre [pin_centre $group]
      lassign [pin_centre [list [trim_driver $tap_output]]] tap_x tap_y
      lassign $centre group_x group_y
      set steps [expr {int((abs($group_x - $tap_x) + abs($group_y - $tap_y)) / $::early_repeat_um)}]
      set input_net $tap_output
      for {set step 1} {$step <= $steps} {incr step} {
        set fraction [expr {double($step) / ($steps + 1)}]
        set location [list [expr {$tap_x + ($group_x - $tap_x) * $fraction}] [expr {$tap_y + ($group_y - $tap_y) * $fraction}]]
        lassign [trim_cell sg13g2_buf_16 eco_${::stage}_repeat_[incr repeaters] $input_net $location] repeater input_net
        $input_net setSigType CLOCK
      }
      lassign [trim_cell sg13g2_buf_16 eco_${::stage}_early_[incr made] $input_net $centre] buffer output
      $output setSigType CLOCK
      foreach input $group {
        $input disconnect
        $input connect $output
        incr moved
        foreach inverter [trim_loads [[[$input getInst] findITerm X] getNet]] {
          set inv_out [[$inverter getInst] findITerm Y]
          if {$inv_out eq "NULL" || [$inv_out getNet] eq "NULL"} {
            continue
          }
          foreach clock_pin [trim_loads [$inv_out getNet]] {
            lappend registers [$clock_pin getInst]
          }
        }
      }
    }
  }
  puts [format "eco %s early: mean %.3f ns, limit %.3f ns, leaves %d, moved %d, taps %d, repeaters %d, buffers %d, registers %d, late sinks without their own inverter %d" \
          $::stage $mean $limit [dict size $leaves] $moved $taps $repeaters $made [llength $registers] $deep]

  # The moved registers' scan enables on a branch of their own
  set enables {}
  foreach register $registers {
    set enable [$register findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      lappend enables $enable
    }
  }
  if {[llength $enables]} {
    set pad_net [[[$::block findInst u_pad_scan_en] findITerm p2c] getNet]
    foreach enable $enables {
      $enable disconnect
    }
    set level $enables
    set count 0
    while {[llength $level] > 8} {
      set inputs {}
      foreach group [split_by_place $level 8] {
        lassign [trim_cell sg13g2_buf_4 eco_${::stage}_enable_[incr count] $pad_net [pin_centre $group]] buffer output
        [$buffer findITerm A] disconnect
        foreach iterm $group {
          $iterm connect $output
        }
        lappend inputs [$buffer findITerm A]
      }
      set level $inputs
    }
    # The root stands at the pad, so that the pad drives no long wire
    set pad_output [[$::block findInst u_pad_scan_en] findITerm p2c]
    lassign [trim_cell sg13g2_buf_8 eco_${::stage}_enable_root $pad_net [pin_centre [list $pad_output]]] root root_net
    foreach iterm $level {
      $iterm connect $root_net
    }
    puts "eco $::stage early: scan enables of [llength $enables] registers on a branch of [expr {$count + 1}] buffers from the scan_en pad"
  }
}

# Clock pins with a slow edge: a buffer beside them
proc slow_sinks {} {
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::slow_sink_slew} {
      set iterm [$::block findITerm [db_name [get_full_name $pin]]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict lappend slow [[$iterm getNet] getName] $iterm
    }
  }
  set buffers 0
  dict for {net_name iterms} $slow {
    set groups [place_groups $iterms $::slow_sink_reach]
    foreach group $groups {
      buffer_loads $group sg13g2_buf_8 [pin_centre $group]
      incr buffers
    }
    puts "eco $::stage clock net $net_name: [llength $iterms] slow sinks buffered in [llength $groups] groups"
  }
  puts "eco $::stage slow-sink nets [dict size $slow], buffers $buffers"
}

# Pins in groups whose members lie within reach (um, Manhattan) of the group's
# first pin, in the order given. One buffer at the centre of a net's slow pins
# served run 19; on run 20 it stood between a pin in u_fdi3 and one in u_fdi4,
# on either side of the two macros, and drove both over the macros' edge:
# sign-off read 178.6 ps at the typical corner at the u_fdi4 pin, and the
# buffer that the cleaning round then put beside that pin took its insertion
# to 3.520 ns at the slow corner, over the 3.5 ns limit.
proc place_groups {iterms reach} {
  set groups {}
  foreach iterm $iterms {
    lassign [pin_centre [list $iterm]] x y
    set found 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $reach} {
        lappend members $iterm
        lset groups $i [list $group_x $group_y $members]
        set found 1
        break
      }
    }
    if {!$found} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return [lmap group $groups {lindex $group 2}]
}

source $::env(FLOW_DIR)/eco_last.tcl
