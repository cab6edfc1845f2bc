# ECO rounds on the routed database, then the sign-off views. Included by
# flow/flow.mk, whose settings and macros it uses.

.PHONY: flow-eco flow-eco-last flow-eco-clock flow-eco-clock-trim flow-final
flow-eco: $(FLOW_BUILD)/eco_close_hold.odb
flow-eco-last: $(FLOW_BUILD)/eco_close_hold.odb
flow-final: $(FLOW_BUILD)/final.odb
flow-eco-clock: $(FLOW_BUILD)/eco_clock_hold.odb
flow-eco-clock-trim: $(FLOW_BUILD)/eco_clock_trim2_shift.odb

ECO_FUNC_SDC = $(addprefix $(CURDIR)/constraints/,clocks.sdc func.sdc ports.sdc crossings.sdc)
ECO_SHIFT_SDC = $(CURDIR)/constraints/shift.sdc
ECO_SCRIPTS = flow/eco.tcl flow/parasitics.tcl flow/scale_spef.py flow/setup.tcl

# One round: $(1) its name, $(2) the database it starts from, $(3) the mode's
# constraints, $(4) corners, $(5) the repairs, $(6) its script if not eco.tcl,
# $(7) settings of its own for the script's environment
define eco_round
$(FLOW_BUILD)/$(1).stamp: $(ECO_SCRIPTS) $(6) $(3) $(FLOW_BUILD)/$(2).odb FORCE
	$$(call stamp,$(4) $(5))
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp
	@mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR)
	$(7) THREADS=$(ROUTE_THREADS) ECO_STAGE=$(1) ECO_EDITS="$(5)" FLOW_CORNERS="$(4)" FLOW_SDC="$(3)" STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/$(2).odb \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(FLOW_BUILD)/logs/$(1).log $(or $(6),flow/eco.tcl) > $(FLOW_BUILD)/logs/$(1).out \
	  || (tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1)
	@grep "^eco " $(FLOW_BUILD)/logs/$(1).log
endef

# Functional mode at the slow corner: port delay chains, the clock tree's
# fanout and slow edges, slew and capacitance on extracted wires, setup and
# hold. Then hold at the fast corner alone, since with both corners loaded the
# generated SDRAM clocks take the slow latency at the fast corner too. Then the
# shift mode, which has no generated clock, at both corners: setup without
# buffering, and hold with the SDRAM data inputs left to the next round
# (flow/eco_shift.tcl). Last, the functional mode at the slow corner again, on
# the wires of the rounds before, with a delay cell after each input pad that
# drives a flip-flop (rise-delay pairs at the SDRAM data inputs), and the
# TopMetal2 stripes narrowed beside the pad straps.
$(eval $(call eco_round,eco_setup,extracted,$(ECO_FUNC_SDC),slow,ports clocks electrical design setup hold))
$(eval $(call eco_round,eco_hold,eco_setup,$(ECO_FUNC_SDC),fast,hold))
$(eval $(call eco_round,eco_shift,eco_hold,$(ECO_SHIFT_SDC),slow fast,setup hold,flow/eco_shift.tcl))
$(eval $(call eco_round,eco_finish,eco_shift,$(ECO_FUNC_SDC),slow,inputs straps electrical design setup hold))

# Three last rounds for what the detailed router's wires of eco_finish undid,
# in flow/eco_last.tcl: eco.tcl's round with setup repair without buffering
# (run 10's first try of these rounds, with buffering, strung 48 one-drive
# rebuffer cells on one path and read -1.52 ns on its own wires), chains of
# rebuffer cells that an earlier round strung taken out first (run 11: 52 on
# one path after eco_finish), and a delay cell at each load pin that hold
# repair leaves failing (RSZ-0064). They are: functional setup and hold at the
# slow corner; then the shift mode at both corners, with slew and capacitance
# on the extracted wires (the rounds before leave a few pins over, which
# their own routing lengthened: 3 pins at up to 307.5 fF against 300 fF in
# run 10) and shift setup again; then functional hold at the fast corner. The
# shift round repairs no hold: its hold repair would delay the sdr_dq inputs,
# whose functional setup eco_finish's rise-delay pairs have used up.
$(eval $(call eco_round,eco_last_setup,eco_finish,$(ECO_FUNC_SDC),slow,design setup hold,flow/eco_last.tcl))
$(eval $(call eco_round,eco_last_shift,eco_last_setup,$(ECO_SHIFT_SDC),slow fast,electrical setup,flow/eco_last.tcl))
$(eval $(call eco_round,eco_last_hold,eco_last_shift,$(ECO_FUNC_SDC),fast,hold,flow/eco_last.tcl))

