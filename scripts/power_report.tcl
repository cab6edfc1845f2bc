# Power of the final database on the power-virus activity, typical corner
foreach name {POWER_ODB POWER_SPEF POWER_SAIF POWER_SCOPE POWER_LIBS POWER_SDC POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power-report: FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_SAIF) $::env(POWER_LIBS) $::env(POWER_SDC)] {
  if {![file isfile $path]} {
    puts "power-report: FAIL: $path: no such file"
    exit 1
  }
}

# A read error must stop the run, not leave a report on default activity
if {[catch {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(POWER_ODB)
  read_spef $::env(POWER_SPEF)
  foreach sdc $::env(POWER_SDC) {
    read_sdc $sdc
  }
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
} error]} {
  puts "power-report: FAIL: $error"
  exit 1
}

# Activity source of every connected signal pin of a cell with Liberty. Pins in
# a clock network take the clock's activity, whatever the SAIF gives them.
set sources [dict create]
set unannotated [open [file rootname $::env(POWER_OUT)].unannotated.txt w]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set source [lindex [get_property $pin activity] 2]
    dict incr sources $source
    if {$source ne "saif" && $source ne "clock"} {
      puts $unannotated "[get_full_name $pin] [get_property $inst ref_name] $source"
    }
  }
}
close $unannotated

sta::redirect_file_begin $::env(POWER_OUT)
puts "## activity sources of the cells' signal pins"
dict for {source count} $sources {
  puts "pins $source $count"
}
puts "## power"
report_power -digits 6
sta::redirect_file_end
puts "power-report: written $::env(POWER_OUT)"
