# Clock tree, then setup and hold repair at the slow corner against the port
# budgets of the built tree, with a falling-edge tree for each SRAM: the
# flow's clock-tree stage since run 19 (runs 18 and 19,
# runs/r18_falling_trees.rst); flow/cts.tcl is run 16's (CTS_SCRIPT=cts)
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
read_constraints
protect_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Falling-edge registers (R4): every SRAM input is launched from a register
# clocked through one inverter on core_clk. The pad is about 1.15 ns slower
# falling than rising at the slow corner and 0.9 ns at the fast one, where
# its fall is mostly the board's 1.0 ns edge, so these registers need a
# shorter tree than the rising-edge ones. Run 16 moved the inverter to the
# core centre and had the builder make an H-tree under it over the whole core
# for 1,150 registers beside 14 SRAMs; its branch ends drew long wires (3.31
# to 4.05 ns at the slow corner on sign-off's parasitics). Here the registers
# leave the inverter before the builder runs and get a tree for each SRAM
# once the trunk is in (below).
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
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The inverter's registers by SRAM wrapper, the hierarchy above the register
set fall_groups [dict create]
foreach iterm [[[$fall_inverter findITerm Y] getNet] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
    utl::error FLW 97 "the falling-edge inverter drives [$inst getName]/[[$iterm getMTerm] getName], not a register clock pin"
  }
  set name [$inst getName]
  set group [string range $name 0 [expr {[string last . $name] - 1}]]
  lassign [$iterm getAvgXY] found x y
  dict lappend fall_groups $group [list $x $y $iterm]
}
dict for {group items} $fall_groups {
  foreach item $items {
    [lindex $item 2] disconnect
  }
}
set count 0
dict for {group items} $fall_groups {
  incr count [llength $items]
}
utl::info FLW 98 "$count falling-edge registers in [dict size $fall_groups] groups"
set fall_output [[$fall_inverter findITerm Y] getNet]
odb::dbInst_destroy $fall_inverter
odb::dbNet_destroy $fall_output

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
# each with its own tree then taking about as long as a core_clk leaf.
set early_pins [list [[$block findInst u_regen_core.u_clock_reset.sdram_divider_reg] findITerm CLK]]
foreach mux {sdram car spi} {
  lappend early_pins [[$block findInst u_regen_core.u_clock_reset.u_${mux}_clock_mux.u_mux] findITerm A1]
}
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

# The falling-edge trees, built by hand on the placement before any wire is
# estimated (a connection changed by hand after that stopped later estimates
# with EST-0104 in run 17d). Each SRAM's registers are split by place into
# halves until no part holds more than eight or spans more than 100 um: a
# buf_8 for each part, then a buf_16 for each eight or fewer of those within
# 300 um, and an inv_16, the inversion, for each eight or fewer of those (one
# for most SRAMs). Every register thus has three stages of its own. (In a
# first version without the 300 um limit, a u_byi middle buffer drove leaves
# far apart, and its registers came 0.1 ns after the rest of that SRAM's.)
# Each inverter hangs on a chain of buf_16 with a stage each 550 um or less
# along a path that runs upright through the core's middle, which holds no
# SRAM, and then across along the SRAM's register band. The chains start
# from two hubs, one for the SRAMs west of the centre and one for those east
# of it, which the trunk's last but one stage drives beside the trunk's last
# buffer, so that the falling edge takes one stage fewer than the rising-edge
# tree's roots.
proc fall_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 99 "no cell $name"
  }
  return $master
}

# A point moved out of any SRAM (and 4 um clear of it), and into the core
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 4000}] [expr {[$box yMin] - 4000}] \
      [expr {[$box xMax] + 4000}] [expr {[$box yMax] + 4000}]]
  }
}
proc clear_point {x y} {
  set core [$::block getCoreArea]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside {}
        foreach option [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]] {
          lassign $option distance ox oy
          if {$ox > [$core xMin] && $ox < [$core xMax] && $oy > [$core yMin] && $oy < [$core yMax]} {
            lappend inside $option
          }
        }
        lassign [lindex [lsort -real -index 0 $inside] 0] distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

