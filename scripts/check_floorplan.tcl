# Floorplan and scan targets on a placed database
# openroad -exit scripts/check_floorplan.tcl, with CHECK_DB and FLOW_DIR set, and
# CHECK_DEAD_CELLS=1 to count the cells that drive nothing
foreach name {CHECK_DB FLOW_DIR FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "FLOORPLAN CHECK FAILED: $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_DB)]} {
  puts "FLOORPLAN CHECK FAILED: cannot read $::env(CHECK_DB)"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilization: standard cells and macros over the core, 56% planned
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
# 56% is the target of the finished design. The placed design lacks the
# clock tree and repair buffers, so 4 points either side are accepted.
result [expr {$utilization >= 52.0 && $utilization <= 60.0}] [format "utilization %.1f%% (56%% planned, 52 to 60%%)" $utilization]

# Core ring space: the core edge 400 um inside the die edge on every side
set die [$block getDieArea]
set insets [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set inset [um [tcl::mathfunc::min {*}$insets]]
result [expr {$inset >= 399.5}] [format "core edge %.1f um inside the die edge (400 um)" $inset]

# Macros: 14, R0 or MX, each flush with the core edge of its planned column
# and in the planned order from south to north
set plan_columns {
  west {fdi0 fdi1 fdi2 fdi3 fdi4 fri1 fri0}
  east {byi byd bdi stg1 stg0 srv1 srv0}
}
set orientations_ok 1
set found_columns {west {} east {}}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    set orientations_ok 0
    puts "     [$inst getName] is [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - [$core xMin]) <= 0.5 * $dbu} {
    set column west
  } elseif {abs([$box xMax] - [$core xMax]) <= 0.5 * $dbu} {
    set column east
  } else {
    set column none
  }
  regexp {u_(\w+)\.u_macro$} [$inst getName] -> short
  if {![info exists short]} {
    set short [$inst getName]
  }
  if {$column eq "none"} {
    puts "     $short stands off the west and east core edges"
  } else {
    dict lappend found_columns $column [list [$box yMin] $short]
  }
  unset short
}
result [expr {[llength $macros] == 14}] "[llength $macros] macros (14)"
result $orientations_ok "macro orientations R0 and MX only"
foreach {column expected} $plan_columns {
  set placed [lmap entry [lsort -integer -index 0 [dict get $found_columns $column]] {lindex $entry 1}]
  result [expr {$placed eq $expected}] "$column column, south to north: $placed"
  if {$placed ne $expected} {
    puts "     planned: $expected"
  }
}

