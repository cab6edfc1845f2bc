# Physical flow: Yosys, then one OpenROAD session a stage, each on the previous
# stage's database. A stage reruns when the content of its inputs changes.

FLOW_BUILD ?= build/flow
THREADS ?= 8
export THREADS
# Detailed routing and the ECO rounds, most of the run's time, take more cores.
# Each stage's count is fixed, so that a run repeats exactly.
ROUTE_THREADS ?= 14

export DESIGN = oleander_regen
export FLOW_DIR = $(CURDIR)/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export REPORT_DIR = $(CURDIR)/$(FLOW_BUILD)/reports
export STAGE_DIR = $(CURDIR)/$(FLOW_BUILD)
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# The buffer that carries the generated SDRAM clock, which the resizer must keep
export CLOCK_CELLS = u_regen_core.u_clock_reset.u_sdram_clock_buffer.u_buffer

# Synthesis
RTL_FILES = rtl/oleander_pkg.sv $(filter-out rtl/oleander_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(EXTRA_RTL)
export RTL_FILES
export SLOW_STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export CORE_PERIOD_NS = 8.333
export CLOCK_GATE_MIN_FLOPS = 8

# Floorplan. The core side follows from the synthesized area: see the
# floorplan section of the specification.
export CORE_SIZE ?= 2344

# Power grid: TopMetal straps across the core
export GRID_TM1_WIDTH = 8.0
export GRID_TM1_PITCH = 75.6
export GRID_TM2_WIDTH = 8.0
export GRID_TM2_PITCH = 75.6

# Placement
export PLACE_DENSITY = 0.6

# Constraints the flow times with
export FLOW_SDC = $(CURDIR)/constraints/clocks.sdc $(CURDIR)/constraints/flow.sdc \
  $(CURDIR)/constraints/ports.sdc $(CURDIR)/constraints/crossings.sdc

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE_SCRIPTS = flow/setup.tcl $(FLOW_SDC)

# One OpenROAD session: $(1) the stage's script, $(2) its input database,
# $(3) settings for the session alone, $(4) its thread count if not THREADS
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR)
	$(3) THREADS=$(or $(4),$(THREADS)) STAGE_INPUT=$(CURDIR)/$(2) openroad -no_init -no_splash -exit -threads $(or $(4),$(THREADS)) \
	  -log $(FLOW_BUILD)/logs/$(1).log flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).out \
	  || (tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1)
endef

# Stamps hold a hash of each stage's inputs and settings
define stamp
	@mkdir -p $(FLOW_BUILD)
	@flow/stamp.sh $@ $(filter-out FORCE,$^) $(1)
endef

.PHONY: flow-synth flow-floorplan flow-grid flow-place flow-cts flow-ci FORCE
FORCE:

flow-synth: $(FLOW_BUILD)/synth.v
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-grid: $(FLOW_BUILD)/grid.odb
flow-place: $(FLOW_BUILD)/placed.odb
flow-cts: $(FLOW_BUILD)/cts.odb

# CI takes the flow through global placement
flow-ci: flow-place

$(FLOW_BUILD)/synth.stamp: flow/synth.tcl flow/abc.script $(RTL_FILES) FORCE
	$(call stamp,CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) CORE_PERIOD_NS=$(CORE_PERIOD_NS))
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	@mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR)
	yosys -c flow/synth.tcl > $(FLOW_BUILD)/logs/synth.log || (tail -20 $(FLOW_BUILD)/logs/synth.log; exit 1)
	@flow/count_cells.sh $(REPORT_DIR)/synth_stat.txt | tee $(REPORT_DIR)/synth_cells.txt

# Cells by unit, from a synthesis that keeps the core's units apart
UNITS = clock_reset spi_regs mem_bist carrier_in tmcc_regen freq_deint time_il sdram_ctrl \
  soft_demap bit_deint viterbi outer_codec reencoder freq_reint carrier_out
.PHONY: flow-units
flow-units:
	@mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR)
	UNIT_REPORT="$(UNITS)" yosys -c flow/synth.tcl > $(FLOW_BUILD)/logs/synth_units.log \
	  || (tail -20 $(FLOW_BUILD)/logs/synth_units.log; exit 1)
	@flow/count_cells.sh $(REPORT_DIR)/synth_units.txt > $(REPORT_DIR)/unit_cells.txt

$(FLOW_BUILD)/floorplan.stamp: flow/floorplan.tcl flow/pads.tcl flow/macros.tcl $(STAGE_SCRIPTS) $(FLOW_BUILD)/synth.v FORCE
	$(call stamp,CORE_SIZE=$(CORE_SIZE))
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call run_stage,floorplan,$(FLOW_BUILD)/synth.v)

$(FLOW_BUILD)/grid.stamp: flow/grid.tcl $(STAGE_SCRIPTS) $(FLOW_BUILD)/floorplan.odb FORCE
	$(call stamp,$(GRID_TM1_WIDTH) $(GRID_TM1_PITCH) $(GRID_TM2_WIDTH) $(GRID_TM2_PITCH))
$(FLOW_BUILD)/grid.odb: $(FLOW_BUILD)/grid.stamp
	$(call run_stage,grid,$(FLOW_BUILD)/floorplan.odb)

