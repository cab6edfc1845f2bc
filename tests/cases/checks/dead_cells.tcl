# Cells that drive nothing in the stand-in database: DEAD_CASE names the case
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "no master $name"
}

proc add_cell {master_name name input_net output_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $master_name] $name]
  set beside [$block findInst u_regen_core.chain0_q0_reg]
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  if {$output_net ne ""} {
    [$inst findITerm [expr {[string match *inv* $master_name] ? "Y" : "X"}]] connect $output_net
  }
  return $inst
}

proc has_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

# As the floorplan check counts it, without following loads that drive nothing
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        return 0
      }
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal] && [$other getInst] ne $inst && [has_output [$other getInst]]} {
        return 0
      }
    }
  }
  return 1
}

# The stand-in leaves its SRAMs, its spare clock inverter and several input
# pads without loads. Each of them gets one: macro and inverter outputs go to
# undriven output pad pins, unused input pads to open SRAM inputs.
set pad_nets {}
set macro_inputs {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$type in {PAD_OUTPUT PAD_INOUT} && [[$iterm getMTerm] getName] eq "c2p" && $net ne "NULL"} {
      set driven 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driven 1
        }
      }
      if {!$driven} {
        lappend pad_nets $net
      }
    } elseif {[[$inst getMaster] isBlock] && [$iterm isInputSignal] && $net eq "NULL"
              && [$iterm getSigType] eq "SIGNAL"} {
      lappend macro_inputs $iterm
    }
  }
}
foreach inst [$block getInsts] {
  if {![has_output $inst] || ![drives_nothing $inst]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [[$output getMTerm] getName] ne "pad"} {
      break
    }
  }
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_core]
      $output connect $net
    }
    set macro_inputs [lassign $macro_inputs input]
    $input connect $net
  } else {
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL" && ![llength [$old getITerms]]} {
      odb::dbNet_destroy $old
    }
    set pad_nets [lassign $pad_nets net]
    $output connect $net
  }
}

# The core clock net marked as the tree builder marks its nets
set clock [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
$clock setSigType CLOCK

switch $::env(DEAD_CASE) {
  complete {
  }
  dummy {
    # A dummy load as the tree builder leaves it: on a clock net, output open
    add_cell sg13g2_inv_2 clkload0 $clock ""
  }
  buffer {
    # A repair buffer whose loads were taken away
    set net [odb::dbNet_create $block eco_dead_net]
    add_cell sg13g2_buf_1 eco_dead_buffer [[[$block findInst u_pad_car_in_valid] findITerm p2c] getNet] $net
  }
  clock_buffer {
    # A clock buffer whose only load is a dummy load
    set net [odb::dbNet_create $block clknet_dead]
    $net setSigType CLOCK
    add_cell sg13g2_buf_4 clkbuf_dead $clock $net
    add_cell sg13g2_inv_1 clkload1 $net ""
  }
  default {
    error "unknown case $::env(DEAD_CASE)"
  }
}
write_db $::env(BAD_DB)