# Keep-outs: no standard cell within 10 um of a macro's pin-less edges or in a
# back-to-back gap. Pins face south in R0 and north in MX.
set halo [expr {10 * $dbu - 1}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  if {[$inst getOrient] eq "R0"} {
    set y0 [$box yMin]
    set y1 [expr {[$box yMax] + $halo}]
  } else {
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [$box yMax]
  }
  foreach other [$block getInsts] {
    if {![[$other getMaster] isCore] || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "     [$other getName] lies in the keep-out of [$inst getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] "$intruders standard cells in macro keep-outs"

# Pads: 23 a side in the order of the pin plan
set plan {
  west  {IOVDD car_in_data[0:7] VDD VSS car_clk car_in_data[8:15] car_in_valid car_in_tmcc car_in_sym}
  north {IOVDD IOVSS car_out_point[0:5] car_out_mod[0:1] VDD VSS car_out_valid car_out_tmcc car_out_sym sdr_addr[4:11]}
  east  {VDD VSS sdr_dqm[0] sdr_dq[0:7] IOVSS sdr_dq[8:15] sdr_dqm[1] VDD VSS}
  south {IOVDD IOVSS test_mode scan_en rst_n core_clk VDD VSS spi_sclk spi_cs_n spi_mosi spi_miso sdr_clk
         sdr_cs_n sdr_ras_n sdr_cas_n sdr_we_n sdr_ba[0:1] sdr_addr[0:3]}
}
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set found {west {} north {} east {} south {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  if {[dict exists $supplies $master]} {
    set label [dict get $supplies $master]
  } else {
    set label ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad"} {
        set label [lindex [[$iterm getNet] getBTerms] 0]
        set label [string map {\\ {}} [$label getName]]
      }
    }
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [dict create west $cx east [expr {[$die xMax] - $cx}] south $cy north [expr {[$die yMax] - $cy}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  set along [expr {$side in {west east} ? $cy : $cx}]
  dict lappend found $side [list $along $label]
}
foreach {side tokens} $plan {
  set expected {}
  foreach token $tokens {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend expected "$bus\[$bit\]"
      }
    } else {
      lappend expected $token
    }
  }
  set placed [lmap entry [lsort -integer -index 0 [dict get $found $side]] {lindex $entry 1}]
  result [expr {$placed eq $expected}] "$side pads in plan order ([llength $placed] of 23)"
  if {$placed ne $expected} {
    puts "     placed:   $placed"
    puts "     expected: $expected"
  }
}

# Scan: six chains from car_in_data[i] to car_out_point[i], every scan register
# in one, lengths within 10% of each other, a lockup latch wherever the clock
# root changes, and no chain ending on a synchronizer's first stage
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_root {net} {
  while {1} {
    set inst [driver_inst $net]
    if {$inst eq ""} {
      return [$net getName]
    }
    set master [[$inst getMaster] getName]
    # Delay cells in a clock path (the ECO's delay ahead of the SDRAM divider)
    # keep the root, as buffers do
    if {[regexp {^sg13g2_(inv_|buf_|dlygate)} $master] && ![string match *sdram_clock_buffer* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Loads of a net, through the buffers and delay cells that repair inserted
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[buffered_loads [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_pad_net {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  return ""
}

set scan_registers 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    incr scan_registers
  }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 6} {incr chain} {
  set net [port_pad_net "car_in_data\[$chain\]" p2c]
  set out_mux [driver_inst [port_pad_net "car_out_point\[$chain\]" c2p]]
  set length 0
  set root ""
  set last ""
  set ok 1
  set reaches 0
  while {$net ne ""} {
    set next ""
    foreach iterm [buffered_loads $net] {
      set name [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$name eq "SCD" || ($name eq "D" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1")} {
        set next $inst
      } elseif {$name eq "A1" && $inst eq $out_mux} {
        set reaches 1
      }
    }
    if {$next eq "" || $reaches} {
      break
    }
    if {[[$next getMaster] getName] eq "sg13g2_dllrq_1"} {
      set root ""
    } else {
      set here [clock_root [[$next findITerm CLK] getNet]]
      if {$root ne "" && $here ne $root} {
        set ok 0
        puts "     chain $chain changes clock root at [$next getName] without a lockup latch"
      }
      set root $here
      incr length
      set last $next
    }
    set net [[$next findITerm Q] getNet]
  }
  result [expr {$reaches && $ok && $length > 0}] "chain $chain: $length registers, car_in_data\[$chain\] to car_out_point\[$chain\]"
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    result 0 "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths $length
  incr chained $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result [expr {$shortest >= 0.9 * $longest}] "chain lengths $shortest to $longest, within 10%"
result [expr {$chained == $scan_registers}] "$chained of $scan_registers scan registers in chains"

# Routing layers: signals on Metal1 to Metal5, in the flow and in any wiring
set layer_ok 1
set layer_settings 0
foreach script [glob -nocomplain $::env(FLOW_DIR)/*.tcl] {
  set text [read [set file [open $script]]]
  close $file
  foreach {-> range} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    incr layer_settings
    if {![regexp {^Metal[12]-Metal[1-5]$} $range]} {
      set layer_ok 0
      puts "     [file tail $script] routes signals on $range"
    }
  }
}
if {!$layer_settings} {
  set layer_ok 0
  puts "     no set_routing_layers -signal in $::env(FLOW_DIR)"
}
set top_level [[[[ord::get_db] getTech] findLayer Metal5] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level > $top_level} {
  set layer_ok 0
  puts "     the database allows signal routing up to level $max_level"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      set layer_ok 0
      puts "     [$net getName] has wiring on [$layer getName]"
      break
    }
  }
}
result $layer_ok "signal routing on Metal1 to Metal5"

# Cells that drive nothing: no output reaches an output port or another cell,
# directly or through cells that drive nothing themselves. Cells without a
# signal output (fill, decap, tap, antenna, pad fillers, bond pads) are not
# counted, and are no load either: a net that reaches only antenna diodes or
# the bond pad of an input pad drives nothing.
proc dead_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match PAD* [$master getType]]} {
    return pad
  }
  if {[string match sg13g2_tie* $name]} {
    return tie
  }
  if {![regexp {^sg13g2_(buf_|inv_|dlygate)} $name]} {
    return logic
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
    return buffer
  }
  if {[string match clkload* [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} $name]} {
    return dummy
  }
  return clock_buffer
}

if {[info exists ::env(CHECK_DEAD_CELLS)] && $::env(CHECK_DEAD_CELLS) eq "1"} {
  set drivers [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers $inst 1
        break
      }
    }
  }

  set live_loads [dict create]
  set feeders [dict create]
  set queue {}
  set no_output 0
  foreach inst [$block getInsts] {
    if {![dict exists $drivers $inst]} {
      incr no_output
      continue
    }
    set port 0
    set loads [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
          set port 1
        }
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {[$other isInputSignal] && $load ne $inst && [dict exists $drivers $load]} {
          dict set loads $load 1
        }
      }
    }
    if {$port} {
      continue
    }
    dict set live_loads $inst [dict size $loads]
    foreach load [dict keys $loads] {
      dict lappend feeders $load $inst
    }
    if {![dict size $loads]} {
      lappend queue $inst
    }
  }

  # A cell whose every load drives nothing drives nothing too
  set dead {}
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lreplace $queue end end]
    lappend dead $inst
    if {![dict exists $feeders $inst]} {
      continue
    }
    foreach driver [dict get $feeders $inst] {
      set count [expr {[dict get $live_loads $driver] - 1}]
      dict set live_loads $driver $count
      if {$count == 0} {
        lappend queue $driver
      }
    }
  }

  set classes {dummy {} clock_buffer {} buffer {} tie {} logic {} pad {} macro {}}
  foreach inst $dead {
    dict lappend classes [dead_class $inst] $inst
  }
  set labels {
    dummy        "tree builder's dummy loads (clkload)"
    clock_buffer "clock buffers, inverters and delay cells"
    buffer       "repair and ECO buffers, inverters and delay cells"
    tie          "tie cells"
    logic        "logic cells (gates, registers, latches)"
    pad          "pad cells"
    macro        "macros"
  }
  set accepted [llength [dict get $classes dummy]]
  puts "     cells that drive nothing: [llength $dead] ($accepted accepted)"

  # The tree builder's dummy loads are accepted: it hangs them on clock nets
  # to even out the load of its buffers, and the signed-off latencies include
  # their pin capacitance. Every other class fails.
  puts [format "ok   %d %s drive nothing, accepted" $accepted [dict get $labels dummy]]
  foreach class {clock_buffer buffer tie logic pad macro} {
    set members [dict get $classes $class]
    result [expr {![llength $members]}] "[llength $members] [dict get $labels $class] drive nothing"
    foreach inst [lrange $members 0 4] {
      puts "     [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  puts "     $no_output cells without a signal output not counted"
} else {
  puts "     cells that drive nothing not counted, since CHECK_DEAD_CELLS is not 1"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
