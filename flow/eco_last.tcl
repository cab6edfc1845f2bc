# The last ECO rounds: a round of flow/eco.tcl as it stands, with one edit
# more after its hold repair.
#
# repair_timing -hold leaves a few endpoints in a round (RSZ-0064). Run 10's
# fast hold round left four scan-data pins at up to -0.194 ns, each behind a
# flip-flop output with other loads. Delay cells go in front of each such pin
# alone (insert_buffer -load_pins), one at a time, while the pin's hold slack
# is below the margin and its setup slack stays above a floor, four cells a
# pin at most. With the slow corner loaded the floor is 0.5 ns. In a round at
# the fast corner alone it is 4.5 ns: a path that takes 3.8 ns there takes
# about twice that at the slow corner, and a delay cell adds 0.7 ns.
#
# The edit hooks the resizer's command, so that the rest of the round
# (legalization of the new cells, wires, routing, extraction and the summary)
# is eco.tcl's own.
#
# Setup repair runs without buffering here: in run 10 the first of these
# rounds strung 48 one-drive rebuffer cells in series on one path, which met
# setup on placement estimates and missed it by 1.52 ns on the routed wires.
#
# Before the round's repairs, any chain of four or more rebuffer cells in
# series (each driving the next alone) is taken out. In run 11 the setup
# repair of eco_finish (flow/eco.tcl, with buffering) strung 52 one-drive
# rebuffer cells on u_time_il.u_point's row_state[1] to row_value[0], 6.3 ns
# of buffers, and that path read -1.587 ns on the routed wires. Without
# buffering, the rounds here could only resize such a chain.
#
# The resizer's buffer removal cannot be used with the incremental router
# open: it crashed in GlobalRouter::removeNet in run 6 and stopped with
# GRT-0703 in run 11, both when a routed net is destroyed. A net made before
# the incremental router starts is not routed at all (run 11's first try left
# the new net without wires). So, once the incremental router is open, a new
# net takes the other pins of the chain's first net and the loads of its last
# net, the chain's cells are disconnected, and the router lays the new net
# with the others. The emptied nets and the chain's cells are destroyed after
# the incremental router has closed, before detailed routing.
rename repair_timing eco_resizer_repair_timing
rename global_route eco_router_global_route

proc global_route {args} {
  eco_router_global_route {*}$args
  if {"-start_incremental" in $args} {
    set ::unchained [remove_rebuffer_chains 4]
  } elseif {"-end_incremental" in $args && [info exists ::unchained]} {
    lassign $::unchained cells nets
    foreach cell $cells {
      odb::dbInst_destroy $cell
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    puts "eco $::stage rebuffer cells destroyed [llength $cells], nets [llength $nets]"
  }
}

proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffering
  }
  eco_resizer_repair_timing {*}$args
  if {"-hold" in $args} {
    hold_load_delays 0.04 [expr {"slow" in $::corners ? 0.5 : 4.5}] 4
  }
}

# The one buffer that a net's only load is, if it is one
proc lone_buffer_load {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

proc remove_rebuffer_chains {shortest} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![string match rebuffer* [$inst getName]]
        || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    # Heads only: a chain starts where the cell before is no rebuffer cell
    # driving this one alone
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match rebuffer* [[$driver getInst] getName]]
        && [lone_buffer_load [[$inst findITerm A] getNet]] eq $inst} {
      continue
    }
    set chain [list $inst]
    set next [lone_buffer_load [[$inst findITerm X] getNet]]
    while {$next ne "" && [string match rebuffer* [$next getName]]} {
      lappend chain $next
      set next [lone_buffer_load [[$next findITerm X] getNet]]
    }
    if {[llength $chain] >= $shortest} {
      lappend chains $chain
    }
  }
  set merged 0
  set cells {}
  set nets {}
  foreach chain $chains {
    set head [lindex $chain 0]
    set first [[$head findITerm A] getNet]
    set last [[[lindex $chain end] findITerm X] getNet]
    if {[llength [$first getBTerms]] || [llength [$last getBTerms]]} {
      puts "eco $::stage rebuffer chain at [$head getName] kept: it reaches a port"
      continue
    }
    set net [odb::dbNet_create $::block eco_${::stage}_unchained_[incr merged]]
    set moving {}
    foreach iterm [$first getITerms] {
      if {[$iterm getInst] ne $head} {
        lappend moving $iterm
      }
    }
    foreach iterm [$last getITerms] {
      if {[$iterm getInst] ne [lindex $chain end]} {
        lappend moving $iterm
      }
    }
    lappend nets $first
    foreach cell $chain {
      lappend nets [[$cell findITerm X] getNet]
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          $iterm disconnect
        }
      }
      lappend cells $cell
    }
    foreach iterm $moving {
      $iterm disconnect
      $iterm connect $net
    }
    puts "eco $::stage rebuffer chain of [llength $chain] from [$head getName] to [[lindex $chain end] getName] disconnected, [llength $moving] pins on [$net getName]"
  }
  puts "eco $::stage rebuffer cells disconnected [llength $cells]"
  return [list $cells $nets]
}

proc hold_load_delays {margin setup_floor most} {
  set pins [dict create]
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -corner $corner \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path_end endpoint]]
      # Output ports have no load pin to delay
      if {[string first / $name] >= 0} {
        dict set pins $name 1
      }
    }
  }
  set cells 0
  set left 0
  foreach name [dict keys $pins] {
    set pin [get_pins $name]
    set iterm [$::block findITerm [db_name $name]]
    set count 0
    while {$count < $most && [get_property $pin slack_min] < $margin
           && [get_property $pin slack_max] > $setup_floor} {
      set location [pin_centre [list $iterm]]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
        -buffer_name eco_${::stage}_hold_delay -net_name eco_${::stage}_hold_delay_net
      incr count
      incr cells
    }
    set slack [get_property $pin slack_min]
    if {$slack < 0} {
      incr left
    }
    puts [format "eco %s %s: %d hold delay cells, hold slack %.3f ns, setup slack %.3f ns" \
            $::stage $name $count $slack [get_property $pin slack_max]]
  }
  puts "eco $::stage hold pins [dict size $pins], delay cells $cells, pins still failing $left"
}

source $::env(FLOW_DIR)/eco.tcl
