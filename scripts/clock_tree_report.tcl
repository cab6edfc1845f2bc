# Clock tree insertion delay and skew of core_clk at the slow, typical and
# fast corners
#
#   CLOCK_DB=build/flow/cts.odb openroad -no_init -no_splash -exit scripts/clock_tree_report.tcl
#
# CLOCK_DB names a database with a built tree. CLOCK_SDC (optional) lists the
# constraint files, by default those of the func mode. CLOCK_SPEF_SLOW,
# CLOCK_SPEF_TYP and CLOCK_SPEF_FAST (optional) give extracted parasitics;
# without them the wires are estimated from placement.
set insertion_limit 3.5
set skew_limit 0.7
set corners {slow typ fast}

proc fail {message} {
  puts "check-clocks: FAIL: $message"
  exit 1
}

# A clock sink's latency: the late arrival of its active edge less the time of
# the clock edge that launched it, for each clock that reaches the pin
proc pin_latencies {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# Active edge of a clock pin from its timing arcs. A register whose output
# carries a clock (a divider or a clock gate) is part of the tree, not a sink.
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set check ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set to [$edge to_pin]
    set role [$edge role]
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      if {[sta::is_clock $to]} {
        set active "tree"
        break
      }
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    } elseif {$role eq "setup" && $check eq ""} {
      set check [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active eq ""} {
    set active $check
  }
  return $active
}

# Driver: one OpenROAD session for each corner, since a session with both
# corners mixes them in the latency of a generated clock
if {![info exists ::env(CLOCK_CORNER)]} {
  if {![info exists ::env(CLOCK_DB)]} {
    fail "CLOCK_DB is not set"
  }
  if {![file readable $::env(CLOCK_DB)]} {
    fail "cannot read $::env(CLOCK_DB)"
  }
  set rows {}
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set status [catch {exec openroad -no_init -no_splash -exit -threads 1 [info script] 2>@1} output]
    set explained 0
    foreach line [split $output "\n"] {
      if {[string match "ROW *" $line]} {
        lappend rows [lrange $line 1 end]
      } elseif {[string match "NOTE *" $line]} {
        puts "$corner: [string range $line 5 end]"
      } elseif {[string match "*ERROR*" $line] || [string match "*FAIL*" $line]} {
        puts "$corner: $line"
        set explained 1
      }
    }
    if {$status} {
      if {!$explained} {
        puts [join [lrange [split $output "\n"] end-15 end] "\n"]
      }
      fail "the $corner corner could not be analysed"
    }
  }
  unset ::env(CLOCK_CORNER)

  puts ""
  puts [format "%-6s %-10s %-10s %6s %8s %8s %8s  %s" corner clock sinks count min_ns max_ns skew_ns "latest, earliest"]
  set failures {}
  foreach corner $corners {
    set judged 0
    foreach row $rows {
      lassign $row row_corner clock kind count minimum maximum latest earliest
      if {$row_corner ne $corner} {
        continue
      }
      set skew [expr {$maximum - $minimum}]
      puts [format "%-6s %-10s %-10s %6d %8.3f %8.3f %8.3f  %s, %s" $corner $clock $kind $count $minimum $maximum $skew $latest $earliest]
      if {$clock eq "core_clk" && $kind eq "registers"} {
        set judged 1
        if {$maximum > $insertion_limit} {
          lappend failures [format "%s: core_clk insertion %.3f ns over %.1f ns at %s" $corner $maximum $insertion_limit $latest]
        }
        if {$skew > $skew_limit} {
          lappend failures [format "%s: core_clk skew %.3f ns over %.1f ns" $corner $skew $skew_limit]
        }
      }
    }
    if {!$judged} {
      lappend failures "$corner: no core_clk register sinks found"
    }
  }
  puts ""
  puts "limits: core_clk registers, insertion $insertion_limit ns and skew $skew_limit ns; SRAM pins, sdram_clk and sdr_clk are reported only"
  if {[llength $failures]} {
    foreach failure $failures {
      puts "check-clocks: $failure"
    }
    fail "[llength $failures] clock target(s) missed"
  }
  puts "check-clocks: PASS"
  exit 0
}

# One corner
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] stdcell_view io_view sram_view

read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Kit cells, pads and every macro in the database
read_liberty $platform/lib/$stdcell_view.lib
read_liberty $platform/lib/$io_view.lib
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set liberty $sram_views/lib/[$master getName]_$sram_view.lib
      if {![file readable $liberty]} {
        fail "no $corner Liberty for macro [$master getName] ($liberty)"
      }
      read_liberty $liberty
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}

