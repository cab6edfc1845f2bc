# The second and third clock-balance rounds on the routed database (run 19):
# a round of flow/eco_last.tcl with one edit more, "trim", made before any
# parasitics are read (a connection changed after read_spef stops the next
# repair with EST-0104), as in flow/eco_clock.tcl.
#
# Each works from the latencies of core_clk's register sinks that
# flow/clock_leaves.tcl measured on the database of the rounds before, one
# session a corner, with the extracted wires scaled to the corner
# (CLOCK_TRIM_LEAVES_slow.txt and _fast.txt); the third also from the delays
# of the tree's cells measured there (CLOCK_TRIM_CELLS_slow.txt and
# _fast.txt, flow/clock_cells.tcl). The first round's database of run 18 read
# 2.586 to 3.700 ns (slow) and 1.145 to 1.941 ns (fast); without ten leaves
# the rising-edge registers spanned 2.911 to 3.288 ns and 1.257 to 1.509 ns,
# the falling-edge ones 2.948 to 3.387 ns and 1.691 to 1.941 ns. Three things
# were left:
# - The falling-edge registers stand later than the rising-edge ones at the
#   fast corner by more than at the slow one: the pad's fall is 1.15 ns slower
#   than its rise at the slow corner and 0.89 ns at the fast one, while the
#   cells of the trees shrink to about 0.46 of their slow delay. So the
#   rising-edge tree moves up by one cell ahead of each of its roots (the
#   topmost cells whose registers all take the rising edge and that have no
#   late leaf below them), the cell of the list below that brings the skews
#   of the two corners closest to each other without lifting the rising-edge
#   registers' 99.5th percentile over the ceiling (3.42 ns, slow).
# - Rising-edge registers behind the earlier ECO rounds' slow-sink buffers
#   (a buffer beside clock pins whose edge was slower than 0.16 ns) came up to
#   0.41 ns after the rest, in two gated trees, with the delay cells that the
#   clock-tree stage's balance put in series higher up their branch. A leaf
#   that comes after the ceiling at either corner loses such cells, or has
#   them swapped for smaller ones, the nearest above it first, each only
#   where every register below that cell then still comes after the floor at
#   both corners (with measured delays: all but up to eight leaf nets, which
#   the raise then lifts again). A buffer that a delay cell, a buf_1 or a
#   buf_2 drives stays.
# - Two leaves that the first round left 0.33 ns early: that round raised
#   only leaves with no removal of their own and then moved every
#   rising-edge leaf up by the roots' cells. Here every shift of a leaf is
#   summed, at each corner, before the floors are taken and the early leaves
#   raised.
# Without measured delays a cell's delay is its nominal one (times 0.46 at the
# fast corner); with them, an existing cell's is its own and a new cell's the
# median of its master's balance cells. On run 19 the nominal 0.10 ns of a
# buf_1 ahead of a root read 0.19 ns (slow), so that the second round's
# expected top of 3.420 ns came out at 3.507 ns; the third round, with
# measured delays, expected 3.454 ns and read 3.461 ns on its own wires.
# With BALANCE_DRY_RUN set, the session ends after the edit.

set ::trim_insertion 3.42
set ::trim_skew 0.62
# With measured delays (a round after the first): the floors of the raise lie
# this far below the top, and a removal may take up to this many leaf nets
# below the floor, which the raise then lifts again
set ::trim_raise_skew 0.58
set ::trim_compensated 8
set ::trim_ratio 0.46
# Nominal delays at the slow corner, as in flow/eco_clock.tcl; buf_4 for the
# clock-tree stage's anchors ahead of a leaf's registers
set ::trim_cells {{sg13g2_dlygate4sd3_1 0.71} {sg13g2_dlygate4sd2_1 0.38} {sg13g2_dlygate4sd1_1 0.28} {sg13g2_buf_4 0.15} {sg13g2_buf_2 0.15} {sg13g2_buf_1 0.10}}
# Cells for the shift of the rising-edge tree, and none
set ::trim_shift_cells {{none 0.0} {sg13g2_buf_1 0.10} {sg13g2_buf_2 0.15} {sg13g2_dlygate4sd1_1 0.28}}

