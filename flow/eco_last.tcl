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
rename repair_timing eco_resizer_repair_timing

proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffering
  }
  eco_resizer_repair_timing {*}$args
  if {"-hold" in $args} {
    hold_load_delays 0.04 [expr {"slow" in $::corners ? 0.5 : 4.5}] 4
  }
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
