# Hold and setup slack at every SRAM input pin, one corner and one mode a session
#
#   ODB=build/flow/final.odb SPEF=fast.spef CORNER=fast OUT=build/sramtiming/fast.txt \
#   MODE_SDC="constraints/clocks.sdc constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc" \
#     openroad -no_init -no_splash -exit -threads 1 scripts/sram_pin_timing.tcl
#
# MODE_SDC lists one mode's constraint files, from the project's root.
proc fail {message} {
  puts "sram-pin-timing: FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Inputs
foreach name {ODB SPEF CORNER MODE_SDC OUT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set odb [file normalize $::env(ODB)]
set spef [file normalize $::env(SPEF)]
set out [file normalize $::env(OUT)]
set corner $::env(CORNER)
need_file $odb
need_file $spef
foreach sdc $::env(MODE_SDC) {
  need_file [file join $root $sdc]
}

# Liberty views of the corner. The SRAMs' fast view is characterized at -55 C.
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
if {![dict exists $views $corner]} {
  fail "CORNER must be slow or fast, not '$corner'"
}
lassign [dict get $views $corner] stdcell_view io_view sram_view
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Design and libraries
read_db $odb
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    dict set masters $master 1
  }
}
if {![dict size $masters]} {
  fail "no RM_IHPSG13_* instance in $odb"
}
set libraries [list $platform/lib/$stdcell_view.lib $platform/lib/$io_view.lib]
foreach master [dict keys $masters] {
  lappend libraries $sram_views/lib/${master}_$sram_view.lib
}
foreach library $libraries {
  need_file $library
  read_liberty $library
}

# Parasitics, then the mode's constraints with the clocks propagated.
# Port delays in the SDC count from the mean arrival of the built tree.
read_spef $spef
set ::clock_tree_built 1
cd $root
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Read the SPEF again because the timer keeps the reduced net models from the
# SDC's arrival queries, and a set_load after them is not seen otherwise.
read_spef $spef

# Drivers that the SPEF leaves without parasitics. Dummy clock loads and pad
# nets have none, so only the drivers of SRAM pins are held to it below.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set unannotated {}
set expected 0
set sections 0
foreach line $annotation {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
    incr expected $count
    incr sections
  } elseif {[string trim $line] ne ""} {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
}
if {$sections != 2 || [dict size $unannotated] != $expected} {
  fail "cannot read the parasitic annotation report ([dict size $unannotated] names for $expected drivers)"
}

# A timing check edge into the pin, from the macro's Liberty
proc has_check {pin} {
  set found 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] in {setup hold}} {
      set found 1
    }
  }
  $edges finish
  return $found
}

# Pin table
set table [list [format "%-64s %9s %9s" pin hold_ns setup_ns]]
set summaries {}
set untimed {}
set unchecked {}
set bare {}
set worst_hold 1e30
set worst_hold_pin ""
set worst_hold_object ""
set worst_setup 1e30
set worst_setup_pin ""
set negative 0
set total 0
set cells {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  dict set cells [get_full_name $cell] $cell
}
foreach instance [lsort [dict keys $cells]] {
  set cell [dict get $cells $instance]
  set macro_hold 1e30
  set macro_hold_pin ""
  set macro_hold_object ""
  set macro_setup 1e30
  set macro_setup_pin ""
  set count 0
  set tied 0
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
      lappend pins [get_full_name $pin] $pin
    }
  }
  foreach name [lsort -dictionary [dict keys $pins]] {
    set pin [dict get $pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      lappend table [format "%-64s %9s %9s" $name open open]
      lappend untimed "$name (not connected)"
      continue
    }

    # A pin tied to a constant has nothing to time and is only listed
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      lappend table [format "%-64s %9s %9s" $name "tied $value" "tied $value"]
      incr tied
      continue
    }
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        lappend bare $name
      }
    }

    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup] \
          || abs($hold) > 1e6 || abs($setup) > 1e6} {
      lappend table [format "%-64s %9s %9s" $name none none]
      if {[has_check $pin]} {
        lappend untimed "$name (no path reaches its check)"
      } elseif {[regexp {/[AB]_BIST_EN$} $name]} {
        lappend unchecked $name
      } else {
        lappend untimed "$name (no setup or hold check in the Liberty view)"
      }
      continue
    }
    lappend table [format "%-64s %9.3f %9.3f" $name $hold $setup]
    incr count
    if {$hold < 0} {
      incr negative
    }
    if {$hold < $macro_hold} {
      set macro_hold $hold
      set macro_hold_pin $name
      set macro_hold_object $pin
    }
    if {$setup < $macro_setup} {
      set macro_setup $setup
      set macro_setup_pin $name
    }
  }
  incr total $count
  if {$count} {
    lappend summaries [format "macro %s %s hold %.3f (%s) setup %.3f (%s) pins %d tied %d" \
      $instance [get_property $cell ref_name] $macro_hold [file tail $macro_hold_pin] \
      $macro_setup [file tail $macro_setup_pin] $count $tied]
  } else {
    lappend summaries "macro $instance [get_property $cell ref_name] no timed pins, tied $tied"
  }
  if {$macro_hold < $worst_hold} {
    set worst_hold $macro_hold
    set worst_hold_pin $macro_hold_pin
    set worst_hold_object $macro_hold_object
  }
  if {$macro_setup < $worst_setup} {
    set worst_setup $macro_setup
    set worst_setup_pin $macro_setup_pin
  }
}
if {[llength $bare]} {
  fail "[llength $bare] SRAM input nets have no parasitics in $spef, such as [lindex $bare 0]"
}
if {!$total} {
  fail "no timed SRAM input pin among [dict size $cells] instances"
}
set final [format "all hold %.3f (%s) setup %.3f (%s) pins %d negative_hold %d untimed %d unchecked %d" \
  $worst_hold $worst_hold_pin $worst_setup $worst_setup_pin $total $negative [llength $untimed] [llength $unchecked]]

# Report
file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "# corner $corner, database $odb, parasitics $spef"
puts $channel "# mode $::env(MODE_SDC)"
puts $channel [join $table "\n"]
puts $channel ""
puts $channel [join $summaries "\n"]
puts $channel $final
close $channel
puts [join $summaries "\n"]
puts $final

# Path to the worst hold pin, for the run record
report_checks -path_delay min -to $worst_hold_object -format full_clock_expanded -digits 3

# The kit's Liberty gives A_BIST_EN and B_BIST_EN no setup or hold check, so
# no tool times them. They are listed, and only a pin whose check exists but
# is not reached fails the run.
foreach name $unchecked {
  puts "sram-pin-timing: no Liberty check at $name"
}
if {[llength $untimed]} {
  foreach name $untimed {
    puts "sram-pin-timing: untimed $name"
  }
  fail "[llength $untimed] SRAM input pins have no timing path, listed in $out"
}
puts "sram-pin-timing: wrote $out"
exit 0
