# Power grid: core ring fed from the supply pads, TopMetal straps across the
# core, Metal1 rails, and Metal5 straps over every SRAM strip
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)

# Supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The ring's two 30 um rails fill the 80 um between the pads and
# the core and keep 10 um from the pads' own TopMetal1 supply buses.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {30.0 30.0} \
  -spacings {5.0 5.0} -core_offsets {5.0 5.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(GRID_TM1_WIDTH) \
  -pitch $::env(GRID_TM1_PITCH) -offset 20.0 -spacing [expr {$::env(GRID_TM1_PITCH) / 2.0 - $::env(GRID_TM1_WIDTH)}] \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $::env(GRID_TM2_WIDTH) \
  -pitch $::env(GRID_TM2_PITCH) -offset 20.0 -spacing [expr {$::env(GRID_TM2_PITCH) / 2.0 - $::env(GRID_TM2_WIDTH)}] \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM strips. Their supply pins run upright on Metal4, with VDD! only near the
# pin edge and VDDARRAY! over the array, so a 15 um pitch puts VDD straps over
# both parts in either orientation.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -spacing 4.5 -pitch 15.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_db $::env(STAGE_DIR)/grid.odb
