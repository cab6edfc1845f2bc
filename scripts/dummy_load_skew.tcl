# The tree builder's dummy loads by class, and a copy of a database without some of them
#
#   DUMMY_DB=final.odb DUMMY_OUT=copy.odb DUMMY_REMOVE="core_clk/upper" \
#     openroad -no_init -no_splash -exit scripts/dummy_load_skew.tcl
#
# A class is the clock that reaches the load and the level of its net: leaf
# when the net also drives register or macro clock pins, upper when it drives
# tree cells alone. DUMMY_REMOVE holds glob patterns of classes ("*" for
# every load); without DUMMY_OUT the classes are only counted.
proc fail {message} {
  puts "dummy-load-skew: FAIL: $message"
  exit 1
}

if {![info exists ::env(DUMMY_DB)]} {
  fail "DUMMY_DB is not set"
}
if {![file readable $::env(DUMMY_DB)]} {
  fail "cannot read $::env(DUMMY_DB)"
}
if {[info exists ::env(DUMMY_OUT)] && [file normalize $::env(DUMMY_OUT)] eq [file normalize $::env(DUMMY_DB)]} {
  fail "DUMMY_OUT must not be the input database"
}
set patterns [expr {[info exists ::env(DUMMY_REMOVE)] ? $::env(DUMMY_REMOVE) : ""}]
if {[info exists ::env(DUMMY_OUT)] && ![llength $patterns]} {
  fail "DUMMY_OUT without DUMMY_REMOVE"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_db $::env(DUMMY_DB)
set block [ord::get_db_block]
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      read_liberty $sram_views/lib/[$master getName]_typ_1p20V_25C.lib
    }
  }
}
foreach sdc {constraints/clocks.sdc constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
sta::find_timing

# Clocks whose rising edge at the source reaches the pin, with the sense
proc pin_clocks {pin_name} {
  set found {}
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      lappend found [expr {$mark eq "^" ? $clock : "$clock-inverted"}]
    }
  }
  $paths finish
  return [lsort -unique $found]
}

# Dummy loads: named clkload by the builder, an inverter or buffer on a clock
# net, output on no load
set classes {}
set removed {}
set others 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} {
    continue
  }
  set input ""
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} {
          set loaded 1
        }
      }
    }
  }
  if {$loaded || $input eq "" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK" \
      || ![regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]]} {
    puts "     [$inst getName] ([[$inst getMaster] getName]) is named as a dummy load but is not one"
    incr others
    continue
  }

  set level upper
  foreach other [[$input getNet] getITerms] {
    set master [[$other getInst] getMaster]
    if {[$other isInputSignal] && ([$master isBlock] || ![regexp {^sg13g2_(buf_|inv_|dlygate|slgcp)} [$master getName]])} {
      set level leaf
    }
  }
  set clocks [pin_clocks [$inst getName]/[[$input getMTerm] getName]]
  set class [expr {[llength $clocks] ? [join $clocks +] : "none"}]/$level
  dict lappend classes $class $inst
}

# Count and pin capacitance of each class
puts [format "%-26s %6s %12s %s" class loads pin_cap_pf removed]
set total 0
foreach class [lsort [dict keys $classes]] {
  set members [dict get $classes $class]
  set capacitance 0.0
  foreach inst $members {
    set port [lindex [get_lib_pins */[[$inst getMaster] getName]/A] 0]
    set capacitance [expr {$capacitance + [get_property $port capacitance]}]
  }
  set take 0
  foreach pattern $patterns {
    if {[string match $pattern $class]} {
      set take 1
    }
  }
  if {$take} {
    lappend removed {*}$members
  }
  puts [format "%-26s %6d %12.3f %s" $class [llength $members] $capacitance [expr {$take ? "yes" : "no"}]]
  incr total [llength $members]
}
puts "dummy loads: $total; clkload cells that are not dummy loads: $others"

foreach pattern $patterns {
  if {![llength [dict filter $classes key $pattern]]} {
    fail "no class matches $pattern"
  }
}
if {![info exists ::env(DUMMY_OUT)]} {
  exit 0
}

# The wires to the removed pins stay, so a SPEF of the unchanged database still
# describes every net; its lines for the removed pins are dropped when read.
foreach inst $removed {
  odb::dbInst_destroy $inst
}
write_db $::env(DUMMY_OUT)
puts "dummy-load-skew: [llength $removed] dummy loads removed, $::env(DUMMY_OUT) written"
exit 0
