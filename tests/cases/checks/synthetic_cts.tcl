# Clock tree on the stand-in database: GOOD_DB in, CTS_DB out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(GOOD_DB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_enable
detailed_placement
write_db $::env(CTS_DB)
