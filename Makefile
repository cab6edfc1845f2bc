# Oleander-REGEN

.PHONY: all
all: flow-place

include flow/flow.mk