# Three trim rounds for what run 11b's sign-off run still found
# (flow/eco_trim.tcl, on flow/eco_last.tcl): in shift mode at both corners,
# late falling-edge leaves hung on new buffers from the trunk with their
# registers' scan enables on a branch of their own, a buffer beside each
# clock pin with a slow edge, slew and capacitance on the extracted wires,
# setup, and hold with the nets from the bidirectional pads left alone; then
# functional setup and hold at the slow corner. A third round of functional
# hold at the fast corner edited no cell on run 20 and came out.
$(eval $(call eco_round,eco_trim_shift,eco_last_hold,$(ECO_SHIFT_SDC),slow fast,early sinks electrical setup hold,flow/eco_trim.tcl))
$(eval $(call eco_round,eco_trim_setup,eco_trim_shift,$(ECO_FUNC_SDC),slow,design setup hold,flow/eco_trim.tcl))
$(FLOW_BUILD)/eco_trim_shift.stamp $(FLOW_BUILD)/eco_trim_setup.stamp: flow/eco_last.tcl

# Two closing rounds for what the trim rounds' own routing left (run 16's
# sign-off run: one net at 304.7 fF against 300 fF with its three loads at a
# 2.712 ns slew, and one hold endpoint at -0.0004 ns at the fast corner):
# slew and capacitance on the extracted wires at the slow corner, then hold at
# the fast corner alone with a delay cell at each pin that fails on the
# extracted wires before the resizer runs, and at each that it leaves
# (flow/eco_close.tcl)
$(eval $(call eco_round,eco_close_electrical,eco_trim_setup,$(ECO_FUNC_SDC),slow,electrical,flow/eco_last.tcl))
$(eval $(call eco_round,eco_close_hold,eco_close_electrical,$(ECO_FUNC_SDC),fast,hold,flow/eco_close.tcl))
$(FLOW_BUILD)/eco_close_hold.stamp: flow/eco_last.tcl

# Clock balance on the routed wires, in three rounds after the closing ones
# (run 19). The first (flow/eco_clock.tcl): the latencies of core_clk's
# register sinks on the closing rounds' database, one session a corner
# (flow/clock_leaves.tcl); then a round that takes away the delay cells ahead
# of falling-edge inverters whose registers come too late, puts delay cells
# ahead of early leaves, and repairs functional setup and hold at the slow
# corner; then, as the last rounds do, the shift mode at both corners (slew,
# capacitance and setup) and functional hold at the fast corner. On run 18 it
# left the rising-edge registers behind the earlier rounds' slow-sink buffers
# 0.3 to 0.4 ns after the rest (runs/r18_falling_trees.rst), which the two
# rounds below take up.
export CLOCK_LEAVES = $(CURDIR)/$(FLOW_BUILD)/clock_leaves
$(FLOW_BUILD)/clock_leaves.stamp: flow/clock_leaves.tcl flow/setup.tcl flow/parasitics.tcl flow/scale_spef.py \
    $(ECO_FUNC_SDC) $(FLOW_BUILD)/eco_close_hold.odb FORCE
	$(call stamp,)
$(FLOW_BUILD)/clock_leaves_slow.txt $(FLOW_BUILD)/clock_leaves_fast.txt: $(FLOW_BUILD)/clock_leaves_%.txt: $(FLOW_BUILD)/clock_leaves.stamp
	@mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR)
	FLOW_CORNERS=$* FLOW_SDC="$(ECO_FUNC_SDC)" CLOCK_LEAVES_OUT=$(CURDIR)/$@ THREADS=$(THREADS) \
	  STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/eco_close_hold.odb openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(FLOW_BUILD)/logs/clock_leaves_$*.log flow/clock_leaves.tcl > $(FLOW_BUILD)/logs/clock_leaves_$*.out \
	  || (tail -20 $(FLOW_BUILD)/logs/clock_leaves_$*.log; exit 1)
$(eval $(call eco_round,eco_clock,eco_close_hold,$(ECO_FUNC_SDC),slow,balance design setup hold,flow/eco_clock.tcl))
$(eval $(call eco_round,eco_clock_shift,eco_clock,$(ECO_SHIFT_SDC),slow fast,electrical setup,flow/eco_last.tcl))
$(eval $(call eco_round,eco_clock_hold,eco_clock_shift,$(ECO_FUNC_SDC),fast,hold,flow/eco_close.tcl))
$(FLOW_BUILD)/eco_clock.stamp: flow/eco_last.tcl $(FLOW_BUILD)/clock_leaves_slow.txt $(FLOW_BUILD)/clock_leaves_fast.txt
$(FLOW_BUILD)/eco_clock_hold.stamp: flow/eco_last.tcl

# Two more balance rounds (flow/eco_clock_trim.tcl), each on the latencies
# measured on the database of the rounds before (flow/clock_leaves.tcl): the
# rising-edge tree moved up by a cell ahead of each of its roots where that
# brings the corners' skews closer, cells above late leaves out or smaller,
# early leaves raised; the second also on the delays of the tree's cells
# measured there (flow/clock_cells.tcl). The second is followed by the shift
# mode's slew, capacitance, setup and hold (the nets from the bidirectional
# pads left alone, flow/eco_trim.tcl) at both corners. The first round's shift
# and fast hold rounds, and the second's fast hold round, edited no cell on
# run 20 and came out.
# $(1) the round, $(2) the round before, $(3) "cells" to measure the cells too
define clock_trim
$(FLOW_BUILD)/$(1)_measured.stamp: flow/clock_leaves.tcl flow/clock_cells.tcl flow/setup.tcl flow/parasitics.tcl \
    flow/scale_spef.py $(ECO_FUNC_SDC) $(FLOW_BUILD)/$(2).odb FORCE
	$$(call stamp,$(3))
