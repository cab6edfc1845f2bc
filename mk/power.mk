# Power-virus activity, power by group, supply pad currents and the IR report

POWER_BUILD ?= build/power
POWER_FLOW = $(or $(FLOW_BUILD),build/flow)
POWER_ODB ?= $(POWER_FLOW)/final.odb
POWER_NETLIST ?= $(POWER_FLOW)/final.v

# A sign-off run of the same database: its typical parasitics and its ir folder
POWER_SIGNOFF ?= build/signoff/oleander_regen
POWER_SPEF ?= $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_IR_DIR ?= $(POWER_SIGNOFF)/ir

# Typical corner: cells, pads and the SRAM macros
power_lib_dir = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
power_sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
POWER_LIBS ?= $(power_lib_dir)/sg13g2_stdcell_typ_1p20V_25C.lib $(power_lib_dir)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
    $(power_sram_dir)/$(macro)_typ_1p20V_25C.lib)
POWER_SDC ?= constraints/clocks.sdc constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc

POWER_SAIF = $(POWER_BUILD)/virus/virus.saif
POWER_LAYOUT = $(POWER_BUILD)/layout.tsv

.PHONY: power power-virus power-report ir-report
power: power-report ir-report

# The bench's test=virus run on the final netlist, over its power window (from
# symbol 19 to the end of the input): one build on two threads, then two runs side
# by side, to the window's start and to its end
power-virus: $(POWER_SAIF)
$(POWER_SAIF): $(POWER_NETLIST) scripts/power_virus.py
	python3 scripts/power_virus.py $(POWER_NETLIST) --out $(POWER_BUILD)/virus --threads 2

$(POWER_LAYOUT): $(POWER_ODB) scripts/power_layout.tcl
	@mkdir -p $(POWER_BUILD)
	LAYOUT_ODB=$(POWER_ODB) LAYOUT_OUT=$@ \
	  timeout 1200 openroad -no_init -no_splash -exit -threads 1 scripts/power_layout.tcl

power-report: $(POWER_SAIF) $(POWER_LAYOUT)
	POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_SAIF) POWER_SCOPE=power_virus_top/bench/dut \
	  POWER_LIBS="$(POWER_LIBS)" POWER_SDC="$(POWER_SDC)" POWER_OUT=$(POWER_BUILD)/power.rpt \
	  timeout 1800 openroad -no_init -no_splash -exit -threads 2 scripts/power_report.tcl
	python3 scripts/power_summary.py $(POWER_BUILD)/power.rpt --ir $(POWER_IR_DIR) --layout $(POWER_LAYOUT) \
	  --out $(POWER_BUILD)/power_summary.txt

ir-report: $(POWER_LAYOUT)
	python3 scripts/ir_report.py $(POWER_IR_DIR) --layout $(POWER_LAYOUT) --out $(POWER_BUILD)/ir.rpt
