# Placed database of the stand-in netlist, with the flow's own pad and macro scripts
# SYNTHETIC_NETLIST, SYNTHETIC_DB and CORE_SIZE come from the environment
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(SYNTHETIC_NETLIST)
link_design oleander_regen

# Die and core as the flow derives them
set core_llx [expr {ceil(400.0 / 0.48) * 0.48}]
set core_lly [expr {ceil(400.0 / 3.78) * 3.78}]
set core_urx [expr {$core_llx + ceil($::env(CORE_SIZE) / 0.48) * 0.48}]
set core_ury [expr {$core_lly + ceil($::env(CORE_SIZE) / 3.78) * 3.78}]
set die_size [expr {ceil(max($core_urx, $core_ury) + 400.0)}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

source $::env(FLOW_DIR)/pads.tcl
source $::env(FLOW_DIR)/macros.tcl
cut_rows

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_placement -skip_io -density 0.6
detailed_placement
write_db $::env(SYNTHETIC_DB)
