# ECO rounds on the routed database, then the sign-off views. Included by
# flow/flow.mk, whose settings and macros it uses.

.PHONY: flow-eco flow-eco-last flow-final
flow-eco: $(FLOW_BUILD)/eco_finish.odb
flow-eco-last: $(FLOW_BUILD)/eco_last_hold.odb
flow-final: $(FLOW_BUILD)/final.odb

ECO_FUNC_SDC = $(addprefix $(CURDIR)/constraints/,clocks.sdc func.sdc ports.sdc crossings.sdc)
ECO_SHIFT_SDC = $(CURDIR)/constraints/shift.sdc
ECO_SCRIPTS = flow/eco.tcl flow/parasitics.tcl flow/scale_spef.py flow/setup.tcl

# One round: $(1) its name, $(2) the database it starts from, $(3) the mode's
# constraints, $(4) corners, $(5) the repairs, $(6) its script if not eco.tcl
define eco_round
$(FLOW_BUILD)/$(1).stamp: $(ECO_SCRIPTS) $(6) $(3) $(FLOW_BUILD)/$(2).odb FORCE
	$$(call stamp,$(4) $(5))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp
	@mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR)
	THREADS=$(ROUTE_THREADS) ECO_STAGE=$(1) ECO_EDITS="$(5)" FLOW_CORNERS="$(4)" FLOW_SDC="$(3)" STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/$(2).odb \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/$(1).log $(or $(6),flow/eco.tcl) > $(FLOW_BUILD)/logs/$(1).out \
	  || (tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1)
	@grep "^eco " $(FLOW_BUILD)/logs/$(1).log
endef

# Functional mode at the slow corner: port delay chains, the clock tree's
# fanout and slow edges, slew and capacitance on extracted wires, setup and
# hold. Then hold at the fast corner alone, since with both corners loaded the
# generated SDRAM clocks take the slow latency at the fast corner too. Then the
# shift mode, which has no generated clock, at both corners. Last, the
# functional mode at the slow corner again, on the wires of the rounds before,
# with a delay cell after each input pad that drives a flip-flop, and the
# TopMetal2 stripes narrowed beside the pad straps.
$(eval $(call eco_round,eco_setup,extracted,$(ECO_FUNC_SDC),slow,ports clocks electrical design setup hold))
$(eval $(call eco_round,eco_hold,eco_setup,$(ECO_FUNC_SDC),fast,hold))
$(eval $(call eco_round,eco_shift,eco_hold,$(ECO_SHIFT_SDC),slow fast,hold))
$(eval $(call eco_round,eco_finish,eco_shift,$(ECO_FUNC_SDC),slow,inputs straps electrical design setup hold))

# Three last rounds for what the detailed router's wires of eco_finish undid,
# on their own target and not yet part of the sign-off views. In run 10 the
# first of them met setup on its estimates and read -1.52 ns on its own wires,
# at a chain of 48 one-drive rebuffer cells that its setup repair had strung
# on the path; the script now repairs setup there without buffering, which
# has not been run yet.
# functional setup and hold at the slow corner; shift setup at both corners,
# since no round before repairs it (run 10 missed it by 0.37 ns at
# falling-edge SCE pins behind the scan_en tree's hold delays and a chain of
# 15 one-drive buffers); then functional hold at the fast corner.
# flow/eco_last.tcl adds delay cells at the load pins that the resizer's hold
# repair leaves failing (RSZ-0064). The shift round repairs no hold: its hold
# repair delays the sdr_dq inputs, and in run 10 the one of eco_shift took
# their functional setup to -1.73 ns, which eco_finish had to undo.
$(eval $(call eco_round,eco_last_setup,eco_finish,$(ECO_FUNC_SDC),slow,design setup hold,flow/eco_last.tcl))
$(eval $(call eco_round,eco_last_shift,eco_last_setup,$(ECO_SHIFT_SDC),slow fast,setup,flow/eco_last.tcl))
$(eval $(call eco_round,eco_last_hold,eco_last_shift,$(ECO_FUNC_SDC),fast,hold,flow/eco_last.tcl))

# Sign-off views: eco_finish's
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco_finish.odb
	for view in odb def v spef; do cp $(FLOW_BUILD)/eco_finish.$$view $(FLOW_BUILD)/final.$$view; done
