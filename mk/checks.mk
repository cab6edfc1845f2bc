# Project checks that signoff does not make: floorplan and scan targets,
# four-state start, clock tree, IR maps and scan shift. Each fails on a
# missing input.

CHECKS_BUILD ?= build/checks
CHECKS_FLOW = $(or $(FLOW_BUILD),build/flow)

# Database with a built clock tree, and its extracted parasitics if any
CLOCK_DB ?= $(CHECKS_FLOW)/cts.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_TYP ?=
CLOCK_SPEF_FAST ?=

# signoff's ir folder of a run, and where its maps go
IR_DIR ?= build/signoff/oleander_regen/ir
IR_MAPS ?= $(CHECKS_BUILD)/ir_maps

# Netlist with stitched chains; SCAN_LENGTHS (comma separated) overrides the traced lengths
SCAN_NETLIST ?= $(CHECKS_FLOW)/final.v
SCAN_LENGTHS ?=

# Routed database and the parasitics folder of a sign-off run, for the SRAM pins
SRAM_PIN_DB ?= $(CHECKS_FLOW)/final.odb
SRAM_PIN_SPEF ?= build/signoff/oleander_regen/parasitics
SRAM_PIN_SDC ?= constraints/clocks.sdc constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc
sram_pin_spef_slow = slow_1p08V_125C.spef
sram_pin_spef_fast = fast_1p32V_m40C.spef

.PHONY: checks check-floorplan check-fourstate check-clocks check-ir-map check-scan check-selftest
.PHONY: check-sram-pins check-sram-pins-slow check-sram-pins-fast
checks: check-floorplan check-fourstate check-clocks check-ir-map check-scan check-sram-pins

# The placed database by default; the routed one with FLOORPLAN_DB
FLOORPLAN_DB ?= $(CHECKS_FLOW)/placed.odb
check-floorplan: $(FLOORPLAN_DB)
	CHECK_DB=$(CURDIR)/$< FLOW_DIR=$(CURDIR)/flow CHECK_DEAD_CELLS=1 \
	  timeout 1200 openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

check-fourstate:
	scripts/fourstate/run.sh $(CHECKS_BUILD)/fourstate

check-clocks:
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_TYP=$(CLOCK_SPEF_TYP) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	  timeout 3600 openroad -no_init -no_splash -exit -threads 1 scripts/clock_tree_report.tcl

check-ir-map:
	python3 scripts/ir_map.py $(IR_DIR) --out $(IR_MAPS)

check-scan:
	python3 scripts/scan_shift/scan_shift.py $(SCAN_NETLIST) --build $(CHECKS_BUILD)/scan_shift --threads 3 \
	  $(if $(SCAN_LENGTHS),--lengths $(SCAN_LENGTHS))

# Hold and setup at every SRAM input pin, one corner a session
check-sram-pins: check-sram-pins-slow check-sram-pins-fast
check-sram-pins-slow check-sram-pins-fast: check-sram-pins-%:
	ODB=$(SRAM_PIN_DB) SPEF=$(SRAM_PIN_SPEF)/$(sram_pin_spef_$*) CORNER=$* MODE_SDC="$(SRAM_PIN_SDC)" \
	  OUT=$(CHECKS_BUILD)/sram_pins/func_$*.txt \
	  timeout 600 openroad -no_init -no_splash -exit -threads 1 scripts/sram_pin_timing.tcl

# Every check above on a good input and on the bad ones in tests/cases/checks
check-selftest:
	scripts/check_selftest.sh $(CHECKS_BUILD)/selftest
