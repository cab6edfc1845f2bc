# Timing of one stage's database in one sign-off mode, with the mode's own SDC
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Extracted parasitics where the stage has them (final), else placement estimates
set spef $::env(STAGE_DIR)/$::env(STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set name $::env(MODE)_$::env(FLOW_CORNERS)_$::env(STAGE)
set out $::env(REPORT_DIR)/timing_$name.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -format full_clock_expanded > $out
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $out
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -path_group $clock_name -group_path_count 1]
    if {[llength $worst]} {
      puts [format "clock %-10s %s wns %.3f" $clock_name $check [get_property [lindex $worst 0] slack]]
    }
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Failing endpoints by the units that launch and capture them
set units [dict create]
set paths [open $::env(REPORT_DIR)/failing_$name.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set cells [expr {[llength [get_property $path_end points]] / 2}]
  puts $paths [format "%8.3f %4d %s -> %s" $slack $cells $start $end]
  set from top
  set to top
  regexp {^u_regen_core\.(u_\w+)} $start -> from
  regexp {^u_regen_core\.(u_\w+)} $end -> to
  set key "$from -> $to"
  if {![dict exists $units $key]} {
    dict set units $key [list 0 0.0 0.0 {}]
  }
  lassign [dict get $units $key] count total worst example
  if {$slack < $worst} {
    set worst $slack
    set example "$cells cells: $start -> $end"
  }
  dict set units $key [list [incr count] [expr {$total + $slack}] $worst $example]
}
close $paths
foreach key [lsort [dict keys $units]] {
  lassign [dict get $units $key] count total worst example
  puts [format "units %-32s endpoints %5d tns %9.2f wns %7.3f  %s" $key $count $total $worst $example]
}
