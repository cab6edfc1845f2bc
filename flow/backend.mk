# Back end: routing, extraction and the GDS, each on the previous
# stage's database. Included by flow/flow.mk, whose settings and macros it uses.

.PHONY: flow-route flow-extract flow-gds

flow-route: $(FLOW_BUILD)/routed.odb
flow-extract: $(FLOW_BUILD)/extracted.odb
flow-gds: $(FLOW_BUILD)/final.gds

# Routing in two sessions: global route and setup repair at the slow corner,
# then hold repair, antennas, filler cells and detailed route. The hold repair
# loads both corners, so that it never spends the slow corner's setup slack.
# The SDRAM clocks' hold then reads pessimistic at the fast corner (see
# setup.tcl).
$(FLOW_BUILD)/global_route.stamp: flow/global_route.tcl $(STAGE_SCRIPTS) $(FLOW_BUILD)/cts.odb FORCE
	$(call stamp)
$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.stamp
	$(call run_stage,global_route,$(FLOW_BUILD)/cts.odb,FLOW_CORNERS=slow)

$(FLOW_BUILD)/routed.stamp: flow/route.tcl $(STAGE_SCRIPTS) $(FLOW_BUILD)/global_route.odb FORCE
	$(call stamp)
$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/routed.stamp
	$(call run_stage,route,$(FLOW_BUILD)/global_route.odb,,$(ROUTE_THREADS))

# Routed database, DEF, netlist and SPEF, which the ECO rounds in eco.mk start from
$(FLOW_BUILD)/extracted.stamp: flow/extract.tcl flow/parasitics.tcl $(STAGE_SCRIPTS) $(FLOW_BUILD)/routed.odb FORCE
	$(call stamp)
$(FLOW_BUILD)/extracted.odb: $(FLOW_BUILD)/extracted.stamp
	$(call run_stage,extract,$(FLOW_BUILD)/routed.odb,FLOW_CORNERS=slow,$(ROUTE_THREADS))

# GDS: the final DEF over the kit's layouts, then the seal ring at the die edge,
# the kit's metal fill, and our own fill (fill.py): Activ and GatPoly, because
# the kit's runs for hours on a die this size, and a Metal1 to Metal5 top-up,
# because the kit's 5 um grid leaves the central 800 um windows at 14 to 22%.
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
GDS_LAYOUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach macro,$(MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)

$(FLOW_BUILD)/gds.stamp: flow/stream.py flow/fill.py $(FLOW_BUILD)/final.odb FORCE
	$(call stamp)
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp
	klayout -zz -r flow/stream.py -rd def_file=$(FLOW_BUILD)/final.def -rd out_file=$(FLOW_BUILD)/stream.gds \
	  -rd design=$(DESIGN) -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_LAYOUTS)" > $(FLOW_BUILD)/logs/stream.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/stream.log; exit 1)
	die=$$(awk '/^UNITS/ {units = $$4} /^DIEAREA/ {print $$7 / units}' $(FLOW_BUILD)/final.def); \
	$(KLAYOUT_KIT) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(FLOW_BUILD)/stream.gds -rd output=$(FLOW_BUILD)/sealed.gds > $(FLOW_BUILD)/logs/sealring.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/sealring.log; exit 1)
	$(KLAYOUT_KIT) -r $(KLAYOUT_TECH)/tech/scripts/filler.py -rd output_file=$(FLOW_BUILD)/metal_fill.gds -rd no_activ \
	  $(FLOW_BUILD)/sealed.gds > $(FLOW_BUILD)/logs/fill.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/fill.log; exit 1)
	rm -f $@
	$(KLAYOUT_KIT) -r flow/fill.py -rd input=$(FLOW_BUILD)/metal_fill.gds -rd output=$@ \
	  > $(FLOW_BUILD)/logs/own_fill.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/own_fill.log; exit 1)
