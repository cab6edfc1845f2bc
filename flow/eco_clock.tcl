# Clock balance on the routed database: a round of flow/eco_last.tcl with one
# edit more, "balance", made before any parasitics are read (a connection
# changed after read_spef stops the next repair with EST-0104).
#
# The clock-tree stage balances core_clk's register sinks on placement
# estimates, and routing does not move them alike: on run 18's first routed
# database the rising-edge registers came 0.16 to 0.86 ns earlier than on the
# estimates (median 0.42 ns), the falling-edge ones 0.25 ns earlier (median),
# so that the skew read 0.79 ns at both corners where the estimates gave 0.32
# and 0.63 ns, and the falling-edge registers of the SRAMs whose inverter had
# delay cells ahead of it came latest (3.50 ns at the slow corner). This round
# works from the latencies that flow/clock_leaves.tcl measured on its input
# database at each corner, with the extracted wires scaled to the corner as
# sign-off scales them (CLOCK_LEAVES_slow.txt and CLOCK_LEAVES_fast.txt, one
# session a corner):
# - A leaf whose registers come after 3.42 ns at the slow corner loses delay
#   cells that the clock-tree stage's balance put in series ahead of it, the
#   fewest that cover the excess by their nominal delays; for a falling-edge
#   register those stand ahead of its SRAM's inverter, and the SRAM's latest
#   register decides.
# - The latest register after that sets a top at each corner, and a floor
#   lies 0.62 ns below it (0.7 ns of skew less 0.08 ns for this round's own
#   wires).
# - A leaf net whose registers come before the floor at either corner gets
#   delay cells ahead of its buffer (or ahead of a buffer of its own, where
#   its driver drives other pins too), enough for both corners, no more than
#   keeps its latest register 0.02 ns under the top at each. The cells' and
#   the tree's delays at the fast corner are about 0.46 of those at the slow
#   one (Liberty: dlygate4sd1_1 0.103 against 0.222 ns, buf_16 0.070 against
#   0.127 ns at light load), so a fast-corner need counts 1/0.46 times.
# With BALANCE_DRY_RUN set, the session ends after the edit, for a look at
# what it would do.
#
# The first of three balance rounds in the chain to the sign-off views (run
# 19). On run 18's closing database it made the slow corner's skew worse
# (0.79 to 1.11 ns): the latest rising-edge registers stood behind the
# earlier rounds' slow-sink buffers, with no balance cell ahead of them;
# taking the rising-edge roots' cells out moved every rising-edge leaf up,
# and a leaf that had also lost cells of its own was then left out of the
# raise (runs/r18_falling_trees.rst). The two rounds of
# flow/eco_clock_trim.tcl after it take up what it leaves.

set ::balance_insertion 3.42
set ::balance_skew 0.62
set ::balance_ratio 0.46
set ::balance_cells {{sg13g2_dlygate4sd3_1 0.71} {sg13g2_dlygate4sd2_1 0.38} {sg13g2_dlygate4sd1_1 0.28} {sg13g2_buf_2 0.15} {sg13g2_buf_1 0.10}}

# Sinks of one corner's file as a dict: pin -> {kind latency net driver}
proc balance_read {corner} {
  set file $::env(CLOCK_LEAVES)_$corner.txt
  if {![file readable $file]} {
    utl::error FLW 108 "no clock latencies $file"
  }
  set sinks [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    # Fields as written, the database's escapes in names kept
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 1]]} {
      utl::error FLW 109 "unreadable line in $file: $line"
    }
    lassign $fields kind latency net driver pin
    dict set sinks $pin [list $kind $latency $net $driver]
  }
  close $stream
  if {[dict size $sinks] < 9000} {
    utl::error FLW 110 "only [dict size $sinks] sinks in $file"
  }
  return $sinks
}

