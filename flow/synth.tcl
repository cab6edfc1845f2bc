# Synthesis with Yosys
yosys -import

set out $::env(STAGE_DIR)
set stdcell_lib $::env(SLOW_STDCELL_LIB)
set period_ps [expr {int($::env(CORE_PERIOD_NS) * 1000)}]

# Kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $stdcell_lib
foreach lib $::env(SLOW_MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# A unit report keeps each unit of the core as a module of its own, so that
# its cells can be counted, and writes no netlist
set unit_report [expr {[info exists ::env(UNIT_REPORT)] && $::env(UNIT_REPORT) ne ""}]
set slang_options {}
if {$unit_report} {
  set slang_options --keep-hierarchy
}

read_slang -D SYNTHESIS {*}$slang_options --top $::env(DESIGN) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)
if {$unit_report} {
  setattr -mod -set keep_hierarchy 1 {*}[lmap unit $::env(UNIT_REPORT) {string cat $unit {$*}}]
}

# Register arrays become words at once. The memory passes would otherwise widen
# an array into one word or move a data register to the address side, and the
# rtl check could no longer pair those registers with the RTL's.
yosys proc
memory_collect
memory_map

# Coarse and fine optimization, with no FSM recoding. Every step keeps undefined
# values (-keepdc), so a flip-flop without reset is neither merged with an equal
# one nor tied to the constant that it loads, and keeps a partner in the RTL.
flatten
opt_expr -keepdc
opt_clean
opt -keepdc -nodffe -nosdff
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
opt_clean

opt -keepdc -fast -full
opt -keepdc -full
techmap
opt -keepdc -fast

# SRAM wrapper inputs
# These copy one write word and mask into every byte lane and macro. The rtl
# check pairs such copies by behaviour, so they are merged and constants folded,
# each wrapper on its own. Merged across wrappers, one register drove the BIST
# strobes and address of SRAMs in both strips, and those paths missed setup by
# 0.44 ns after routing (run 6) and 0.47 ns at global route (run 9).
set listing $out/sram_macros.txt
tee -q -o $listing select -list t:RM_IHPSG13*
set stream [open $listing]
set wrappers {}
foreach line [split [read $stream] \n] {
  if {[regexp {/\\?(\S+)\.u_macro$} $line -> wrapper]} {
    lappend wrappers $wrapper
  }
}
close $stream
if {!$unit_report && [llength $wrappers] != 14} {
  error "found [llength $wrappers] SRAM wrappers, not 14"
}
foreach wrapper $wrappers {
  set sram_inputs [list w:$wrapper.macro_* %ci1 t:\$_*DFF* %i]
  opt_merge {*}$sram_inputs
  opt_dff {*}$sram_inputs
  opt_merge {*}$sram_inputs
}
opt_clean

abc
opt -keepdc -fast
check

# Clock gates on shared enables; the test enable is tied low here and moved to
# scan_en below, once the netlist is mapped
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Registers keep the names of the RTL's signals
splitnets
yosys rename -wire -suffix _reg {t:$*DFF*} {t:$_DLATCH*}
# A flip-flop that gained an enable here would be rebuilt without its name
opt -keepdc -nodffe -nosdff -purge

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

setundef -zero
abc -D $period_ps -script $::env(FLOW_DIR)/abc.script -liberty $stdcell_lib {*}$dont_use
splitnets
opt_clean

# Scan enable into every clock gate's test enable
if {!$unit_report} {
  foreach cell [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
    puts "clock gate $cell"
    connect -port [lindex [split $cell /] end] SCE pad_scan_en
  }
}

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean

check -assert
set area_libs [list -liberty $stdcell_lib]
foreach lib $::env(SLOW_MACRO_LIBS) {
  lappend area_libs -liberty $lib
}
if {$unit_report} {
  tee -o $::env(REPORT_DIR)/synth_units.txt stat -top $::env(DESIGN) {*}$area_libs
  exit
}
tee -o $::env(REPORT_DIR)/synth_stat.txt stat {*}$area_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
