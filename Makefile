# rcs build

include flow/settings.mk
include tools/tools.mk

BUILD ?= build
export SYNTH_DIR ?= $(BUILD)/synth
export FLOW_DIR ?= $(BUILD)/flow
STAMPS = $(FLOW_DIR)/stamps
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
STAMP = scripts/stamp
OPENROAD ?= openroad

.PHONY: synth floorplan pdn place picture equivalence early flow-check flow-check-cases ci-flow test tcl clean-flow FORCE

# Each stage runs when the content of what it reads changes: its script, the files before it
# and the settings it uses. A stamp file changes only then, and the stage depends on it alone.
values = $(foreach name,$(1),$(name)=$($(name)))

COMMON_FILES = flow/common.tcl $(SDC_FILE) /opt/signoff/sdc.tcl
COMMON_VARS = DESIGN_NAME LIB_FILES TECH_LEF SC_LEF MACRO_LEF SET_RC_TCL DONT_USE_CELLS LAYOUT_VERSION
FLOORPLAN_VARS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE TAP_CELL_NAME TAP_DISTANCE \
                 MACRO_HALO MACRO_HALO_PINS MIN_BAND_WIDTH IO_PLACER_H IO_PLACER_V PLATFORM_DIR \
                 FIFO_MACROS CHILD_MACROS PARENT_MACROS PORT_CELLS CROSSBAR_CELLS CHILD_CELLS \
                 CENTER_CELLS PARENT_CELLS EAST_CELLS
PDN_VARS = PDN_RAIL_PITCH PDN_STRAP_PITCH PDN_TOP_PITCH MACRO_NAME MAX_SUPPLY_LAYER
SCAN_SWAP_VARS = SCAN_CHAIN_MAX
GLOBAL_PLACE_VARS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_STITCH_VARS = SCAN_CHAINS_CORE SCAN_CHAIN_MAX ASYNC_INPUTS
DETAIL_PLACE_VARS = TAP_CELL_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER
REPORT_PLACED_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sum: FORCE
	@$(STAMP) $@ tools/synth.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(RTL_FILES) -- \
	    $(call values,DESIGN_NAME LIB_FILES TECH_LEF SC_LEF MACRO_LEF DONT_USE_CELLS NUM_CORES SYNTH_VERSION)

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))
	@grep -h "^cells\|^registers\|^area" $(SYNTH_DIR)/results.txt

# layout stages: $(call stage,NAME,FILE BEFORE,OUTPUT,VARIABLES)
define stage
$(STAMPS)/$(1).sum: FORCE $(2)
	@$$(STAMP) $$@ flow/$(1).tcl $(COMMON_FILES) $(2) -- $$(call values,$(COMMON_VARS) $(4))

$(3): $(STAMPS)/$(1).sum
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$$(call layout,$(1))
endef

$(eval $(call stage,floorplan,$(NETLIST),$(FLOW_DIR)/floorplan.odb,$(FLOORPLAN_VARS)))
$(eval $(call stage,pdn,$(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/pdn.odb,$(PDN_VARS)))
$(eval $(call stage,scan_swap,$(FLOW_DIR)/pdn.odb,$(FLOW_DIR)/scan_swap.odb,$(SCAN_SWAP_VARS)))
$(eval $(call stage,global_place,$(FLOW_DIR)/scan_swap.odb,$(FLOW_DIR)/global_place.odb,$(GLOBAL_PLACE_VARS)))
$(eval $(call stage,scan_stitch,$(FLOW_DIR)/global_place.odb,$(FLOW_DIR)/scan_stitch.odb,$(SCAN_STITCH_VARS)))
$(eval $(call stage,detail_place,$(FLOW_DIR)/scan_stitch.odb,$(FLOW_DIR)/detail_place.odb,$(DETAIL_PLACE_VARS)))
$(eval $(call stage,report_placed,$(FLOW_DIR)/detail_place.odb,$(FLOW_DIR)/reports/placed_timing.txt,$(REPORT_PLACED_VARS)))

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/reports/placed_timing.txt
	@sed -n '/^group/,/^worst setup slack/p' $<

# picture of the placed layout
picture: $(FLOW_DIR)/detail_place.png

$(STAMPS)/picture.sum: FORCE $(FLOW_DIR)/detail_place.odb
	@$(STAMP) $@ flow/picture.tcl $(FLOW_DIR)/detail_place.def

$(FLOW_DIR)/detail_place.png: $(STAMPS)/picture.sum
	PICTURE_DEF=$(FLOW_DIR)/detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	@echo "picture: $@"

# placed netlist against the RTL
EQ_DIR ?= $(BUILD)/equivalence
equivalence: $(FLOW_DIR)/detail_place.odb
	$(call equivalence,$(EQ_DIR),$(FLOW_DIR)/detail_place.v,$(RTL_FILES))

# constraints and taps on the placed layout, before routing
EARLY_DIR ?= $(BUILD)/signoff/rcs.early
early: $(FLOW_DIR)/detail_place.odb
	signoff run signoff/rcs.toml --early $(FLOW_DIR)/detail_place.def --out $(EARLY_DIR)

# floorplan and scan against the plan, and the bad inputs that the check must refuse
flow-check: $(FLOW_DIR)/detail_place.odb
	scripts/check_floorplan --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/detail_place.def

flow-check-cases: $(FLOW_DIR)/detail_place.odb
	tests/check_floorplan_cases

# the flow through global placement and the stitch, with its own checks
ci-flow: $(FLOW_DIR)/scan_stitch.odb
	$(call layout_shown,ci_checks)

# the flow's own tests
test: ci-flow flow-check flow-check-cases

# any layout script in the flow's environment, as in: make tcl SCRIPT=flow/extra.tcl
tcl:
	@mkdir -p $(FLOW_DIR)/logs
	$(call layout_script,$(SCRIPT))

clean-flow:
	rm -rf $(FLOW_DIR)
