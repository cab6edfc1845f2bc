# The LEF abstract read into a fresh database over the technology LEF
proc fail {message} {
  puts "views-lef: FAIL: $message"
  exit 1
}

if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  fail "OUT is not set"
}
foreach name {TECH_LEF LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster oleander_regen]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  fail "no macro oleander_regen in $::env(LEF)"
}

set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "size\t[expr {[$master getWidth] / double($microns)}]\t[expr {[$master getHeight] / double($microns)}]"
foreach pin [$master getMTerms] {
  puts $out "pin\t[$pin getName]\t[$pin getIoType]\t[$pin getSigType]"
}
close $out
