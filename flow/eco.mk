# Timing ECO on the final database. Included by flow/flow.mk, whose settings
# and macros it uses.

.PHONY: flow-eco

flow-eco: $(FLOW_BUILD)/eco.odb

# The final database and its SPEF are hashed into the stamp rather than made
# prerequisites, so that the ECO also runs on a copy of them in a folder
# without the earlier stages. Run flow-final first.
$(FLOW_BUILD)/eco.stamp: flow/eco.tcl $(STAGE_SCRIPTS) FORCE
	$(call stamp,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef)
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call run_stage,eco,$(FLOW_BUILD)/final.odb,FLOW_CORNERS=slow)
