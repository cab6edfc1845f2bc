# SRAM macros in two columns of horizontal strips, flush with the west and east
# core edges. Pins are on one long edge (south in R0, north in MX), so each pair
# faces a logic band across its pin edges, and pairs stand back to back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set back_gap 10.0
set halo 10.0

# South to north: a macro as {name orientation}, a back-to-back gap, or a band
set columns {
  west {{fdi0 MX} band {fdi1 R0} gap {fdi2 MX} band {fdi3 R0} gap {fdi4 MX} band
        {fri1 R0} gap {fri0 MX} band}
  east {band {byi R0} gap {byd MX} band {bdi R0} gap {stg1 MX} band {stg0 R0} gap
        {srv1 MX} band {srv0 R0}}
}

proc find_macro {name} {
  set found [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *u_${name}.u_macro]
  if {[llength $found] != 1} {
    utl::error FLW 10 "macro $name matches [llength $found] instances"
  }
  return [[ord::get_db_block] findInst [get_full_name $found]]
}

proc snap {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

set placed 0
foreach {column items} $columns {
  # The bands share what the macros and gaps leave of the column's height
  set used 0.0
  set bands 0
  foreach item $items {
    if {$item eq "band"} {
      incr bands
    } elseif {$item eq "gap"} {
      set used [expr {$used + $back_gap}]
    } else {
      set master [[find_macro [lindex $item 0]] getMaster]
      set used [expr {$used + [$master getHeight] / double($dbu)}]
    }
  }
  set band_height [expr {($core_ury - $core_lly - $used) / $bands}]
  utl::info FLW 11 [format "%s column: %d bands of %.1f um" $column $bands $band_height]

  set y $core_lly
  set previous_top {}
  foreach item $items {
    if {$item eq "band"} {
      set y [expr {$y + $band_height}]
      continue
    }
    if {$item eq "gap"} {
      set y [expr {$y + $back_gap}]
      continue
    }
    lassign $item name orientation
    set inst [find_macro $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$column eq "west"} {
      set x $core_llx
    } else {
      set x [expr {$core_urx - $width}]
    }
    place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    incr placed

    # Keep-outs: the halo on the spine side, and the back-to-back gap below
    if {$column eq "west"} {
      create_blockage -region [list [expr {$x + $width}] $y [expr {$x + $width + $halo}] [expr {$y + $height}]]
    } else {
      create_blockage -region [list [expr {$x - $halo}] $y $x [expr {$y + $height}]]
    }
    if {$previous_top ne "" && $y - $previous_top < $back_gap + 0.01} {
      if {$column eq "west"} {
        set reach [expr {max($x + $width, $previous_reach) + $halo}]
        create_blockage -region [list $x $previous_top $reach $y]
      } else {
        set reach [expr {min($x, $previous_reach) - $halo}]
        create_blockage -region [list $reach $previous_top $core_urx $y]
      }
    }
    set previous_top [expr {$y + $height}]
    set previous_reach [expr {$column eq "west" ? $x + $width : $x}]
    set y $previous_top
  }
}
utl::info FLW 12 "$placed macros placed"
