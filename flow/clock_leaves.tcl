# Latency of every core_clk register sink on a routed database at one corner
# (FLOW_CORNERS), on the extracted parasitics beside it, scaled to the corner
# as the ECO rounds and sign-off scale them (parasitics.tcl). One line a sink:
# kind (rising, falling or lockup), latency in ns as check-clocks measures it
# (late arrival of the sink's active edge less the time of the core_clk edge
# that launched it), the sink's net, the net's driver, and the pin. The
# balance round of flow/eco_clock.tcl reads these, one file a corner.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/parasitics.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef [file rootname $::env(STAGE_INPUT)].spef
if {![file exists $spef]} {
  utl::error FLW 105 "no parasitics $spef beside the input database"
}
read_corner_spef $spef

# As in flow/cts.tcl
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

# The arrivals are read from the timer's paths, which exist once timing has
# been updated
report_worst_slack -max
set sinks [core_clk_sinks]
if {[llength $sinks] < 9000} {
  utl::error FLW 106 "only [llength $sinks] core_clk register sinks found"
}
set out [open $::env(CLOCK_LEAVES_OUT).new w]
foreach sink $sinks {
  lassign $sink iterm latency kind
  set net [$iterm getNet]
  set driver [net_driver_inst $net]
  puts $out [format "%s %.4f %s %s %s/%s" $kind $latency [$net getName] \
    [expr {$driver eq "" ? "-" : [$driver getName]}] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
close $out
file rename -force $::env(CLOCK_LEAVES_OUT).new $::env(CLOCK_LEAVES_OUT)
utl::info FLW 107 "[llength $sinks] core_clk register sinks written to $::env(CLOCK_LEAVES_OUT)"
