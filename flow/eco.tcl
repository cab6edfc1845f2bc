# Timing and electrical ECO on the routed database, with its extracted parasitics
source $::env(FLOW_DIR)/setup.tcl
load_design $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
protect_cells

# Fillers come out before the parasitics are read: removing them later stops
# the repairs with EST-0104
remove_fillers

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Nets that the repairs create or change get placement estimates, and every
# other net keeps its extracted parasitics. The global-routing estimate comes
# first because the incremental router stops with EST-0104 without it.
estimate_parasitics -global_routing
estimate_parasitics -placement
read_spef [file rootname $::env(STAGE_INPUT)].spef

# Worst and total slack at each corner, and electrical violators
proc eco_summary {label} {
  foreach corner $::corners {
    foreach {check delay} {setup max hold min} {
      set worst 0.0
      set total 0.0
      set count 0
      foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path_end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr count
      }
      puts [format "eco %-6s %-4s %-5s wns %7.3f tns %9.3f endpoints %d" \
              $label $corner $check $worst $total $count]
    }
  }

  # Pad pins into board loads are counted apart
  set report $::env(REPORT_DIR)/eco_electrical_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|fanout|capacitance)} $line -> check]} {
      continue
    }
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      dict incr counts $check[expr {[string match */pad $pin] ? "_pad" : ""}]
    }
  }
  close $stream
  puts "eco $label electrical $counts"
}
eco_summary before

# Cells and connections before the repairs
set block [ord::get_db_block]
set cell_places [dict create]
foreach inst [$block getInsts] {
  dict set cell_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

# Repairs
global_route -start_incremental
repair_design
eco_summary design
repair_timing -setup -setup_margin 0.05
eco_summary setup
repair_timing -hold -hold_margin 0.03
eco_summary hold

# Only new and resized cells move: the rest are locked while they are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cell_places $name]} {
    continue
  }
  if {[dict get $cell_places $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of nets whose pins changed or moved go, so that the router lays them again
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_places $name]
      || [dict get $cell_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set rewired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins $inst_name/[[$iterm getMTerm] getName]
    if {[dict exists $moved $inst_name]} {
      set touched 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set name [$net getName]
  if {$touched || ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort $pins]} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco cells changed or moved [dict size $moved], nets rewired $rewired"

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt
set route_options [list -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# One round of antenna repair on the rerouted nets
if {[check_antennas]} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_options
}
check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt

# Plain filler cells only, as in route.tcl
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Written before extraction, as in final.tcl
write_db $::env(STAGE_DIR)/eco.odb
write_def $::env(STAGE_DIR)/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(STAGE_DIR)/eco.v

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(STAGE_DIR)/eco.spef
read_spef $::env(STAGE_DIR)/eco.spef
eco_summary after
stage_report eco
