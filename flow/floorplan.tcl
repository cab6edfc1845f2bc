# Floorplan: die, core, pad ring, macros and keep-outs, scan flip-flops
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
read_constraints

# Core and die. The core holds the macros (1.79 mm2) and the standard cells at
# 56% utilization, and its edge lies 400 um inside the die edge: 140 um to the
# I/O row, 180 um of pad and 80 um for the core ring. CORE_SIZE in the flow
# settings gives the side and how it was derived.
# The core's corners lie on the site and row grid (0.48 by 3.78 um).
set core_llx [expr {ceil(400.0 / 0.48) * 0.48}]
set core_lly [expr {ceil(400.0 / 3.78) * 3.78}]
set core_urx [expr {$core_llx + ceil($::env(CORE_SIZE) / 0.48) * 0.48}]
set core_ury [expr {$core_lly + ceil($::env(CORE_SIZE) / 3.78) * 3.78}]
set die_size [expr {ceil(max($core_urx, $core_ury) + 400.0)}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Tracks on the cells' own grid; signals route on Metal1 to Metal5
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $::env(FLOW_DIR)/pads.tcl
source $::env(FLOW_DIR)/macros.tcl
cut_rows

# Constants: one tie cell for every few loads, placed beside them later
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# Scan flip-flops now: the swap fails once the power grid is built
scan_replace

# Every scan enable and clock gate test enable on scan_en; chains are stitched
# after placement
set block [ord::get_db_block]
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] ne $scan_en} {
    $sce disconnect
    $sce connect $scan_en
  }
}

check_setup
write_db $::env(STAGE_DIR)/floorplan.odb
