# Die, core, instance boxes and supply pin shapes of a database, in um, as a TSV
foreach name {LAYOUT_ODB LAYOUT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power-layout: FAIL: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(LAYOUT_ODB)]} {
  puts "power-layout: FAIL: $::env(LAYOUT_ODB): no such file"
  exit 1
}

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  global units
  return [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

set out [open $::env(LAYOUT_OUT) w]
puts $out [join [concat die [microns [$block getDieArea]]] \t]
puts $out [join [concat core [microns [$block getCoreArea]]] \t]

# Physical-only cells (fill, tap, decap, antenna diodes) draw no current
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE_SPACER $type] || [string match CORE_ANTENNACELL $type]} continue
  puts $out [join [concat instance [string map {\\ {}} [$inst getName]] [$master getName] $type \
    [microns [$inst getBBox]]] \t]
}

# Supply pins, which are where the sign-off analysis feeds each rail
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} continue
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [join [concat pin [$net getName] [[$box getTechLayer] getName] [microns $box]] \t]
      }
    }
  }
}
close $out
puts "power-layout: written $::env(LAYOUT_OUT)"