$(FLOW_BUILD)/$(1)_leaves_slow.txt $(FLOW_BUILD)/$(1)_leaves_fast.txt: $(FLOW_BUILD)/$(1)_leaves_%.txt: $(FLOW_BUILD)/$(1)_measured.stamp
	@mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR)
	FLOW_CORNERS=$$* FLOW_SDC="$(ECO_FUNC_SDC)" CLOCK_LEAVES_OUT=$(CURDIR)/$$@ THREADS=$(THREADS) \
	  STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/$(2).odb openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(FLOW_BUILD)/logs/$(1)_leaves_$$*.log flow/clock_leaves.tcl > $(FLOW_BUILD)/logs/$(1)_leaves_$$*.out \
	  || (tail -20 $(FLOW_BUILD)/logs/$(1)_leaves_$$*.log; exit 1)
$(FLOW_BUILD)/$(1)_cells_slow.txt $(FLOW_BUILD)/$(1)_cells_fast.txt: $(FLOW_BUILD)/$(1)_cells_%.txt: $(FLOW_BUILD)/$(1)_measured.stamp
	@mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR)
	FLOW_CORNERS=$$* FLOW_SDC="$(ECO_FUNC_SDC)" CLOCK_CELLS_OUT=$(CURDIR)/$$@ THREADS=$(THREADS) \
	  STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/$(2).odb openroad -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(FLOW_BUILD)/logs/$(1)_cells_$$*.log flow/clock_cells.tcl > $(FLOW_BUILD)/logs/$(1)_cells_$$*.out \
	  || (tail -20 $(FLOW_BUILD)/logs/$(1)_cells_$$*.log; exit 1)
$$(eval $$(call eco_round,eco_$(1),$(2),$$(ECO_FUNC_SDC),slow,trim design setup hold,flow/eco_clock_trim.tcl,\
  CLOCK_TRIM_LEAVES=$(CURDIR)/$(FLOW_BUILD)/$(1)_leaves $(if $(3),CLOCK_TRIM_CELLS=$(CURDIR)/$(FLOW_BUILD)/$(1)_cells)))
$(FLOW_BUILD)/eco_$(1).stamp: flow/eco_last.tcl $(FLOW_BUILD)/$(1)_leaves_slow.txt $(FLOW_BUILD)/$(1)_leaves_fast.txt \
  $(if $(3),$(FLOW_BUILD)/$(1)_cells_slow.txt $(FLOW_BUILD)/$(1)_cells_fast.txt)
endef
$(eval $(call clock_trim,clock_trim,eco_clock_hold,))
$(eval $(call clock_trim,clock_trim2,eco_clock_trim,cells))
$(eval $(call eco_round,eco_clock_trim2_shift,eco_clock_trim2,$(ECO_SHIFT_SDC),slow fast,electrical setup hold,flow/eco_trim.tcl))
$(FLOW_BUILD)/eco_clock_trim2_shift.stamp: flow/eco_last.tcl

# FINAL_ROUND names the last round of the chain: the shift round after the
# last balance round, or eco_close_hold for run 16's chain (with CTS_SCRIPT=cts, signed
# off at 2b66a66). A cleaning round follows it, which takes out the cells that
# the rounds left driving nothing and repairs functional setup at the slow
# corner (flow/eco_clean.tcl).
FINAL_ROUND ?= eco_clock_trim2_shift
$(eval $(call eco_round,eco_clean,$(FINAL_ROUND),$(ECO_FUNC_SDC),slow,clean setup,flow/eco_clean.tcl))
$(FLOW_BUILD)/eco_clean.stamp: flow/eco_last.tcl

# Sign-off round: the BIST enable tree's buffers, the scan lockup latches'
# clock branches, and hold at the fast corner alone (flow/eco_signoff.tcl)
$(eval $(call eco_round,eco_signoff,eco_clean,$(ECO_FUNC_SDC),fast,hold,flow/eco_signoff.tcl))
$(FLOW_BUILD)/eco_signoff.stamp: flow/eco_last.tcl

# Sign-off views: the sign-off round's, with the supply pins of the cells
# that the ECO marks dont_touch on their nets (flow/supplies.tcl)
$(FLOW_BUILD)/final.stamp: flow/supplies.tcl flow/setup.tcl $(FLOW_BUILD)/eco_signoff.odb FORCE
	$(call stamp,)
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp
	$(call run_stage,supplies,$(FLOW_BUILD)/eco_signoff.odb)
	cp $(FLOW_BUILD)/eco_signoff.spef $(FLOW_BUILD)/final.spef