# A cell of master ahead of pins (iterms) that share a net, placed at x y (dbu):
# the cell takes the net, the pins a new net from the cell. By hand on the
# database, as the removals are: insert_buffer stopped with a floating-point
# exception here in a first try.
set ::balance_count 0
proc balance_insert {master iterms x y} {
  set name eco_${::stage}_balance_[incr ::balance_count]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [[lindex $iterms 0] getNet]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# Nominal delay (ns, slow corner) of a cell that the clock-tree stage's balance
# put in, or "" for any other cell
proc balance_delay {inst} {
  if {![regexp {^(falling_)?clock_balance_[0-9]} [$inst getName]]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  foreach step $::balance_cells {
    lassign $step cell delay
    if {$cell eq $master} {
      return $delay
    }
  }
  return ""
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc balance_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# The balance cells in series ahead of an instance's input A, each driving
# the next alone, nearest first, as {cell delay}
proc balance_chain {inst} {
  set chain {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [balance_loads $net] == 1} {
    set driver [balance_driver $net]
    if {$driver eq "" || [balance_delay $driver] eq ""} {
      break
    }
    lappend chain [list $driver [balance_delay $driver]]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Cells of a chain to take out for at least excess ns: the smallest cell that
# covers what is left, or else the largest, until it is covered
proc balance_pick {chain excess} {
  set picked {}
  set taken 0.0
  set left [lsort -real -index 1 $chain]
  while {$taken < $excess && [llength $left]} {
    set choice ""
    foreach item $left {
      if {[lindex $item 1] >= $excess - $taken} {
        set choice $item
        break
      }
    }
    if {$choice eq ""} {
      set choice [lindex $left end]
    }
    lappend picked $choice
    set taken [expr {$taken + [lindex $choice 1]}]
    set left [lsearch -all -inline -not -exact $left $choice]
  }
  return [list $picked $taken]
}

proc clock_balance {} {
  set block $::block
  set slow [balance_read slow]
  set fast [balance_read fast]
  if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    utl::error FLW 111 "the two corners' files name different sinks"
  }

  # Leaf nets and their sinks' latencies at both corners
  set nets [dict create]
  dict for {pin info} $slow {
    lassign $info kind latency net driver
    dict lappend nets $net [list $pin $latency [lindex [dict get $fast $pin] 1] $kind $driver]
  }
  set leaves [dict create]
  dict for {net_name members} $nets {
    dict set leaves $net_name [list \
      [tcl::mathfunc::min {*}[lmap m $members {lindex $m 1}]] [tcl::mathfunc::max {*}[lmap m $members {lindex $m 1}]] \
      [tcl::mathfunc::min {*}[lmap m $members {lindex $m 2}]] [tcl::mathfunc::max {*}[lmap m $members {lindex $m 2}]]]
  }

  # Late leaves: balance cells ahead of them come out. For a falling-edge
  # register the cells stand ahead of its SRAM's inverter, shared by the
  # SRAM's leaves, so the SRAM's latest register decides.
  set removals {}
  set shifts [dict create]
  set own_removal [dict create]
  set group_high [dict create]
  set group_shift [dict create]
  set group_nets [dict create]
  dict for {net_name members} $nets {
    set driver [lindex $members 0 4]
    if {[regexp {^falling_clock_([0-9]+)_leaf_} $driver -> group]} {
      dict lappend group_nets $group $net_name
      set high [lindex [dict get $leaves $net_name] 1]
      if {![dict exists $group_high $group] || $high > [dict get $group_high $group]} {
        dict set group_high $group $high
      }
    }
  }
  dict for {group high} $group_high {
    set excess [expr {$high - $::balance_insertion}]
    if {$excess <= 0} {
      continue
    }
    set chain {}
    foreach inst [$block getInsts] {
      if {[string match falling_clock_${group}_root_* [$inst getName]]} {
        lappend chain {*}[balance_chain $inst]
      }
    }
    lassign [balance_pick $chain $excess] picked taken
    lappend removals {*}$picked
    dict set group_shift $group $taken
    foreach net_name [dict get $group_nets $group] {
      dict set shifts $net_name $taken
      dict set own_removal $net_name 1
    }
    puts [format "eco %s balance: falling-edge group %s at %.3f ns, %d of %d cells ahead of its inverters out (%.2f ns)" \
            $::stage $group $high [llength $picked] [llength $chain] $taken]
  }
  # A falling-edge middle buffer whose registers still come after the
  # ceiling moves onto the nearest other SRAM's inverter within 500 um whose
  # registers come at least 0.10 ns before it, where that inverter drives
  # fewer than 8 loads. In run 18, ten of u_byi's registers stand 450 um from
  # the rest, beside u_byd's across the SRAM, and their middle buffer's wire
  # from u_byi's inverter around the SRAM took 0.36 ns.
  set moves {}
  set inverters {}
  foreach inst [$block getInsts] {
    if {[regexp {^falling_clock_([0-9]+)_root_} [$inst getName]]} {
      lappend inverters $inst
    }
  }
  set inverter_loads [dict create]
  foreach inverter $inverters {
    dict set inverter_loads [$inverter getName] [balance_loads [[$inverter findITerm Y] getNet]]
  }
  set mid_high [dict create]
  set mid_nets [dict create]
  dict for {net_name members} $nets {
    set driver [lindex $members 0 4]
    if {![regexp {^falling_clock_([0-9]+)_leaf_} $driver]} {
      continue
    }
    set mid [balance_driver [[[$block findInst $driver] findITerm A] getNet]]
    if {$mid eq "" || ![regexp {^falling_clock_[0-9]+_mid_} [$mid getName]]} {
      continue
    }
    set shift [expr {[dict exists $shifts $net_name] ? [dict get $shifts $net_name] : 0.0}]
    set high [expr {[lindex [dict get $leaves $net_name] 1] - $shift}]
    dict lappend mid_nets [$mid getName] $net_name
    if {![dict exists $mid_high [$mid getName]] || $high > [dict get $mid_high [$mid getName]]} {
      dict set mid_high [$mid getName] $high
    }
  }
  dict for {mid_name high} $mid_high {
    if {$high <= $::balance_insertion} {
      continue
    }
    set mid [$block findInst $mid_name]
    regexp {^falling_clock_([0-9]+)_mid_} $mid_name -> own
    lassign [$mid getLocation] mx my
    set best ""
    set best_distance 500000
    foreach inverter $inverters {
      regexp {^falling_clock_([0-9]+)_root_} [$inverter getName] -> group
      if {$group eq $own || [dict get $inverter_loads [$inverter getName]] >= 8} {
        continue
      }
      if {![dict exists $group_high $group]} {
        continue
      }
      set taken [expr {[dict exists $group_shift $group] ? [dict get $group_shift $group] : 0.0}]
      if {[dict get $group_high $group] - $taken > $high - 0.10} {
        continue
      }
      lassign [$inverter getLocation] ix iy
      set distance [expr {abs($ix - $mx) + abs($iy - $my)}]
      if {$distance < $best_distance} {
        set best $inverter
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts [format "eco %s balance: %s at %.3f ns has no nearby earlier inverter" $::stage $mid_name $high]
      continue
    }
    regexp {^falling_clock_([0-9]+)_root_} [$best getName] -> group
    set taken [expr {[dict exists $group_shift $group] ? [dict get $group_shift $group] : 0.0}]
    set expected [expr {[dict get $group_high $group] - $taken + 0.05}]
    lappend moves [list $mid $best]
    dict incr inverter_loads [$best getName]
    foreach net_name [dict get $mid_nets $mid_name] {
      set shift [expr {[dict exists $shifts $net_name] ? [dict get $shifts $net_name] : 0.0}]
      dict set shifts $net_name [expr {$shift + max(0.0, $high - $expected)}]
      dict set own_removal $net_name 1
    }
    puts [format "eco %s balance: %s at %.3f ns onto %s, %.0f um away (its registers up to %.3f ns)" \
            $::stage $mid_name $high [$best getName] [expr {$best_distance / 1000.0}] [expr {$expected - 0.05}]]
  }

  # Other late leaves lose cells of their own
  set late 0
  dict for {net_name range} $leaves {
    lassign $range low_slow high_slow
    set shift [expr {[dict exists $shifts $net_name] ? [dict get $shifts $net_name] : 0.0}]
    set excess [expr {$high_slow - $shift - $::balance_insertion}]
    if {$excess <= 0 || [dict exists $own_removal $net_name]} {
      continue
    }
    set driver [balance_driver [$block findNet $net_name]]
    if {$driver eq ""} {
      continue
    }
    lassign [balance_pick [balance_chain $driver] $excess] picked taken
    if {[llength $picked]} {
      lappend removals {*}$picked
      dict set shifts $net_name [expr {$shift + $taken}]
      dict set own_removal $net_name 1
      incr late
    }
  }

  # Where rising-edge leaves still come after the ceiling, the delay cells
  # ahead of the rising-edge tree's roots come out, and every rising-edge
  # leaf moves up by their delay
  set rising_high 0.0
  set other_high 0.0
  dict for {net_name members} $nets {
    set shift [expr {[dict exists $shifts $net_name] ? [dict get $shifts $net_name] : 0.0}]
    set high [expr {[lindex [dict get $leaves $net_name] 1] - $shift}]
    if {[lindex $members 0 3] eq "rising"} {
      set rising_high [expr {max($rising_high, $high)}]
    } else {
      set other_high [expr {max($other_high, $high)}]
    }
  }
  # (only where that lowers the top by 0.05 ns or more: the leaves that then
  # come before the floor each take delay cells again)
  puts [format "eco %s balance: rising-edge leaves up to %.3f ns, the others up to %.3f ns" $::stage $rising_high $other_high]
  if {$rising_high > max($::balance_insertion, $other_high) + 0.05} {
    set root_cells {}
    foreach inst [$block getInsts] {
      if {[string match clock_balance_root_* [$inst getName]]} {
        set delay 0.0
        foreach step $::balance_cells {
          if {[lindex $step 0] eq [[$inst getMaster] getName]} {
            set delay [lindex $step 1]
          }
        }
        lappend root_cells [list $inst $delay]
      }
    }
    # One shift for all: the smallest delay among the roots' cells in series
    set root_shift [expr {[llength $root_cells] ? [tcl::mathfunc::min {*}[lmap c $root_cells {lindex $c 1}]] : 0.0}]
    if {[llength $root_cells] && $root_shift > 0} {
      lappend removals {*}$root_cells
      dict for {net_name members} $nets {
        if {[lindex $members 0 3] eq "rising"} {
          set shift [expr {[dict exists $shifts $net_name] ? [dict get $shifts $net_name] : 0.0}]
          dict set shifts $net_name [expr {$shift + $root_shift}]
        }
      }
    }
    puts [format "eco %s balance: rising-edge leaves up to %.3f ns; %d cells ahead of the roots out (%.2f ns)" \
            $::stage $rising_high [llength $root_cells] $root_shift]
  }

  # Top and floor at each corner, after the removals
  dict for {net_name range} $leaves {
    lassign $range low_slow high_slow low_fast high_fast
    set shift [expr {[dict exists $shifts $net_name] ? [dict get $shifts $net_name] : 0.0}]
    set range [list [expr {$low_slow - $shift}] [expr {$high_slow - $shift}] \
                 [expr {$low_fast - $shift * $::balance_ratio}] [expr {$high_fast - $shift * $::balance_ratio}]]
    dict set leaves $net_name $range
  }
  set tops(slow) [tcl::mathfunc::max {*}[lmap {n r} $leaves {lindex $r 1}]]
  set tops(fast) [tcl::mathfunc::max {*}[lmap {n r} $leaves {lindex $r 3}]]
  foreach corner {slow fast} {
    set floors($corner) [expr {$tops($corner) - $::balance_skew}]
  }
  puts [format "eco %s balance: %d cells to come out (%d rising-edge leaves); top %.3f ns slow, %.3f ns fast; floor %.3f ns slow, %.3f ns fast" \
          $::stage [llength $removals] $late $tops(slow) $tops(fast) $floors(slow) $floors(fast)]

  # Early leaves get delay cells
  set delayed 0
  set added 0
  dict for {net_name range} $leaves {
    lassign $range low_slow high_slow low_fast high_fast
    set need [expr {max($floors(slow) - $low_slow, ($floors(fast) - $low_fast) / $::balance_ratio)}]
    set room [expr {min($tops(slow) - 0.02 - $high_slow, ($tops(fast) - 0.02 - $high_fast) / $::balance_ratio)}]
    if {$need < 0.05 || $room < 0.08 || [dict exists $own_removal $net_name]} {
      continue
    }
    set need [expr {min($need, $room)}]
    set net [$block findNet $net_name]
    set members [dict get $nets $net_name]
    set driver [balance_driver $net]
    set iterms [lmap m $members {$block findITerm [lindex $m 0]}]
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] && [balance_loads $net] == [llength $members]} {
      set anchor $driver
    } else {
      set sx 0
      set sy 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set anchor [balance_insert sg13g2_buf_4 $iterms [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
      set need [expr {$need - 0.15}]
      set room [expr {$room - 0.15}]
      incr added
    }
    lassign [$anchor getLocation] ax ay
    foreach step $::balance_cells {
      lassign $step cell delay
      while {$delay <= $need + 0.04 && $delay <= $room + 0.02} {
        balance_insert $cell [list [$anchor findITerm A]] $ax $ay
        set need [expr {$need - $delay}]
        set room [expr {$room - $delay}]
        incr added
      }
    }
    incr delayed
  }

  # The removals last, by hand on the database (insert_buffer after a
  # connection changed by hand stopped with EST-0104 in a first try): each
  # cell's load goes onto the cell's input net
  foreach item $removals {
    set cell [lindex $item 0]
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    set load ""
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    $load disconnect
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $load connect $input
  }
  foreach move $moves {
    lassign $move mid inverter
    set input [$mid findITerm A]
    $input disconnect
    $input connect [[$inverter findITerm Y] getNet]
  }
  puts "eco $::stage balance: [llength $removals] delay cells removed, [llength $moves] middle buffers moved, $delayed leaf nets delayed with $added cells"
}

rename global_route eco_clock_global_route
proc global_route {args} {
  eco_clock_global_route {*}$args
  if {"-start_incremental" in $args && "balance" in $::edits} {
    if {[catch {clock_balance} message]} {
      puts $::errorInfo
      utl::error FLW 113 "clock balance: $message"
    }
    if {[info exists ::env(BALANCE_DRY_RUN)]} {
      exit 0
    }
  }
}

source $::env(FLOW_DIR)/eco_last.tcl
