# Sign-off views: the last ECO round's database, with the supply pins of every
# core cell on their nets.
#
# global_connect leaves out cells marked dont_touch, and eco_finish marks its
# rise-delay pairs so (their NAND4, NOR4 and tie cells, made in the database
# rather than by the resizer, which connects its own cells' supplies). Run 11's
# sign-off grid check found their 96 supply pins on no net. The cells sit on
# the rows' rails, so only the database's connections change here, not the
# layout. Each such cell is freed for global_connect and marked again after it.
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]

proc open_supplies {} {
  set open {}
  foreach inst [$::block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open $iterm
      }
    }
  }
  return $open
}

# Cells with an open input that drive nothing
# The resizer's gate cloning in the clock-tree stage of run 13 left a copy of
# the SDRAM clock mux with no load and its A1 input on no net, which the
# sign-off structure check reads as an undriven pin. Such cells come out with
# their output nets; the wires to their other inputs stay on those nets as
# stubs. Cells that drive nothing but whose inputs are all connected stay,
# since the tree builder's dummy loads (clkload) are among them.
proc dead_cells {} {
  set dead {}
  foreach inst [$::block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    set open 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
    if {!$open} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        incr used
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr used
        }
      }
    }
    if {$outputs && !$used} {
      lappend dead $inst
    }
  }
  return $dead
}

set removed 0
for {set dead [dead_cells]} {[llength $dead]} {set dead [dead_cells]} {
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    puts "supplies: [$inst getName] ([[$inst getMaster] getName]) has an open input and drives nothing, removed"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}
puts "supplies: $removed cells with an open input that drive nothing removed"

set freed [dict create]
foreach iterm [open_supplies] {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set freed [$inst getName] $inst
  }
}
global_connect
dict for {name inst} $freed {
  $inst setDoNotTouch 1
}
set left [open_supplies]
puts "supplies: [dict size $freed] dont_touch cells connected, [llength $left] supply pins on no net"
if {[llength $left]} {
  utl::error FLW 70 "supply pins on no net: [lmap iterm [lrange $left 0 4] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]"
}

set views $::env(STAGE_DIR)/final
write_db $views.odb
write_def $views.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views.v