proc trim_read {corner} {
  set file $::env(CLOCK_TRIM_LEAVES)_$corner.txt
  if {![file readable $file]} {
    utl::error FLW 120 "no clock latencies $file"
  }
  set sinks [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 1]]} {
      utl::error FLW 121 "unreadable line in $file: $line"
    }
    lassign $fields kind latency net driver pin
    dict set sinks $pin [list $kind $latency $net $driver]
  }
  close $stream
  if {[dict size $sinks] < 9000} {
    utl::error FLW 122 "only [dict size $sinks] sinks in $file"
  }
  return $sinks
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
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

# The clock input of a cell of the tree: A of buffers, inverters and delay
# cells, CLK of a clock gate; "" for anything else (pads, muxes), where the
# walk up the tree stops
proc trim_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# A cell that a balance put in series and that can come out: the clock-tree
# stage's delay cells and leaf anchors, and the first balance round's cells
proc trim_removable {inst} {
  if {![regexp {^(falling_)?clock_balance_(leaf_)?[0-9]|^eco_eco_clock(_trim)?_balance_[0-9]} [$inst getName]]} {
    return ""
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [trim_loads [$output getNet]]] != 1} {
    return ""
  }
  set master [[$inst getMaster] getName]
  foreach step $::trim_cells {
    if {[lindex $step 0] eq $master} {
      return [lindex $step 1]
    }
  }
  return ""
}

set ::trim_count 0
proc trim_insert {master iterms x y} {
  set name eco_${::stage}_balance_[incr ::trim_count]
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

proc trim_quantile {values q} {
  set values [lsort -real $values]
  return [lindex $values [expr {min([llength $values] - 1, int($q * [llength $values]))}]]
}

# Measured delays of the tree's cells, one file a corner, where the round is
# given them (CLOCK_TRIM_CELLS_slow.txt and _fast.txt, flow/clock_cells.tcl):
# name -> delay, and for each master the median over the balance cells
proc trim_read_cells {} {
  set ::trim_measured [dict create]
  set ::trim_master [dict create]
  if {![info exists ::env(CLOCK_TRIM_CELLS)]} {
    return
  }
  foreach corner {slow fast} {
    set file $::env(CLOCK_TRIM_CELLS)_$corner.txt
    if {![file readable $file]} {
      utl::error FLW 129 "no clock cell delays $file"
    }
    set stream [open $file]
    set by_master [dict create]
    while {[gets $stream line] >= 0} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        utl::error FLW 130 "unreadable line in $file: $line"
      }
      lassign $fields name master delay
      dict set ::trim_measured $name $corner $delay
      if {[regexp {balance} $name]} {
        dict lappend by_master $master $delay
      }
    }
    close $stream
    if {[dict size $by_master] == 0} {
      utl::error FLW 131 "no balance cells in $file"
    }
    dict for {master delays} $by_master {
      dict set ::trim_master $master $corner [trim_quantile $delays 0.5]
    }
  }
}

# Delay of a master at a corner: the median of its measured balance cells,
# else the nominal one (times the ratio at the fast corner)
proc trim_cell_delay {master corner} {
  if {[dict exists $::trim_master $master $corner]} {
    return [dict get $::trim_master $master $corner]
  }
  foreach step $::trim_cells {
    if {[lindex $step 0] eq $master} {
      return [expr {$corner eq "slow" ? [lindex $step 1] : [lindex $step 1] * $::trim_ratio}]
    }
  }
  utl::error FLW 132 "no delay for $master"
}

# Delay of an instance at a corner: measured, else its master's
proc trim_inst_delay {inst corner} {
  if {[dict exists $::trim_measured [$inst getName] $corner]} {
    return [dict get $::trim_measured [$inst getName] $corner]
  }
  return [trim_cell_delay [[$inst getMaster] getName] $corner]
}

