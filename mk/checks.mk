# Project checks that signoff does not make: four-state start, clock tree,
# IR maps and scan shift. Each fails on a missing input.

CHECKS_BUILD ?= build/checks
CHECKS_FLOW = $(or $(FLOW_BUILD),build/flow)

# Database with a built clock tree, and its extracted parasitics if any
CLOCK_DB ?= $(CHECKS_FLOW)/cts.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=

# signoff's ir folder of a run, and where its maps go
IR_DIR ?= build/signoff/oleander_regen/ir
IR_MAPS ?= $(CHECKS_BUILD)/ir_maps

# Netlist after scan stitching; SCAN_LENGTHS (comma separated) overrides the traced lengths
SCAN_NETLIST ?= $(CHECKS_FLOW)/scan.v
SCAN_LENGTHS ?=

.PHONY: checks check-fourstate check-clocks check-ir-map check-scan
checks: check-fourstate check-clocks check-ir-map check-scan

check-fourstate:
	scripts/fourstate/run.sh $(CHECKS_BUILD)/fourstate

check-clocks:
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/clock_tree_report.tcl

check-ir-map:
	python3 scripts/ir_map.py $(IR_DIR) --out $(IR_MAPS)

check-scan:
	python3 scripts/scan_shift/scan_shift.py $(SCAN_NETLIST) --build $(CHECKS_BUILD)/scan_shift --threads 3 \
	  $(if $(SCAN_LENGTHS),--lengths $(SCAN_LENGTHS))
