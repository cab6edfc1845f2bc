# Picture of the final database: placed cells by unit, SRAMs, supply straps and pads

.PHONY: flow-units-image
flow-units-image: $(FLOW_BUILD)/units.png

# Reads the final DEF as it stands and never rebuilds it, so the picture can be
# made from any run's folder
$(FLOW_BUILD)/units.png: scripts/units_image.py $(FLOW_BUILD)/final.def
	@mkdir -p $(FLOW_BUILD)/logs
	rm -f $@
	klayout -zz -r scripts/units_image.py -rd def_file=$(FLOW_BUILD)/final.def -rd lef_files="$(GDS_LEFS)" \
	  -rd out_file=$@ > $(FLOW_BUILD)/logs/units_image.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/units_image.log; exit 1)
	grep "^\[INFO\]" $(FLOW_BUILD)/logs/units_image.log
