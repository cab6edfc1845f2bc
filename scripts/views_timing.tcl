# Stand-alone SDC of one mode and the Liberty model at one corner, from the
# final database with that corner's parasitics, in a session of their own
proc fail {message} {
  puts "views-timing: FAIL: $message"
  exit 1
}

foreach name {DB SPEF LIBERTY MODE_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(DB) $::env(SPEF) $::env(LIBERTY) $::env(MODE_SDC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
set sdc_out [expr {[info exists ::env(SDC_OUT)] ? $::env(SDC_OUT) : ""}]
set model_out [expr {[info exists ::env(MODEL_OUT)] ? $::env(MODEL_OUT) : ""}]
if {$sdc_out eq "" && $model_out eq ""} {
  fail "neither SDC_OUT nor MODEL_OUT is set"
}

# Design and parasitics
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DB)
read_spef $::env(SPEF)

# Mode constraints as sign-off reads them, on the built tree
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# write_sdc keeps no -reference_pin, so a port delay that the mean clock
# arrival put on a register pin would come out counted from the clock's edge
if {[array exists ::clock_arrival::chosen] && [array size ::clock_arrival::chosen]} {
  fail "port delays count from reference pins ([array names ::clock_arrival::chosen]), which write_sdc drops"
}

# The analysis type is no part of what write_sdc writes
if {$sdc_out ne ""} {
  write_sdc -no_timestamp -digits 4 $sdc_out.tmp
  set stream [open $sdc_out.tmp]
  set text [read $stream]
  close $stream
  set stream [open $sdc_out w]
  puts $stream "# $::env(SDC_HEADER)"
  puts $stream "set_operating_conditions -analysis_type on_chip_variation"
  puts -nonewline $stream $text
  close $stream
  file delete $sdc_out.tmp
}

# The timer leaves a clock that is defined on an output port (sdr_clk) as the
# related pin of that same port. Such arcs describe nothing that a user of the
# model can time against, so views_model.py takes them out afterwards.
if {$model_out ne ""} {
  write_timing_model -library_name $::env(MODEL_NAME) -cell_name oleander_regen $model_out
}
