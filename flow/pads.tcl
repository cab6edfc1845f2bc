# Pad ring: 23 pads a side in the order of the pin plan, corners and I/O fill
set pad_order {
  IO_WEST  {u_pad_iovdd_west car_in_data[0:7] u_pad_vdd_west u_pad_vss_west car_clk
            car_in_data[8:15] car_in_valid car_in_tmcc car_in_sym}
  IO_NORTH {u_pad_iovdd_north u_pad_iovss_north car_out_point[0:5] car_out_mod[0:1]
            u_pad_vdd_north u_pad_vss_north car_out_valid car_out_tmcc car_out_sym sdr_addr[4:11]}
  IO_EAST  {u_pad_vdd_east_south u_pad_vss_east_south sdr_dqm[0] sdr_dq[0:7] u_pad_iovss_east
            sdr_dq[8:15] sdr_dqm[1] u_pad_vdd_east_north u_pad_vss_east_north}
  IO_SOUTH {u_pad_iovdd_south u_pad_iovss_south test_mode scan_en rst_n core_clk
            u_pad_vdd_south u_pad_vss_south spi_sclk spi_cs_n spi_mosi spi_miso sdr_clk
            sdr_cs_n sdr_ras_n sdr_cas_n sdr_we_n sdr_ba[0:1] sdr_addr[0:3]}
}

# A signal pad is the pad cell on its port's net; a supply pad goes by its name
proc pad_instance {token} {
  set block [ord::get_db_block]
  set inst [$block findInst $token]
  if {$inst ne "NULL"} {
    return $token
  }
  set bterm [$block findBTerm $token]
  if {$bterm eq "NULL"} {
    utl::error FLW 1 "pad order names $token, which is neither a pad nor a port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE"} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 2 "port $token reaches no pad"
}

proc pad_names {tokens} {
  set names {}
  foreach token $tokens {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names [pad_instance "$bus\[$bit\]"]
      }
    } else {
      lappend names [pad_instance $token]
    }
  }
  return $names
}

# Pad supplies join the core nets; the I/O supplies stay on their own
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# I/O rows 140 um inside the die edge: seal ring clearance and the bond pads
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

foreach {row tokens} $pad_order {
  set names [pad_names $tokens]
  if {[llength $names] != 23} {
    utl::error FLW 3 "$row has [llength $names] pads, not 23"
  }
  place_pads -row $row {*}$names
}

place_corners sg13g2_Corner

# Fill every gap, so that no supply pad abuts another pad
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*"]
remove_io_rows

# Signal ports go on the bond pads' Metal5 rather than their TopMetal2 opening:
# signals stay on Metal1 to Metal5, port pins included, and the bond pad's own
# stack joins the two. Supply ports stay on TopMetal2 with the grid.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      odb::dbBox_destroy $box
    }
  }
}
