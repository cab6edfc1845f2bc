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
SIGNOFF_JOBS ?= 8
.PHONY: signoff
signoff: flow-gds
	$(MAKE) --no-print-directory views
	signoff run signoff/oleander_regen.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	status=$$?; \
	for check in check-fourstate "check-scan SCAN_NETLIST=$(FLOW_BUILD)/final.v" \
	  "check-clocks CLOCK_DB=$(FLOW_BUILD)/final.odb CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	    CLOCK_SPEF_TYP=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef" \
	  "check-ir-map IR_DIR=$(SIGNOFF_OUT)/ir" "check-floorplan FLOORPLAN_DB=$(FLOW_BUILD)/final.odb" \
	  "check-sram-pins SRAM_PIN_DB=$(FLOW_BUILD)/final.odb SRAM_PIN_SPEF=$(SIGNOFF_OUT)/parasitics" \
	  "check-current CURRENT_IR_DIR=$(SIGNOFF_OUT)/ir CURRENT_DB=$(FLOW_BUILD)/final.odb" "views-check VIEWS_SIGNOFF=$(SIGNOFF_OUT)"; do \
	  $(MAKE) --no-print-directory $$check || { echo "make signoff: $${check%% *} failed"; status=1; }; \
	done; \
	exit $$status
