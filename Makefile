# Oleander-REGEN

.PHONY: all
all: flow-place

include flow/flow.mk
include mk/checks.mk
include mk/ci.mk

# Directed chip-level runs of the reset table and the TMCC delay ring
.PHONY: test-directed
test-directed:
	tests/directed/run.sh resets
	tests/directed/run.sh tmcc_ring +delay=37 +symbols=4200