proc clock_trim {} {
  set block $::block
  set slow [trim_read slow]
  set fast [trim_read fast]
  if {[lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    utl::error FLW 123 "the two corners' files name different sinks"
  }
  trim_read_cells
  set measured [expr {[dict size $::trim_measured] > 0}]
  puts [format "eco %s trim: %d measured cells" $::stage [dict size $::trim_measured]]

  # Each sink: kind, latencies, net, the cells above it from its leaf up
  set sinks [dict create]
  set kinds [dict create]
  set below [dict create]
  dict for {pin info} $slow {
    lassign $info kind latency net driver
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      utl::error FLW 124 "sink $pin not on net $net in the database"
    }
    set path {}
    set inst [trim_driver [$iterm getNet]]
    while {$inst ne "" && [llength $path] < 40} {
      lappend path [$inst getName]
      dict set kinds [$inst getName] $kind 1
      dict lappend below [$inst getName] $pin
      set input [trim_clock_input $inst]
      if {$input eq ""} {
        break
      }
      set inst [trim_driver [$input getNet]]
    }
    dict set sinks $pin [list $kind $latency [lindex [dict get $fast $pin] 1] $net $path]
  }
  # Shift of each sink at each corner
  set shift [dict create]
  dict for {pin info} $sinks {
    dict set shift $pin {0.0 0.0}
  }
  proc ::trim_at {sinks shift pin corner} {
    lassign [dict get $sinks $pin] kind s f
    lassign [dict get $shift $pin] ds df
    return [expr {$corner eq "slow" ? $s + $ds : $f + $df}]
  }
  proc ::trim_move {shift pins ds df} {
    foreach pin $pins {
      lassign [dict get $shift $pin] s f
      dict set shift $pin [list [expr {$s + $ds}] [expr {$f + $df}]]
    }
    return $shift
  }

  # The shift that brings the two corners' skews (1st to 99th percentiles)
  # closest, the rising-edge 99.5th percentile kept under the ceiling
  set rising_slow {}
  set rising_fast {}
  set other_slow {}
  set other_fast {}
  dict for {pin info} $sinks {
    lassign $info kind s f
    if {$kind eq "rising"} {
      lappend rising_slow $s
      lappend rising_fast $f
    } else {
      lappend other_slow $s
      lappend other_fast $f
    }
  }
  set best ""
  foreach step $::trim_shift_cells {
    set cell [lindex $step 0]
    if {$cell eq "none"} {
      set ds 0.0
      set df 0.0
    } else {
      set ds [trim_cell_delay $cell slow]
      set df [trim_cell_delay $cell fast]
    }
    set top_rising [expr {[trim_quantile $rising_slow 0.995] + $ds}]
    if {$top_rising > $::trim_insertion && $cell ne "none"} {
      continue
    }
    set skew_slow [expr {max([trim_quantile $rising_slow 0.99] + $ds, [trim_quantile $other_slow 0.99]) \
                           - min([trim_quantile $rising_slow 0.01] + $ds, [trim_quantile $other_slow 0.01])}]
    set skew_fast [expr {max([trim_quantile $rising_fast 0.99] + $df, [trim_quantile $other_fast 0.99]) \
                           - min([trim_quantile $rising_fast 0.01] + $df, [trim_quantile $other_fast 0.01])}]
    set worst [expr {max($skew_slow, $skew_fast)}]
    puts [format "eco %s trim: rising-edge shift %s (%.2f ns): skew between percentiles %.3f ns slow, %.3f ns fast" \
            $::stage $cell $ds $skew_slow $skew_fast]
    if {$best eq "" || $worst < [lindex $best 3] - 0.005} {
      set best [list $cell $ds $df $worst]
    }
  }
  lassign $best root_cell root_slow root_fast

  # Leaves: the sinks of a net
  set nets [dict create]
  dict for {pin info} $sinks {
    dict lappend nets [lindex $info 3] $pin
  }
  proc ::trim_range {sinks shift pins corner} {
    set values [lmap pin $pins {trim_at $sinks $shift $pin $corner}]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set all [dict keys $sinks]

  # Ceilings: the slow one; at the fast corner, the 99.9th percentile of the
  # sinks with the rising-edge ones moved up
  set fast_values [lmap pin $all {expr {[lindex [dict get $sinks $pin] 0] eq "rising" ? \
    [lindex [dict get $sinks $pin] 2] + $root_fast : [lindex [dict get $sinks $pin] 2]}}]
  set ceiling(slow) $::trim_insertion
  set ceiling(fast) [trim_quantile $fast_values 0.999]

  # Rising-edge leaves that the shift would take over a ceiling keep their
  # place; the roots of the shift are the topmost cells whose registers all
  # take the rising edge and that have none of those leaves below them
  set held [dict create]
  dict for {net_name pins} $nets {
    set pin [lindex $pins 0]
    if {[lindex [dict get $sinks $pin] 0] ne "rising"} {
      continue
    }
    lassign [trim_range $sinks $shift $pins slow] low high_slow
    lassign [trim_range $sinks $shift $pins fast] low high_fast
    if {$high_slow + $root_slow > $ceiling(slow) || $high_fast + $root_fast > $ceiling(fast)} {
      foreach name [lindex [dict get $sinks $pin] 4] {
        dict set held $name 1
      }
    }
  }
  set roots [dict create]
  if {$root_cell ne "none"} {
    dict for {pin info} $sinks {
      lassign $info kind s f net path
      if {$kind ne "rising"} {
        continue
      }
      foreach name [lreverse $path] {
        if {[dict keys [dict get $kinds $name]] eq "rising" && ![dict exists $held $name]} {
          dict set roots $name 1
          break
        }
      }
    }
  }
  set root_edits [dict keys $roots]
  foreach name $root_edits {
    set shift [trim_move $shift [dict get $below $name] $root_slow $root_fast]
  }
  puts [format "eco %s trim: %d rising-edge roots, %s ahead of each (%.2f ns); %d cells held above late leaves" \
          $::stage [llength $root_edits] $root_cell $root_slow [dict size $held]]

  set slow_values [lmap pin $all {trim_at $sinks $shift $pin slow}]
  set floor(slow) [expr {min([trim_quantile $slow_values 0.001], $ceiling(slow) - $::trim_skew)}]
  set floor(fast) [expr {$ceiling(fast) - $::trim_skew}]
  puts [format "eco %s trim: ceilings %.3f ns slow, %.3f ns fast; floors for removals %.3f and %.3f ns" \
          $::stage $ceiling(slow) $ceiling(fast) $floor(slow) $floor(fast)]

  # Late leaves lose cells above them, nearest first, the latest leaf first
  set removals [dict create]
  set late 0
  set unfixed 0
  set order {}
  dict for {net_name pins} $nets {
    lassign [trim_range $sinks $shift $pins slow] low high
    set excess [expr {$high - $ceiling(slow)}]
    lassign [trim_range $sinks $shift $pins fast] low high
    set excess [expr {max($excess, ($high - $ceiling(fast)) / $::trim_ratio)}]
    if {$excess > 0.01} {
      lappend order [list $net_name $excess]
    }
  }
  foreach item [lsort -real -decreasing -index 1 $order] {
    set net_name [lindex $item 0]
    set pins [dict get $nets $net_name]
    lassign [trim_range $sinks $shift $pins slow] low high
    set excess_slow [expr {$high - $ceiling(slow)}]
    lassign [trim_range $sinks $shift $pins fast] low high
    set excess_fast [expr {$high - $ceiling(fast)}]
    if {max($excess_slow, $excess_fast / $::trim_ratio) <= 0.01} {
      continue
    }
    incr late
    set path [lindex [dict get $sinks [lindex $pins 0]] 4]
    foreach name $path {
      if {max($excess_slow, $excess_fast / $::trim_ratio) <= 0.01} {
        break
      }
      if {[dict exists $removals $name]} {
        continue
      }
      set inst [$block findInst $name]
      if {[trim_removable $inst] eq ""} {
        continue
      }
      # Not a buffer that a delay cell, a buf_1 or a buf_2 drives: that weak
      # output would then drive the buffer's wire (on run 19 a leaf came
      # 0.04 ns later so, where it was to come 0.14 ns earlier)
      set source [trim_driver [[$inst findITerm A] getNet]]
      if {$source ne "" && [regexp {^sg13g2_(dlygate|buf_1$|buf_2$)} [[$source getMaster] getName]]} {
        continue
      }
      set delay_slow [trim_inst_delay $inst slow]
      set delay_fast [trim_inst_delay $inst fast]
      # Out, or a delay cell swapped for a smaller cell of the list: the
      # smallest change that covers the excess at both corners, else the
      # largest, where every register below stays after the floors
      set options [list [list none $delay_slow $delay_fast]]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_dlygate* $master]} {
        set nominal [trim_cell_delay $master slow]
        foreach step $::trim_cells {
          set cell [lindex $step 0]
          if {$cell eq "sg13g2_buf_4" || $cell eq $master} {
            continue
          }
          set cell_slow [trim_cell_delay $cell slow]
          if {$cell_slow < $nominal} {
            lappend options [list $cell [expr {$delay_slow - $cell_slow}] \
                               [expr {$delay_fast - [trim_cell_delay $cell fast]}]]
          }
        }
      }
      lassign [trim_range $sinks $shift [dict get $below $name] slow] low_slow
      lassign [trim_range $sinks $shift [dict get $below $name] fast] low_fast
      # Leaf nets below the cell and the lowest of each at both corners
      set lows {}
      if {$measured} {
        set leaf_pins [dict create]
        foreach pin [dict get $below $name] {
          dict lappend leaf_pins [lindex [dict get $sinks $pin] 3] $pin
        }
        dict for {leaf_net leaf_members} $leaf_pins {
          lappend lows [list $leaf_net [lindex [trim_range $sinks $shift $leaf_members slow] 0] \
                          [lindex [trim_range $sinks $shift $leaf_members fast] 0]]
        }
      }
      set allowed {}
      foreach option $options {
        lassign $option cell cut_slow cut_fast
        if {$cut_slow <= 0} {
          continue
        }
        if {$low_slow - $cut_slow >= $floor(slow) + 0.02 && $low_fast - $cut_fast >= $floor(fast) + 0.02} {
          lappend allowed $option
          continue
        }
        # With measured delays, a few leaf nets (not the late one) may go
        # below the floor, to be raised again
        if {$measured} {
          set below_floor 0
          foreach entry $lows {
            lassign $entry leaf_net leaf_slow leaf_fast
            if {$leaf_slow - $cut_slow < $floor(slow) + 0.02 || $leaf_fast - $cut_fast < $floor(fast) + 0.02} {
              if {$leaf_net eq $net_name} {
                set below_floor 1000
              }
              incr below_floor
            }
          }
          if {$below_floor <= $::trim_compensated} {
            lappend allowed $option
          }
        }
      }
      if {![llength $allowed]} {
        continue
      }
      set allowed [lsort -real -index 1 $allowed]
      set choice [lindex $allowed end]
      foreach option $allowed {
        if {[lindex $option 1] >= $excess_slow && [lindex $option 2] >= $excess_fast} {
          set choice $option
          break
        }
      }
      lassign $choice replacement cut_slow cut_fast
      dict set removals $name $replacement
      set shift [trim_move $shift [dict get $below $name] [expr {-$cut_slow}] [expr {-$cut_fast}]]
      set excess_slow [expr {$excess_slow - $cut_slow}]
      set excess_fast [expr {$excess_fast - $cut_fast}]
      puts [format "eco %s trim: %s (%.2f ns) %s, %.2f ns earlier, above %d registers, for %s" $::stage $name $delay_slow \
              [expr {$replacement eq "none" ? "out" : "to $replacement"}] $cut_slow [llength [dict get $below $name]] $net_name]
    }
    if {max($excess_slow, $excess_fast / $::trim_ratio) > 0.01} {
      incr unfixed
      puts [format "eco %s trim: leaf %s still %.3f ns (slow) over a ceiling" $::stage $net_name \
              [expr {max($excess_slow, $excess_fast / $::trim_ratio)}]]
    }
  }

  # Top and floor at each corner after the shifts and removals
  foreach corner {slow fast} {
    set values [lmap pin $all {trim_at $sinks $shift $pin $corner}]
    set top($corner) [tcl::mathfunc::max {*}$values]
    set floor($corner) [expr {$top($corner) - ($measured ? $::trim_raise_skew : $::trim_skew)}]
  }
  puts [format "eco %s trim: %d late leaves, %d left over; top %.3f ns slow, %.3f ns fast; floor %.3f ns slow, %.3f ns fast" \
          $::stage $late $unfixed $top(slow) $top(fast) $floor(slow) $floor(fast)]

  # Early leaves get delay cells ahead of their buffer (or of a buffer of
  # their own where their driver drives other pins too), enough for both
  # corners (fast needs count 1/ratio times), no more than keeps the leaf
  # 0.02 ns under the top at each
  set delayed 0
  set added 0
  set steps {}
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1} {
    lappend steps [list $cell [trim_cell_delay $cell slow] [trim_cell_delay $cell fast]]
  }
  dict for {net_name pins} $nets {
    lassign [trim_range $sinks $shift $pins slow] low_slow high_slow
    lassign [trim_range $sinks $shift $pins fast] low_fast high_fast
    set need_slow [expr {$floor(slow) - $low_slow}]
    set need_fast [expr {$floor(fast) - $low_fast}]
    set room_slow [expr {$top(slow) - 0.02 - $high_slow}]
    set room_fast [expr {$top(fast) - 0.02 - $high_fast}]
    if {max($need_slow, $need_fast / $::trim_ratio) < 0.05 || min($room_slow, $room_fast / $::trim_ratio) < 0.08} {
      continue
    }
    set net [$block findNet $net_name]
    set driver [trim_driver $net]
    set iterms [lmap pin $pins {$block findITerm $pin}]
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] \
          && [llength [trim_loads $net]] == [llength $pins] && ![dict exists $removals [$driver getName]]} {
      set anchor $driver
    } else {
      set sx 0
      set sy 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set anchor [trim_insert sg13g2_buf_4 $iterms [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
      foreach corner {slow fast} {
        set delay [trim_cell_delay sg13g2_buf_4 $corner]
        set need_$corner [expr {[set need_$corner] - $delay}]
        set room_$corner [expr {[set room_$corner] - $delay}]
      }
      incr added
    }
    lassign [$anchor getLocation] ax ay
    set cells 0
    foreach step $steps {
      lassign $step cell cell_slow cell_fast
      # (with measured delays a cell may pass the need by up to 0.12 ns at
      # the slow corner, where the room allows)
      set over [expr {$measured ? 0.12 : 0.04}]
      while {max($need_slow, $need_fast / $::trim_ratio) > 0.02 \
               && ($cell_slow <= $need_slow + $over || $cell_fast <= $need_fast + $over * $::trim_ratio) \
               && $cell_slow <= $room_slow + 0.02 && $cell_fast <= $room_fast + 0.02 * $::trim_ratio} {
        trim_insert $cell [list [$anchor findITerm A]] $ax $ay
        set need_slow [expr {$need_slow - $cell_slow}]
        set need_fast [expr {$need_fast - $cell_fast}]
        set room_slow [expr {$room_slow - $cell_slow}]
        set room_fast [expr {$room_fast - $cell_fast}]
        incr added
        incr cells
      }
    }
    puts [format "eco %s trim: leaf %s %.3f/%.3f ns slow, %.3f/%.3f ns fast: %d delay cells" \
            $::stage $net_name $low_slow $high_slow $low_fast $high_fast $cells]
    incr delayed
  }

  # The rising-edge roots' cells
  foreach name $root_edits {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    trim_insert $root_cell [list [trim_clock_input $inst]] $x $y
  }

  # The removals last, by hand on the database: each cell's load goes onto
  # the cell's input net, or the cell takes its smaller master
  set swaps 0
  dict for {name replacement} $removals {
    set cell [$block findInst $name]
    if {$replacement ne "none"} {
      $cell swapMaster [[ord::get_db] findMaster $replacement]
      incr swaps
      continue
    }
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    set load [lindex [trim_loads $output] 0]
    $load disconnect
    [$cell findITerm A] disconnect
    [$cell findITerm X] disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $load connect $input
  }
  puts [format "eco %s trim: %d cells removed, %d swapped, %d roots delayed, %d leaf nets delayed with %d cells; expected top %.3f ns slow, %.3f ns fast" \
          $::stage [expr {[dict size $removals] - $swaps}] $swaps [llength $root_edits] $delayed $added $top(slow) $top(fast)]
}

rename global_route eco_clock_trim_global_route
proc global_route {args} {
  eco_clock_trim_global_route {*}$args
  if {"-start_incremental" in $args && "trim" in $::edits} {
    if {[catch {clock_trim} message]} {
      puts $::errorInfo
      utl::error FLW 125 "clock trim: $message"
    }
    if {[info exists ::env(BALANCE_DRY_RUN)]} {
      exit 0
    }
  }
}

source $::env(FLOW_DIR)/eco_last.tcl
