# Extraction of the routed database into a SPEF

# Cut resistances from the technology LEF. The platform's RC script sets the
# vias to a tenth of these for its estimates, and the database keeps that, so
# an extraction after it reads every via ten times too fast. Sign-off uses the
# LEF's values, which put 0.9 ns more on run 4's worst path.
proc kit_cut_resistance {} {
  set resistance [dict create]
  set stream [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistance $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $stream
  if {[dict size $resistance] < 7} {
    utl::error FLW 40 "found cut resistances for [dict size $resistance] layers in the technology LEF, expected 7"
  }
  return $resistance
}

proc extract_design {spef} {
  set tech [ord::get_db_tech]
  dict for {name ohms} [kit_cut_resistance] {
    [$tech findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
}

# The kit's rules are nominal only. Sign-off scales their capacitance by 1.12
# at the slow corner and by 0.88 at the fast one, and so do the ECO rounds.
proc read_corner_spef {spef} {
  foreach corner $::corners {
    set factor [dict get {slow 1.12 fast 0.88} $corner]
    exec python3 $::env(FLOW_DIR)/scale_spef.py $spef $spef.$corner $factor
    read_spef -corner $corner $spef.$corner
  }
}
