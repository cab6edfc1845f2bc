# Scan chains stitched by location into six chains of about equal length.
# In test_mode every clock is core_clk, but the SDRAM, carrier and SPI clocks
# reach their registers through their own muxes and trees, so each of those
# groups hangs at the end of one chain behind a lockup latch. Falling-edge
# registers lead their chain, so that every element shifts once a cycle.
set block [ord::get_db_block]
set chain_count 6

# Clock branch and active edge of a register, traced back to a root
proc clock_root {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] && ![string match *sdram_clock_buffer* [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
}

# Registers by group: core falling, core rising, then one group a foreign root
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbp* $master]} {
    continue
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] root inverted
  if {[string match *u_car_clock_mux* $root]} {
    set group car
  } elseif {[string match *u_spi_clock_mux* $root]} {
    set group spi
  } elseif {[string match *u_sdram_clock_mux* $root]} {
    set group sdram
  } elseif {$inverted} {
    set group core_fall
  } else {
    set group core_rise
  }
  lassign [$inst getLocation] x y
  dict lappend groups $group [list $inst $x $y]
}
foreach group [dict keys $groups] {
  utl::info FLW 30 "scan group $group: [llength [dict get $groups $group]] registers"
}

# Serpentine order over strips of the die, so that neighbours in a chain are
# neighbours on the die
proc serpentine {entries} {
  set strip [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Core registers share the chains; each foreign group takes the tail of one
set foreign {}
foreach group {sdram car spi} {
  if {[dict exists $groups $group]} {
    lappend foreign $group
  }
}
set total 0
dict for {group entries} $groups {
  incr total [llength $entries]
}
set per_chain [expr {int(ceil($total / double($chain_count)))}]

set core_entries {}
foreach group {core_fall core_rise} {
  if {[dict exists $groups $group]} {
    foreach entry [dict get $groups $group] {
      lappend core_entries [concat $entry $group]
    }
  }
}
set core_order [serpentine $core_entries]
set falling [dict create]
if {[dict exists $groups core_fall]} {
  foreach entry [dict get $groups core_fall] {
    dict set falling [lindex $entry 0] 1
  }
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tail_group [lindex $foreign [expr {$chain - ($chain_count - [llength $foreign])}]]
  set tail {}
  if {$chain >= $chain_count - [llength $foreign]} {
    set tail [serpentine [dict get $groups $tail_group]]
  }
  if {$chain == $chain_count - 1} {
    set core_part [lrange $core_order $start end]
  } else {
    set take [expr {max(0, $per_chain - [llength $tail])}]
    set core_part [lrange $core_order $start [expr {$start + $take - 1}]]
    incr start $take
  }
  set fall_part [lmap inst $core_part {expr {[dict exists $falling $inst] ? $inst : [continue]}}]
  set rise_part [lmap inst $core_part {expr {[dict exists $falling $inst] ? [continue] : $inst}}]
  lappend chains [list [concat $fall_part $rise_part] $tail]
}

# A chain never ends on a synchronizer's first stage
proc fix_tail {elements} {
  set last [lindex $elements end]
  if {[string match *first_stage* [$last getName]] && [llength $elements] > 1} {
    set elements [lreplace $elements end-1 end $last [lindex $elements end-1]]
  }
  return $elements
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc port_pad {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 34 "port $port reaches no pad"
}

proc link {from_net to_inst} {
  set scd [$to_inst findITerm SCD]
  $scd disconnect
  $scd connect $from_net
}

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
set latches 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] core_part tail
  if {[llength $tail]} {
    set tail [fix_tail $tail]
  } else {
    set core_part [fix_tail $core_part]
  }

  # Scan input from the carrier input pad of the same index
  set net [[[port_pad "car_in_data\[$chain\]"] findITerm p2c] getNet]
  puts $report "chain $chain in [$net getName]"
  foreach inst $core_part {
    link $net $inst
    set net [q_net $inst]
    puts $report "  [$inst getName]"
  }

  # Lockup latch, open while the core clock is low, ahead of a foreign group
  if {[llength $tail]} {
    set previous [lindex $core_part end]
    set name "scan_lockup_$chain"
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
    set tie_net [odb::dbNet_create $block "${name}_reset_b"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
    [$latch findITerm D] connect $net
    set net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $net
    lassign [[lindex $tail 0] getLocation] x y
    foreach cell [list $latch $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr latches
    puts $report "  $name"
    foreach inst $tail {
      link $net $inst
      set net [q_net $inst]
      puts $report "  [$inst getName]"
    }
  }

  # Scan output through the mux in front of the carrier output pad
  set mux ""
  foreach iterm [[[[port_pad "car_out_point\[$chain\]"] findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  if {[[$mux getMaster] getName] ne "sg13g2_mux2_1"} {
    utl::error FLW 33 "car_out_point\[$chain\] is not driven by a scan output mux"
  }
  set a1 [$mux findITerm A1]
  $a1 disconnect
  $a1 connect $net
  puts $report "chain $chain out [$net getName]"
  utl::info FLW 31 "scan chain $chain: [expr {[llength $core_part] + [llength $tail]}] registers"
}
close $report
utl::info FLW 32 "$latches lockup latches"

# Ties left without a load by the rewired scan output muxes
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