proc fall_cell {master name x y} {
  set inst [odb::dbInst_create $::block [fall_master $master] $name]
  lassign [clear_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc fall_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc centre_of {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# Items as {x y ...}, split in halves across their longer extent until no
# part holds more than size, nor spans more than extent (dbu) on a side
proc halve_by_place {items size {extent 1e12}} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $size && max($wide, $tall) <= $extent)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $extent] \
    [halve_by_place [lrange $sorted $half end] $size $extent]]
}

# One level of a tree: a driver for each part of the loads, as {x y input}
proc fall_level {loads master prefix {extent 1e12}} {
  set drivers {}
  set index 0
  foreach part [halve_by_place $loads 8 $extent] {
    # At the load nearest the part's centre, which is off any SRAM (a centre
    # over an SRAM moved to its nearest edge could lie across it from the
    # loads)
    lassign [centre_of $part] cx cy
    set best 1e18
    foreach load $part {
      set distance [expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}]
      if {$distance < $best} {
        set best $distance
        lassign $load x y
      }
    }
    set inst [fall_cell $master ${prefix}_$index $x $y]
    set net [fall_net ${prefix}_${index}_net]
    [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] connect $net
    foreach load $part {
      [lindex $load 2] connect $net
    }
    lappend drivers [list $x $y [$inst findITerm A]]
    incr index
  }
  return $drivers
}

set trunk_last {}
foreach iterm [[$trunk_end getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_last [$iterm getInst]
  }
}
set hub_net [[$trunk_last findITerm A] getNet]
set hubs [dict create]
foreach side {west east} offset {-200000 200000} {
  set hub [fall_cell sg13g2_buf_16 falling_clock_hub_$side [expr {$centre_x + $offset}] $centre_y]
  [$hub findITerm A] connect $hub_net
  set net [fall_net falling_clock_hub_${side}_net]
  [$hub findITerm X] connect $net
  lassign [$hub getLocation] hx hy
  dict set hubs $side [list $hx $hy $net]
}

