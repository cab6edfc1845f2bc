# Libraries, corners and the design database shared by every OpenROAD stage
set_thread_count $::env(THREADS)

set platform $::env(PLATFORM_DIR)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $::env(MACROS) {
  read_lef $sram_views/lef/$macro.lef
}

# Timing views. A session that loads both corners gives a generated clock the
# slow corner's latency at the fast corner as well, so the SDRAM clocks' hold
# checks are wrong there. Repair stages therefore load one corner a session:
# slow for setup, fast for hold.
set corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
}
define_corners {*}$corners
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
foreach corner $corners {
  lassign [dict get $corner_views $corner] cells pads sram
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $platform/lib/$pads.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $sram_views/lib/${macro}_$sram.lib
  }
}

# Design: the netlist for the first stage, the previous stage's database after that
proc load_design {input} {
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $::env(DESIGN)
  } else {
    read_db $input
  }
}

# Flow constraints: functional mode with scan_en left free, so that shift paths
# are timed and get hold repair too
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Cells the resizer must not use, and the buffer that carries the generated
# SDRAM clock. Pads stay as they are because no other pad is allowed.
proc protect_cells {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_touch [get_cells $::env(CLOCK_CELLS)]
}

proc stage_report {name} {
  set out $::env(REPORT_DIR)/$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out
  report_tns >> $out
  report_wns >> $out
  report_worst_slack -max >> $out
  report_worst_slack -min >> $out
  report_design_area >> $out
}
