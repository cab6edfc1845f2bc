# Oleander-REGEN

.PHONY: all
all: flow-place

include flow/flow.mk
include mk/checks.mk
include mk/ci.mk
