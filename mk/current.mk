# Supply current density against the kit's DC limits, on signoff's segment currents

# signoff's ir folder of a run and the routed database it solved
CURRENT_IR_DIR ?= build/signoff/oleander_regen/ir
CURRENT_DB ?= $(or $(FLOW_BUILD),build/flow)/final.odb
CURRENT_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_OUT ?= $(or $(CHECKS_BUILD),build/checks)/current_density.txt

# signoff solves at the power-virus power, so the currents are scaled to 1.25 times
# that, the load at which the IR drop target is set.
CURRENT_SCALE ?= 1.25

.PHONY: check-current
check-current:
	timeout 1800 openroad -python -no_splash scripts/current_density.py $(CURRENT_IR_DIR) --db $(CURRENT_DB) \
	  --lef $(CURRENT_LEF) --nets VDD,VSS --scale $(CURRENT_SCALE) --out $(CURRENT_OUT)