$(FLOW_BUILD)/placed.stamp: flow/place.tcl flow/scan.tcl $(STAGE_SCRIPTS) $(FLOW_BUILD)/grid.odb FORCE
	$(call stamp,PLACE_DENSITY=$(PLACE_DENSITY))
$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/placed.stamp
	$(call run_stage,place,$(FLOW_BUILD)/grid.odb)

# Delay cells in front of the SDRAM pads, for the SDRAM's hold against the
# forwarded clock (see cts.tcl)
export SDRAM_COMMAND_DELAY_CELLS = 6
export SDRAM_DATA_DELAY_CELLS = 7
export SDRAM_ENABLE_DELAY_CELLS = 10

# The clock-tree stage's script: flow/cts_sram.tcl, a falling-edge tree for
# each SRAM (runs 18 and 19; runs/r18_falling_trees.rst), or with
# CTS_SCRIPT=cts run 16's (signed off at 2b66a66 with FINAL_ROUND=eco_close_hold)
CTS_SCRIPT ?= cts_sram
$(FLOW_BUILD)/cts.stamp: flow/$(CTS_SCRIPT).tcl $(STAGE_SCRIPTS) $(FLOW_BUILD)/placed.odb FORCE
	$(call stamp,$(SDRAM_COMMAND_DELAY_CELLS) $(SDRAM_DATA_DELAY_CELLS) $(SDRAM_ENABLE_DELAY_CELLS))
$(FLOW_BUILD)/cts.stamp: flow/hold.tcl
# The tree and setup repair at the slow corner, then hold repair at the fast
# corner, then both corners again in the shift mode, where the car_clk, spi_sclk
# and sdram_clk trees hang off core_clk and the crossings become hold paths
SHIFT_SDC = $(CURDIR)/constraints/shift.sdc
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call run_stage,$(CTS_SCRIPT),$(FLOW_BUILD)/placed.odb,FLOW_CORNERS=slow)
	$(call run_stage,hold,$(FLOW_BUILD)/cts_slow.odb,FLOW_CORNERS=fast HOLD_STAGE=cts_fast)
	$(call run_stage,hold,$(FLOW_BUILD)/cts_fast.odb,FLOW_CORNERS=fast FLOW_SDC=$(SHIFT_SDC) HOLD_STAGE=cts_shift_fast)
	$(call run_stage,hold,$(FLOW_BUILD)/cts_shift_fast.odb,FLOW_CORNERS=slow FLOW_SDC=$(SHIFT_SDC) HOLD_STAGE=cts)

# Routing, the final database and the GDS
include flow/backend.mk
include flow/eco.mk

# Timing of a stage's database in each sign-off mode, with that mode's SDC,
# one corner a session as sign-off reads it
MODE_SDC_func = constraints/clocks.sdc constraints/func.sdc constraints/ports.sdc constraints/crossings.sdc
MODE_SDC_bist = constraints/clocks.sdc constraints/bist.sdc constraints/ports.sdc constraints/crossings.sdc
MODE_SDC_shift = constraints/shift.sdc
TIMING_STAGE ?= placed
TIMING_THREADS ?= 2
.PHONY: flow-timing
flow-timing:
	@mkdir -p $(FLOW_BUILD)/logs $(REPORT_DIR)
	@for mode in func bist shift; do for corner in slow fast; do \
	  case $$mode in func) sdc="$(MODE_SDC_func)";; bist) sdc="$(MODE_SDC_bist)";; shift) sdc="$(MODE_SDC_shift)";; esac; \
	  log=$(FLOW_BUILD)/logs/timing_$${mode}_$${corner}_$(TIMING_STAGE).log; \
	  MODE=$$mode STAGE=$(TIMING_STAGE) MODE_SDC="$$sdc" FLOW_CORNERS=$$corner THREADS=$(TIMING_THREADS) \
	    STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/$(TIMING_STAGE).odb \
	    CLOCK_TREE_BUILT=$(if $(filter placed global_place floorplan grid,$(TIMING_STAGE)),0,1) \
	    openroad -no_init -no_splash -exit -threads $(TIMING_THREADS) -log $$log flow/timing.tcl > /dev/null || exit 1; \
	  grep -h "^clock \|^worst\|^tns\|^units" $$log | sed "s/^/$$mode $$corner: /"; \
	done; done

# Picture of the placed design
IMAGE_STAGE ?= placed
.PHONY: flow-image
flow-image:
	STAGE_INPUT=$(CURDIR)/$(FLOW_BUILD)/$(IMAGE_STAGE).odb DEF_OUT=$(CURDIR)/$(FLOW_BUILD)/$(IMAGE_STAGE).def \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/def_$(IMAGE_STAGE).log flow/def.tcl > /dev/null
	klayout -zz -r flow/image.py -rd def_file=$(FLOW_BUILD)/$(IMAGE_STAGE).def -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_LAYOUTS)" -rd out_file=$(CURDIR)/$(FLOW_BUILD)/$(IMAGE_STAGE).png > $(FLOW_BUILD)/logs/image_$(IMAGE_STAGE).log 2>&1

