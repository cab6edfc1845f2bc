# Oleander-REGEN

.PHONY: all
all: flow-place

include flow/flow.mk
include mk/checks.mk
include mk/ci.mk
include mk/directed.mk
include mk/power.mk
include mk/views.mk
include mk/current.mk
include mk/picture.mk

# The whole chip from a clean checkout to GDS, the sign-off run, and the
# project's own checks on the routed database. It takes hours.
SIGNOFF_OUT ?= build/signoff/oleander_regen
# --record, --release
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: flow-gds
	signoff run signoff/oleander_regen.toml --out $(SIGNOFF_OUT) -j 8 $(SIGNOFF_FLAGS); \
	status=$$?; \
	$(MAKE) --no-print-directory check-fourstate; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FLOW_BUILD)/final.v; \
	$(MAKE) --no-print-directory check-clocks CLOCK_DB=$(FLOW_BUILD)/final.odb \
	  CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CLOCK_SPEF_TYP=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef; \
	$(MAKE) --no-print-directory check-ir-map IR_DIR=$(SIGNOFF_OUT)/ir; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(FLOW_BUILD)/final.odb; \
	$(MAKE) --no-print-directory check-sram-pins SRAM_PIN_DB=$(FLOW_BUILD)/final.odb SRAM_PIN_SPEF=$(SIGNOFF_OUT)/parasitics; \
	exit $$status
