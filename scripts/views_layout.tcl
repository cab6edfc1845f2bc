# LEF abstract and netlists of the final database
proc fail {message} {
  puts "views-layout: FAIL: $message"
  exit 1
}

foreach name {DB LEF_OUT NETLIST_OUT POWER_NETLIST_OUT LEF_HEADER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(DB)]} {
  fail "cannot read $::env(DB)"
}
read_db $::env(DB)
set block [ord::get_db_block]

# Abstract, with a first line that names its generator
set abstract $::env(LEF_OUT).tmp
write_abstract_lef $abstract
set stream [open $abstract]
set text [read $stream]
close $stream
set stream [open $::env(LEF_OUT) w]
puts $stream "# $::env(LEF_HEADER)"
puts -nonewline $stream $text
close $stream
file delete $abstract

# Netlists without the cells that have no signal pin (fill, pad fillers,
# corners), which no timer or simulator reads
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(POWER_NETLIST_OUT)
puts "views-layout: [llength [$block getInsts]] instances, [llength $physical] masters without signal pins left out"