# Constraints of the func mode
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc_files $::env(CLOCK_SDC)
} else {
  set sdc_files {constraints/clocks.sdc constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc}
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Parasitics
set spef_key CLOCK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_key)] && $::env($spef_key) ne ""} {
  read_spef $::env($spef_key)
  puts "NOTE parasitics from $::env($spef_key)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE parasitics estimated from placement"
}
report_worst_slack -max

# Registers that make a generated clock: the register that drives, through
# buffers and inverters alone, the pin where a generated clock is defined
# (the SDRAM divider, whose clock stands on the buffer after it). The timer
# carries no clock on the register's output, so active_edge can't tell it.
set generators {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach pin [get_property $clock sources] {
    for {set hop 0} {$hop < 8} {incr hop} {
      set inst [get_cells -of_objects $pin]
      if {[get_property $pin direction] ne "output" || $inst eq ""} {
        break
      }
      if {[llength [get_pins -quiet -of_objects $inst -filter "lib_pin_name==CLK"]]} {
        dict set generators [get_full_name $inst] [get_full_name $clock]
        break
      }
      set inputs [get_pins -of_objects $inst -filter "direction==input"]
      if {[llength $inputs] != 1} {
        break
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set pin $driver
    }
  }
}

# Register sinks, then every clocked pin of the macros
set sinks {}
set tree 0
foreach pin [all_registers -clock_pins] {
  set edge [active_edge $pin]
  set owner [get_full_name [get_cells -of_objects $pin]]
  if {$edge ne "" && $edge ne "tree" && [dict exists $generators $owner]} {
    dict for {clock latency} [pin_latencies $pin $edge] {
      puts [format "NOTE %s/%s makes %s: a %s sink at %.3f ns, part of the tree, not counted" \
        $owner [get_property $pin lib_pin_name] [dict get $generators $owner] $clock $latency]
    }
    incr tree
  } elseif {$edge eq "tree"} {
    incr tree
  } elseif {$edge ne ""} {
    lappend sinks [list $pin $edge]
  }
}
foreach name [dict keys $macros] {
  foreach pin [get_pins -quiet "$name/*"] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      set edge [active_edge $pin]
      if {$edge ne "" && $edge ne "tree"} {
        lappend sinks [list $pin $edge]
      }
    }
  }
}
puts "NOTE $tree registers drive a clock (dividers, clock gates) and are not counted as sinks"

# Latency range for each clock, registers and macro pins apart
set ranges {}
set fanout {}
set unclocked 0
foreach sink [lsort -unique -index 0 $sinks] {
  lassign $sink pin edge
  set name [get_full_name $pin]
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  set kind [expr {[dict exists $macros $instance] ? "sram_pins" : "registers"}]
  set latencies [pin_latencies $pin $edge]
  if {![dict size $latencies]} {
    incr unclocked
    continue
  }
  dict for {clock latency} $latencies {
    set key [list $clock $kind]
    if {![dict exists $ranges $key]} {
      dict set ranges $key [list 0 1e9 -1e9 "" ""]
    }
    lassign [dict get $ranges $key] count minimum maximum latest earliest
    incr count
    if {$latency > $maximum} {
      set maximum $latency
      set latest $name
    }
    if {$latency < $minimum} {
      set minimum $latency
      set earliest $name
    }
    dict set ranges $key [list $count $minimum $maximum $latest $earliest]
  }

  # Sinks hanging on one net: a tree leaf drives a handful
  set net [$pin net]
  if {$net ne "NULL"} {
    dict incr fanout [get_full_name $net]
  }
}
puts "NOTE $unclocked register clock pins reached by no clock"

set widest 0
dict for {net count} $fanout {
  set widest [expr {max($widest, $count)}]
}
if {$widest > 32} {
  fail "no clock tree: one net drives $widest clock sinks"
}

dict for {key range} $ranges {
  lassign $key clock kind
  lassign $range count minimum maximum latest earliest
  puts [format "ROW %s %s %s %d %.4f %.4f %s %s" $corner $clock $kind $count $minimum $maximum $latest $earliest]
}

# Forwarded SDRAM clock at its pad
set port [sta::find_pin sdr_clk]
if {$port ne "NULL" && $port ne ""} {
  set arrival [pin_latencies $port rise]
  dict for {clock latency} $arrival {
    puts [format "ROW %s %s port 1 %.4f %.4f sdr_clk sdr_clk" $corner $clock $latency $latency]
  }
}
exit 0