set group_index 0
set fall_roots [dict create]
dict for {group items} $fall_groups {
  set tag falling_clock_$group_index
  set leaves [fall_level $items sg13g2_buf_8 ${tag}_leaf 100000]
  set mids [fall_level $leaves sg13g2_buf_16 ${tag}_mid 300000]
  set roots [fall_level $mids sg13g2_inv_16 ${tag}_root]
  if {[llength $roots] > 8} {
    utl::error FLW 100 "$group: [llength $roots] falling-edge inverters"
  }
  dict set fall_roots $group [lmap root $roots {[lindex $root 2] getInst}]

  # A chain for each inverter: upright from the hub to the inverter's
  # height, then across
  set root_index 0
  foreach root $roots {
    set inverter [[lindex $root 2] getInst]
    lassign [$inverter getLocation] rx ry
    set side [expr {$rx < $centre_x ? "west" : "east"}]
    lassign [dict get $hubs $side] hx hy hub_output
    set upright [expr {abs($ry - $hy)}]
    set length [expr {$upright + abs($rx - $hx)}]
    set chain [expr {max(1, int(ceil(($length - 100000) / 550000.0)))}]
    set previous $hub_output
    for {set stage 0} {$stage < $chain} {incr stage} {
      set along [expr {100000 + $stage * ($length - 100000) / double($chain)}]
      if {$along <= $upright} {
        set x $hx
        set y [expr {$hy + ($ry > $hy ? $along : -$along)}]
      } else {
        set x [expr {$hx + ($rx > $hx ? 1 : -1) * ($along - $upright)}]
        set y $ry
      }
      set buffer [fall_cell sg13g2_buf_16 ${tag}_feed_${root_index}_$stage $x $y]
      [$buffer findITerm A] connect $previous
      set previous [fall_net ${tag}_feed_${root_index}_${stage}_net]
      [$buffer findITerm X] connect $previous
    }
    [lindex $root 2] connect $previous
    if {[llength [[lindex [dict get $hubs $side] 2] getITerms]] > 9} {
      utl::error FLW 104 "the $side falling-edge hub drives more than 8 chains"
    }
    utl::info FLW 101 [format "%s: %d registers, %d leaves, %d middle buffers; inverter %d of %d at (%.0f, %.0f) um, chain of %d over %.0f um" \
      $group [llength $items] [llength $leaves] [llength $mids] [expr {$root_index + 1}] [llength $roots] \
      [expr {$rx / 1000.0}] [expr {$ry / 1000.0}] $chain [expr {$length / 1000.0}]]
    incr root_index
  }
  incr group_index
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
# slow fall, the gated branches and the falling-edge trees leave the sinks
# spread (run 16: 2.31 to 4.05 ns at the slow corner on sign-off's
# parasitics, 1.01 to 2.30 ns at the fast one), against 3.5 ns for insertion
# and 0.7 ns of skew. Latencies here are the check's (the late arrival of a
# sink's active edge less the time of the clock edge that launched it), at
# the slow corner with placement estimates, which read run 16's falling-edge
# registers 0.35 to 0.42 ns later than its routed wires did. The ceiling,
# 3.80 ns here, is then about 3.4 ns routed, and the floor 0.32 ns below it:
# at the fast corner the pad's fall shrinks less than the tree's stages do,
# so that the falling-edge registers come relatively later there, and the
# rising-edge ones must start high (run 18's first trials: skew 0.47 ns at
# the slow corner and 0.74 ns at the fast one with a floor of 3.40 ns).
# - The rising-edge tree as a whole moves up by delay cells ahead of its
#   roots on the trunk's end, as far as its latest sink may go.
# - Each SRAM's falling-edge tree moves up by delay cells ahead of its
#   inverter, up to a ceiling of its own 0.15 ns lower (see below).
# - A leaf whose sinks all come before the floor gets delay cells ahead of
#   the buffer that drives it (or ahead of a buffer of its own, where its
#   driver is not a buffer or drives other pins too).
set balance_ceiling 3.80
set balance_window 0.32
set fall_ceiling [expr {$balance_ceiling - 0.15}]
set balance_steps {{sg13g2_dlygate4sd3_1 0.71} {sg13g2_dlygate4sd2_1 0.38} {sg13g2_dlygate4sd1_1 0.28} {sg13g2_buf_2 0.15}}
# Ahead of an inv_16 (0.041 pF) the cells take longer: one dlygate4sd2_1
# moved a group 0.52 ns in a first trial, against 0.38 ns ahead of a leaf
set fall_steps {{sg13g2_dlygate4sd3_1 0.96} {sg13g2_dlygate4sd2_1 0.52} {sg13g2_dlygate4sd1_1 0.38} {sg13g2_buf_2 0.20}}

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

# Delay cells, about need ns, ahead of an instance's input A. With a step
# list of its own (the inverters'), a cell goes in only where it adds no
# more than the need and 0.03 ns.
proc delay_ahead {anchor need name {steps ""}} {
  set cells 0
  set strict [expr {$steps ne ""}]
  if {!$strict} {
    set steps $::balance_steps
  }
  lassign [$anchor getLocation] x y
  foreach step $steps {
    lassign $step cell delay
    while {($strict && $delay <= $need + 0.03) || (!$strict && $need > 0.75 * $delay)} {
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

    # Each SRAM's falling-edge tree moves up by delay cells ahead of its
    # inverter, to the floor but no later than its own ceiling. That ceiling
    # lies below the rising-edge one: the falling-edge registers keep their
    # place relative to the rising-edge ones at the fast corner less well,
    # since the pad's fall there shrinks less than the tree's stages do.
    set group_ranges [dict create]
    foreach sink $sinks {
      lassign $sink iterm latency kind
      if {$kind eq "falling"} {
        set name [[$iterm getInst] getName]
        dict lappend group_ranges [string range $name 0 [expr {[string last . $name] - 1}]] $latency
      }
    }
    dict for {group values} $group_ranges {
      if {![dict exists $fall_roots $group]} {
        utl::error FLW 102 "falling-edge registers of $group on no tree of their own"
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set need [expr {min($floor + 0.05 - $low, $fall_ceiling - $high)}]
      set added 0
      if {$need >= 0.1} {
        foreach root [dict get $fall_roots $group] {
          incr added [delay_ahead $root $need falling_clock_balance $fall_steps]
        }
        incr changes $added
      }
      utl::info FLW 103 [format "%s: falling-edge registers %.3f to %.3f ns, %d delay cells ahead of the inverter" $group $low $high $added]
    }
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
