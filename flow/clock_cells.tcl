# Delay of each buffer, inverter and delay cell of core_clk's tree on a
# routed database at one corner (FLOW_CORNERS), on the extracted parasitics
# beside it, scaled to the corner as flow/clock_leaves.tcl scales them. One
# line a cell: name, master, and its delay in ns, the latest arrival of
# core_clk at its output less that at its input, on the edge that comes
# latest at the output. The second clock-balance round
# (flow/eco_clock_trim.tcl) reads these, one file a corner, in place of the
# cells' nominal delays: on run 19 a buf_1 ahead of a root of the rising-edge
# tree took 0.19 ns at the slow corner where the list said 0.10.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $spef]} {
  utl::error FLW 126 "no parasitics $spef beside the input database"
}
read_corner_spef $spef

# Latest arrival of core_clk at a pin on one edge, or ""
proc clock_arrival {pin edge} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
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
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  $paths finish
  return $latest
}

report_worst_slack -max
set out [open $::env(CLOCK_CELLS_OUT).new w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    continue
  }
  set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
  set out_iterm [$inst findITerm $output]
  if {$out_iterm eq "NULL" || [$out_iterm getNet] eq "NULL" || [[$out_iterm getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set name [$inst getName]
  set in_pin [sta::find_pin [string map {[ \\[ ] \\]} $name]/A]
  set out_pin [sta::find_pin [string map {[ \\[ ] \\]} $name]/$output]
  if {$in_pin eq "" || $out_pin eq "" || $in_pin eq "NULL" || $out_pin eq "NULL"} {
    continue
  }
  set best ""
  set best_arrival ""
  foreach out_edge {rise fall} {
    set arrival [clock_arrival $out_pin $out_edge]
    if {$arrival eq ""} {
      continue
    }
    set in_edge [expr {$output eq "Y" ? ($out_edge eq "rise" ? "fall" : "rise") : $out_edge}]
    set input [clock_arrival $in_pin $in_edge]
    if {$input eq ""} {
      continue
    }
    if {$best_arrival eq "" || $arrival > $best_arrival} {
      set best_arrival $arrival
      set best [expr {$arrival - $input}]
    }
  }
  if {$best eq ""} {
    continue
  }
  puts $out [format "%s %s %.4f" $name $master $best]
  incr count
}
close $out
if {$count < 1000} {
  utl::error FLW 127 "only $count clock cells timed"
}
file rename -force $::env(CLOCK_CELLS_OUT).new $::env(CLOCK_CELLS_OUT)
utl::info FLW 128 "$count core_clk tree cells written to $::env(CLOCK_CELLS_OUT)"
