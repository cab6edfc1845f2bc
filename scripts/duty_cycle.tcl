# Worst setup and hold slack of one mode and corner as core_clk's high time
# at its pad moves off 50%
proc fail {message} {
  puts "duty-cycle: FAIL: $message"
  exit 1
}

foreach name {DB SPEF LIBERTY MODE_SDC MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(DB) $::env(SPEF) $::env(LIBERTY) $::env(MODE_SDC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set lowest [expr {[info exists ::env(DUTY_LOWEST)] ? $::env(DUTY_LOWEST) : 30}]
set highest [expr {[info exists ::env(DUTY_HIGHEST)] ? $::env(DUTY_HIGHEST) : 70}]

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Constraints as sign-off reads them
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc worst {side} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set end [lindex $ends 0]
  list [ns [$end slack]] [get_full_name [$end pin]]
}

# Redefining the clock keeps its uncertainty, exceptions and generated clocks;
# the 50% point is timed both ways to show that
set period [get_property [get_clocks core_clk] period]
proc at_duty {percent} {
  set high [expr {$::period * $percent / 100.0}]
  create_clock -name core_clk -period $::period -waveform [list 0 $high] [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
  list {*}[worst max] {*}[worst min]
}

set original [concat [worst max] [worst min]]
set results [dict create 50 [at_duty 50]]
foreach column {0 2} {
  if {abs([lindex $original $column] - [lindex [dict get $results 50] $column]) > 0.0005} {
    fail "the redefined 50% clock gives [dict get $results 50], the mode's own [lindex $original]"
  }
}

proc met {result} {
  expr {[lindex $result 0] >= 0 && [lindex $result 2] >= 0}
}

# 1% steps each way from 50% to the first failing one, and 45% and 55% in any case
foreach {step limit} [list -1 $lowest 1 $highest] {
  for {set percent [expr {50 + $step}]} {$step < 0 ? $percent >= $limit : $percent <= $limit} {incr percent $step} {
    dict set results $percent [at_duty $percent]
    if {![met [dict get $results $percent]]} {
      break
    }
  }
}
foreach percent {45 55} {
  if {![dict exists $results $percent]} {
    dict set results $percent [at_duty $percent]
  }
}

# The widest range around 50% in which every path is met
set low 50
while {[dict exists $results [expr {$low - 1}]] && [met [dict get $results [expr {$low - 1}]]]} {
  incr low -1
}
set high 50
while {[dict exists $results [expr {$high + 1}]] && [met [dict get $results [expr {$high + 1}]]]} {
  incr high
}

set out [open $::env(OUT) w]
puts $out "# $::env(MODE) $::env(CORNER): core_clk high share, worst setup and hold slack (ns) and their endpoints"
foreach percent [lsort -integer [dict keys $results]] {
  lassign [dict get $results $percent] setup setup_end hold hold_end
  puts $out [format "%3d%%  setup %8s  %-60s  hold %8s  %s" $percent $setup $setup_end $hold $hold_end]
}
set summary "$::env(MODE) $::env(CORNER): every path met from $low% to $high% high"
if {$low == $lowest || $high == $highest} {
  append summary " (the walk's end, $lowest% to $highest%)"
}
puts $out $summary
close $out
puts "duty-cycle: $summary"
