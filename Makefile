# rcs build

include flow/settings.mk
include tools/tools.mk

# A speed grade's own settings, which its make call names (section Release 1.3 below)
ifdef GRADE_SETTINGS
include $(GRADE_SETTINGS)
endif

BUILD ?= build
export SYNTH_DIR ?= $(BUILD)/synth
export FLOW_DIR ?= $(BUILD)/flow
STAMPS = $(FLOW_DIR)/stamps
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
STAMP = scripts/stamp
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: view-sdc path-budget release-signoff release-test all views view-timing synth floorplan pdn place cts global-route route gds routed-picture signoff signoff-timing clock-report \
        vt-mix port-window report-cases picture equivalence early flow-check flow-check-cases ci-flow signoff-source test tcl clean-flow FORCE

# Each stage runs when the content of what it reads changes: its script, the files before it
# and the settings it uses. A stamp file changes only then, and the stage depends on it alone.
values = $(foreach name,$(1),$(name)=$($(name)))

COMMON_FILES = flow/common.tcl $(SDC_FILE) /opt/signoff/sdc.tcl
COMMON_VARS = DESIGN_NAME LIB_FILES TECH_LEF SC_LEF MACRO_LEF SET_RC_TCL DONT_USE_CELLS LAYOUT_VERSION
FLOORPLAN_VARS = CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE TAP_CELL_NAME TAP_DISTANCE \
                 MACRO_HALO MACRO_HALO_PINS MIN_BAND_WIDTH IO_PLACER_H IO_PLACER_V PLATFORM_DIR \
                 FIFO_MACROS CHILD_MACROS PARENT_MACROS PORT_CELLS CROSSBAR_CELLS CHILD_CELLS \
                 CENTER_CELLS PARENT_CELLS EAST_CELLS PDN_STRAP_PITCH PDN_STRAP_OFFSET PDN_STRAP_WIDTH \
                 PDN_STRAP_SPACING
PDN_VARS = PDN_RAIL_PITCH PDN_STRAP_PITCH PDN_STRAP_OFFSET PDN_STRAP_WIDTH PDN_STRAP_SPACING PDN_TOP_PITCH \
           PDN_STACK_ROWS PDN_TOP_WIDTH PDN_SRAM_PITCH MACRO_NAME MAX_SUPPLY_LAYER
SCAN_SWAP_VARS = SCAN_CHAIN_MAX
GLOBAL_PLACE_VARS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_STITCH_VARS = SCAN_CHAINS_CORE SCAN_CHAIN_MAX ASYNC_INPUTS
DETAIL_PLACE_VARS = TAP_CELL_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER
REPORT_PLACED_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CORNER_VARS = FAST_LIB_FILES SLVT_SLOW_LIB_FILES SLVT_FAST_LIB_FILES SLVT_LEF LVT_ONLY_CELLS HOLD_CELLS \
              CLOCK_WIRE_LAYER
CTS_VARS = $(CORNER_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER CHILD_MACROS PARENT_MACROS \
           CLOCK_ROOT_BUFFER MACRO_CLOCK_BUFFER CLOCK_BUFFERS CTS_TOOL_ARGS PORT_BUFFER \
           CLOCK_LATEST_TARGET CLOCK_DELAY_BUFFER KEEP_PORT_DRIVERS
TIMING_REPAIR_VARS = $(CORNER_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN \
                     SLEW_MARGIN CAP_MARGIN
GLOBAL_ROUTE_VARS = $(TIMING_REPAIR_VARS) ROUTING_ADJUSTMENT
DETAIL_ROUTE_VARS = $(CORNER_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TOOL_ARGS
ECO_VARS = $(DETAIL_ROUTE_VARS) ECO_HOLD_MARGIN SLEW_MARGIN CAP_MARGIN
FINAL_VARS = FILL_CELLS TAP_CELL_NAME
POST_TREE_FILES = flow/corners.tcl $(SHIFT_SDC_FILE)

# A flow folder that holds a copied routed layout (release 1.4) names its files in COPIED_LAYOUT.
# Its make calls pass them on as files not to remake, since make does not pass -o to the calls
# below it, and synthesis or a stage that is still asked for there stops.
COPIED_LAYOUT ?=
KEEP_COPIED = $(addprefix -o $(FLOW_DIR)/,$(COPIED_LAYOUT))
no_copied_stage = $(if $(COPIED_LAYOUT),@echo "failed: $(1) does not run in $(FLOW_DIR) since it holds a copied layout"; exit 1)

# synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sum: FORCE
	@$(STAMP) $@ tools/synth.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(RTL_FILES) -- \
	    $(call values,DESIGN_NAME LIB_FILES TECH_LEF SC_LEF MACRO_LEF DONT_USE_CELLS NUM_CORES SYNTH_VERSION)

$(NETLIST): $(STAMPS)/synth.sum
	$(call no_copied_stage,synthesis)
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))
	@grep -h "^cells\|^registers\|^area" $(SYNTH_DIR)/results.txt

# layout stages: $(call stage,NAME,FILE BEFORE,OUTPUT,VARIABLES)
define stage
$(STAMPS)/$(1).sum: FORCE $(2)
	@$$(STAMP) $$@ flow/$(1).tcl $(COMMON_FILES) $(2) -- $$(call values,$(COMMON_VARS) $(4))

$(3): $(STAMPS)/$(1).sum
	$$(call no_copied_stage,the stage $(1))
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$$(call layout,$(1))
endef

$(eval $(call stage,floorplan,$(NETLIST) $(FLOORPLAN_BANDS),$(FLOW_DIR)/floorplan.odb,$(FLOORPLAN_VARS)))
$(eval $(call stage,pdn,$(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/pdn.odb,$(PDN_VARS)))
$(eval $(call stage,scan_swap,$(FLOW_DIR)/pdn.odb,$(FLOW_DIR)/scan_swap.odb,$(SCAN_SWAP_VARS)))
$(eval $(call stage,global_place,$(FLOW_DIR)/scan_swap.odb,$(FLOW_DIR)/global_place.odb,$(GLOBAL_PLACE_VARS)))
$(eval $(call stage,scan_stitch,$(FLOW_DIR)/global_place.odb,$(FLOW_DIR)/scan_stitch.odb,$(SCAN_STITCH_VARS)))
$(eval $(call stage,detail_place,$(FLOW_DIR)/scan_stitch.odb,$(FLOW_DIR)/detail_place.odb,$(DETAIL_PLACE_VARS)))
$(eval $(call stage,report_placed,$(FLOW_DIR)/detail_place.odb,$(FLOW_DIR)/reports/placed_timing.txt,$(REPORT_PLACED_VARS)))
$(eval $(call stage,cts,$(FLOW_DIR)/detail_place.odb flow/corners.tcl,$(FLOW_DIR)/cts.odb,$(CTS_VARS)))
$(eval $(call stage,timing_repair,$(FLOW_DIR)/cts.odb $(POST_TREE_FILES),$(FLOW_DIR)/timing_repair.odb,$(TIMING_REPAIR_VARS)))
$(eval $(call stage,global_route,$(FLOW_DIR)/timing_repair.odb $(POST_TREE_FILES),$(FLOW_DIR)/global_route.odb,$(GLOBAL_ROUTE_VARS)))
$(eval $(call stage,detail_route,$(FLOW_DIR)/global_route.odb $(POST_TREE_FILES),$(FLOW_DIR)/detail_route.odb,$(DETAIL_ROUTE_VARS)))
$(eval $(call stage,eco,$(FLOW_DIR)/detail_route.odb $(POST_TREE_FILES),$(FLOW_DIR)/eco.odb,$(ECO_VARS)))
$(eval $(call stage,final,$(FLOW_DIR)/eco.odb,$(FLOW_DIR)/final.odb,$(FINAL_VARS)))

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/reports/placed_timing.txt
	@sed -n '/^group/,/^worst setup slack/p' $<
cts: $(FLOW_DIR)/timing_repair.odb
global-route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/final.odb

# picture of the placed layout
picture: $(FLOW_DIR)/detail_place.png

$(STAMPS)/picture.sum: FORCE $(FLOW_DIR)/detail_place.odb
	@$(STAMP) $@ flow/picture.tcl $(FLOW_DIR)/detail_place.def

$(FLOW_DIR)/detail_place.png: $(STAMPS)/picture.sum
	PICTURE_DEF=$(FLOW_DIR)/detail_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	@echo "picture: $@"

# GDS of the final layout, merged with the cells' layouts
gds: $(FLOW_DIR)/final.gds

$(STAMPS)/gds.sum: FORCE $(FLOW_DIR)/final.odb
	@$(STAMP) $@ flow/gds.py $(FLOW_DIR)/final.def $(KLAYOUT_TECH) $(CELL_GDS) -- \
	    $(call values,TECH_LEF SC_LEF SLVT_LEF MACRO_LEF GDS_ALLOW_EMPTY GDS_PIN_METAL)

$(FLOW_DIR)/final.gds: $(STAMPS)/gds.sum
	GDS_PIN_METAL=$(GDS_PIN_METAL) FINAL_DEF=$(FLOW_DIR)/final.def FINAL_GDS=$@ $(KLAYOUT_PYTHON) flow/gds.py > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -2 $(FLOW_DIR)/logs/gds.log

# picture of the routed layout, 800 pixels wide in 256 colors
routed-picture: $(FLOW_DIR)/rcs_routed.png

$(STAMPS)/routed_picture.sum: FORCE $(FLOW_DIR)/final.odb
	@$(STAMP) $@ flow/picture.tcl flow/palette.py $(FLOW_DIR)/final.def

$(FLOW_DIR)/rcs_routed.png: $(STAMPS)/routed_picture.sum
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/final.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1
	$(KLAYOUT_PYTHON) flow/palette.py $(FLOW_DIR)/final.png $@

# placed netlist against the RTL
EQ_DIR ?= $(BUILD)/equivalence
equivalence: $(FLOW_DIR)/detail_place.odb
	$(call equivalence,$(EQ_DIR),$(FLOW_DIR)/detail_place.v,$(RTL_FILES))

# constraints and taps on the placed layout, before routing
SIGNOFF_CONFIG ?= signoff/rcs.toml
EARLY_DIR ?= $(BUILD)/signoff/rcs.early
early: $(FLOW_DIR)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/detail_place.def --out $(EARLY_DIR)

# floorplan and scan against the plan, and the bad inputs that the check must refuse
flow-check: $(FLOW_DIR)/detail_place.odb
	scripts/check_floorplan --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/detail_place.def

flow-check-cases: $(FLOW_DIR)/detail_place.odb
	tests/check_floorplan_cases

# the flow through global placement and the stitch, with its own checks
ci-flow: $(FLOW_DIR)/scan_stitch.odb
	$(call layout_shown,ci_checks)

# hand-off views: netlist, DEF and GDS of the final layout, for each corner the extracted SPEF,
# and for each mode and corner, in a session of its own, the timing model; the abstract and the
# constraints once
VIEWS_DIR = $(FLOW_DIR)/views
views: $(VIEWS_DIR)/rcs.lef

$(STAMPS)/views.sum: FORCE $(FLOW_DIR)/final.odb
	@$(STAMP) $@ flow/views.tcl flow/model_corrections.py flow/view_sdc.tcl /opt/signoff/sdc.tcl $(SDC_FILE) \
	    $(SHIFT_SDC_FILE) $(FLOW_DIR)/final.def -- \
	    $(call values,LIB_FILES FAST_LIB_FILES SLVT_SLOW_LIB_FILES SLVT_FAST_LIB_FILES PLATFORM_DIR \
	        MODEL_SETUP_MARGIN MODEL_SETUP_ARCS)

# Releases 1.0 and 1.1 add a flat 12 ps to every input setup check. With MODEL_SETUP_ARCS at 1,
# each input behind a full adder's CON to SN arc, which the model writer leaves out, gets instead
# the arcs' delay as the views session times it.
VIEW_SESSIONS = func:slow shift:slow func:fast shift:fast
MODEL_SETUP_MARGIN = 12
MODEL_SETUP_ARCS = 0
$(VIEWS_DIR)/rcs.lef: $(STAMPS)/views.sum $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	for session in $(VIEW_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session#*:}; log=$(FLOW_DIR)/logs/views_$${mode}_$$corner.log; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SETUP_ARCS=$(MODEL_SETUP_ARCS) \
	        $(call layout_script,flow/views.tcl) > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    model=$(VIEWS_DIR)/rcs_$$corner.lib; sdc=$(SDC_FILE); \
	    if [ $$mode = shift ]; then model=$(VIEWS_DIR)/rcs_shift_$$corner.lib; sdc=$(SHIFT_SDC_FILE); fi; \
	    python3 flow/model_corrections.py --sdc $$sdc --setup-margin $(MODEL_SETUP_MARGIN) \
	        $(if $(filter 1,$(MODEL_SETUP_ARCS)),--setup-arcs $${model%.lib}_setup_arcs.tsv) $$model || exit 1; \
	done
	cp $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(VIEWS_DIR)/
	rm -f $(VIEWS_DIR)/rcs_*_undriven.sdc
	$(MAKE) --no-print-directory view-sdc $(KEEP_COPIED)
	@ls $(VIEWS_DIR)

# The views' constraints of each mode, with each port budget's clock and reference pin written
# out, so that they read without the sign-off helper. Each is then read back in a session of its
# own and must time every port as the flow's constraints do.
view-sdc:
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@pids=; for mode in func shift; do \
	    sdc=$(SDC_FILE); if [ $$mode = shift ]; then sdc=$(SHIFT_SDC_FILE); fi; \
	    { for step in write check; do \
	        log=$(FLOW_DIR)/logs/view_sdc_$${mode}_$$step.log; \
	        VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC_MODE=$$mode VIEW_SDC_STEP=$$step VIEW_SDC_SOURCE=$$sdc \
	        VIEW_SDC_SLACKS=$(FLOW_DIR)/reports/view_sdc_$$mode.tsv $(call timer_script,flow/view_sdc.tcl) > $$log 2>&1; \
	        status=$$?; grep -h "^view sdc\|^FAIL\|^failed" $$log; \
	        [ $$status = 0 ] || { echo "failed: view sdc, $$mode mode, $$step ($$log)"; exit 1; }; \
	    done; } & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# The timing models against the flat routed block and its SPEF, both in a slice harness whose
# outside registers are clocked at the neighbours' figure, for each mode at each corner. The
# flat run also refuses a SPEF that does not match the routed netlist. The integration notes
# give the reason for the tolerance, in ps. It reads the views of VIEWS_DIR as they stand.
VIEW_TIMING_DIR ?= $(FLOW_DIR)/reports/view_timing
VIEW_TIMING_RUNS ?= func:slow:$(NEIGHBOUR_ARRIVAL_SLOW) func:fast:$(NEIGHBOUR_ARRIVAL_FAST) \
                    shift:slow:$(NEIGHBOUR_ARRIVAL_SLOW) shift:fast:$(NEIGHBOUR_ARRIVAL_FAST)
VIEW_TIMING_TOLERANCE = 3
VIEW_TIMING_WINDOW_CHECK ?= enforced
VIEW_TIMING_KNOWN ?=
timer_script = sta -no_splash -exit $(1)
view-timing:
	@mkdir -p $(VIEW_TIMING_DIR); status=0; \
	for run in $(VIEW_TIMING_RUNS); do \
	    mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; arrival=$${rest#*:}; \
	    base=$(VIEW_TIMING_DIR)/$$mode.$$corner; ran=1; \
	    pids=; for way in model flat; do \
	        VIEW_TIMING_VIEWS=$(VIEWS_DIR) VIEW_TIMING_MODE=$$mode VIEW_TIMING_CORNER=$$corner \
	        VIEW_TIMING_WAY=$$way VIEW_TIMING_NEIGHBOUR=$$arrival VIEW_TIMING_OUT=$$base.$$way.tsv \
	            $(call timer_script,scripts/view_timing.tcl) > $$base.$$way.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || { status=1; ran=0; }; done; \
	    grep -h "^view timing: \(SPEF\|parasitics\)\|^FAIL\|^failed" $$base.model.log $$base.flat.log; \
	    [ $$ran = 1 ] && { scripts/view_timing_compare --model $$base.model.tsv --flat $$base.flat.tsv \
	        --window-check $(VIEW_TIMING_WINDOW_CHECK) $(if $(VIEW_TIMING_KNOWN),--known $(VIEW_TIMING_KNOWN)) \
	        --tolerance $(VIEW_TIMING_TOLERANCE) --out $$base.txt \
	        --title "rcs timing model against the flat block, $$mode mode, $$corner corner, neighbours at $$arrival ps" \
	        || status=1; }; echo; \
	done; exit $$status

# every stage from the RTL to the GDS, the hand-off views and the picture of the routed layout
all: gds views routed-picture

# The whole sign-off, then the project's own checks, for release 1.0, for the 1 GHz grade
# (release 1.3) and for the grade's layout at 900 MHz (release 1.4). Every check runs, and the
# target fails if any of them failed. The ECOs that make releases 1.1 and 1.2 (eco-signoff and
# hold-signoff below) are outside it, since releases 1.3 and 1.4 need neither.
SIGNOFF_DIR ?= $(BUILD)/signoff/full
TIMING_DIR ?= $(BUILD)/signoff/timing
OWN_CHECKS ?= flow-check flow-check-cases clock-report port-window vt-mix report-cases scan-shift scan-shift-routed \
              scan-shift-cases reset-sim reset-sim-cases view-timing abstract-check gds-abstract-check view-cases
# Releases 1.0 and 1.1 miss output hold at the neighbours' figure once the neighbour's own hold
# time counts (the integration notes, Reading the views back), so their port window and view
# timing list the misses rather than fail. Releases 1.2 to 1.4 enforce both.
LISTED_HOLD_MISS = PORT_WINDOW_CHECK=listed VIEW_TIMING_WINDOW_CHECK=listed
HOLD_WINDOW_ARGS ?= $(LISTED_HOLD_MISS)

# Release 1.0's layout and the grade's are built side by side. The three sign-offs then run side
# by side, release 1.0's and release 1.4's on four threads and the grade's on seven, since the
# grade's [frozen] table reads release 1.0's layout; four at once outgrew the machine's 48 GB.
# Each part's output is kept in its own log and shown in order once all have ended.
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_PARTS = release-signoff grade-signoff at900-signoff
signoff_log = $(BUILD)/signoff/$(1).log
signoff_part = { $(MAKE) --no-print-directory $(1) $(2) > $(call signoff_log,$(1)) 2>&1; \
    echo $$? > $(call signoff_log,$(1)).status; }
signoff: eco-source grade-source $(FLOW_DIR)/floorplan.odb
	@mkdir -p $(BUILD)/signoff
	{ $(GRADE_MAKE) all > $(call signoff_log,grade-layout) 2>&1; echo $$? > $(call signoff_log,grade-layout).status; } & \
	    $(MAKE) --no-print-directory all; status=$$?; wait; \
	    echo "the grade's layout ($(call signoff_log,grade-layout)):"; tail -3 $(call signoff_log,grade-layout); \
	    test "$$(cat $(call signoff_log,grade-layout).status)" = 0 || { echo "failed: the grade's layout"; status=1; }; \
	    if [ $$status = 0 ]; then \
	        $(call signoff_part,release-signoff,SIGNOFF_JOBS=4) & \
	        $(call signoff_part,grade-signoff) & \
	        $(call signoff_part,at900-signoff) & \
	        wait; \
	        for part in $(SIGNOFF_PARTS); do \
	            echo "$$part ($(BUILD)/signoff/$$part.log):"; cat $(BUILD)/signoff/$$part.log; \
	            test "$$(cat $(BUILD)/signoff/$$part.log.status)" = 0 || { echo "failed: $$part"; status=1; }; \
	        done; \
	    fi; \
	    exit $$status

# one layout's sign-off and the project's own checks on it
release-signoff: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR); status=$$?; \
	    $(MAKE) --no-print-directory own-checks || status=1; \
	    exit $$status

.PHONY: own-checks
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    listed=; case $$check in port-window|view-timing) listed="$(HOLD_WINDOW_ARGS)";; esac; \
	    $(MAKE) --no-print-directory $$check $$listed $(KEEP_COPIED) || status=1; \
	done; exit $$status

# sign-off's timing checks alone, between layouts
signoff-timing: gds
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only slack,electrical,clocks --out $(TIMING_DIR)

# clock tree by sink group, and the threshold voltage mix, of the routed layout
CLOCK_REPORT_DEF ?= $(FLOW_DIR)/final.def
CLOCK_REPORT_OUT ?= $(FLOW_DIR)/reports/clock_report.txt
clock-report: $(FLOW_DIR)/final.odb
	@mkdir -p $(dir $(CLOCK_REPORT_OUT))
	CLOCK_REPORT_DEF=$(CLOCK_REPORT_DEF) CLOCK_REPORT_OUT=$(CLOCK_REPORT_OUT) CLOCK_REPORT_CASE=$(CLOCK_REPORT_CASE) \
	    $(call layout_script,scripts/clock_report.tcl) > $(CLOCK_REPORT_OUT:.txt=.log) 2>&1; \
	    status=$$?; cat $(CLOCK_REPORT_OUT); grep -h "^clock report\|^FAIL\|^failed" $(CLOCK_REPORT_OUT:.txt=.log); \
	    exit $$status

# port timing of the routed layout with the neighbours' clocks at this block's earliest and mean
# register arrivals and at their own tree's figure, for each mode at each corner
PORT_WINDOW_DIR ?= $(FLOW_DIR)/reports/port_window
PORT_WINDOW_RUNS ?= func:slow:$(NEIGHBOUR_ARRIVAL_SLOW) func:fast:$(NEIGHBOUR_ARRIVAL_FAST) \
                    shift:slow:$(NEIGHBOUR_ARRIVAL_SLOW) shift:fast:$(NEIGHBOUR_ARRIVAL_FAST)
PORT_WINDOW_CHECK ?= enforced
port-window: $(FLOW_DIR)/final.odb
	@mkdir -p $(PORT_WINDOW_DIR); status=0; \
	for run in $(PORT_WINDOW_RUNS); do \
	    mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; arrival=$${rest#*:}; \
	    report=$(PORT_WINDOW_DIR)/$$mode.$$corner.txt; \
	    PORT_WINDOW_CHECK=$(PORT_WINDOW_CHECK) PORT_WINDOW_MODE=$$mode PORT_WINDOW_CORNER=$$corner \
	    PORT_WINDOW_NEIGHBOUR=$$arrival \
	    PORT_WINDOW_DEF=$(FLOW_DIR)/final.def PORT_WINDOW_OUT=$$report \
	        $(call layout_script,scripts/port_window.tcl) > $${report%.txt}.log 2>&1 || status=1; \
	    cat $$report 2>/dev/null; grep -h "^port window\|^FAIL\|^failed" $${report%.txt}.log; echo; \
	done; exit $$status

vt-mix: $(FLOW_DIR)/final.odb
	scripts/vt_mix $(FLOW_DIR)/final.def

# the worst setup path of each path class at SS, on the routed layout with its extracted wires
path-budget: $(FLOW_DIR)/final.odb
	$(call layout_script,scripts/path_budget.tcl) > $(FLOW_DIR)/logs/path_budget.log 2>&1; status=$$?; \
	    cat $(FLOW_DIR)/reports/path_budget.txt; grep -h "FAIL" $(FLOW_DIR)/logs/path_budget.log; exit $$status

# the bad inputs that the clock report and the Vt mix must refuse
report-cases: $(FLOW_DIR)/final.odb
	tests/report_cases

# sign-off's source checks: lock, design.json, the bench, its coverage and its mutants
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_SOURCE_DIR ?= $(BUILD)/signoff/source
signoff-source:
	signoff run signoff/rcs.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_SOURCE_DIR)

# The test command: sign-off's source checks of release 1.0, the flow through placement with its
# checks, equivalence of the placed netlist and sign-off's early checks on it; sign-off's design
# and bench checks on the RTL of releases 1.3 and 1.4, and the workload bench on it; the reset
# overrun and reset events benches on the RTL of releases 1.0, 1.3 and 1.4; and beside
# these the 1 GHz grade through placement with the same checks, whose output is kept in its own
# log and shown once both have ended.
test: eco-source grade-source $(FLOW_DIR)/floorplan.odb
	@mkdir -p $(BUILD)/signoff
	{ $(GRADE_MAKE) ci-flow flow-check equivalence early > $(GRADE_TEST_LOG) 2>&1; echo $$? > $(GRADE_TEST_LOG).status; } & \
	    $(MAKE) --no-print-directory release-test grade-bench rep-ready-bench reset-overrun-bench reset-events-bench; status=$$?; \
	    wait; echo "release 1.3, the 1 GHz grade ($(GRADE_TEST_LOG)):"; cat $(GRADE_TEST_LOG); \
	    test "$$(cat $(GRADE_TEST_LOG).status)" = 0 || { echo "failed: release 1.3"; status=1; }; \
	    exit $$status

release-test: signoff-source ci-flow flow-check flow-check-cases equivalence early

# any layout script in the flow's environment, as in: make tcl SCRIPT=flow/extra.tcl
tcl:
	@mkdir -p $(FLOW_DIR)/logs
	$(call layout_script,$(SCRIPT))

clean-flow:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------------------------
# Netlist simulations: scan shift through every chain, and reset from an unknown state

.PHONY: scan-shift scan-shift-routed scan-shift-netlist scan-shift-cases reset-sim reset-sim-rtl reset-sim-synth \
        reset-sim-placed reset-sim-routed reset-sim-cases

SIM_DIR ?= $(BUILD)/sim
SCAN_NETLIST ?= $(FLOW_DIR)/detail_place.v
SCAN_DIR ?= $(SIM_DIR)/scan_shift
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt
RESET_RTL_FILES ?= $(RTL_FILES)
RESET_DIR ?= $(SIM_DIR)/reset
MACRO_MODEL = sim/$(MACRO_NAME).sv

# cell models for a netlist: $(call cell_models,NETLIST,OUT)
cell_models = scripts/cell_models --lib $(LIB_FILES) $(SLVT_SLOW_LIB_FILES) --except $(MACRO_NAME) --netlist $(1) --out $(2)

# shift through every chain of a stitched netlist, then reset: $(call scan_shift,NETLIST,DIR)
define scan_shift
	@mkdir -p $(2)
	scripts/scan_shift --netlist $(1) --report $(SCAN_REPORT) --out $(2); echo $$? > $(2)/trace.status
	$(call cell_models,$(1),$(2)/cells.v)
	@printf '%s\n' $(2)/cells.v $(MACRO_MODEL) $(1) tests/scan_shift_tb.sv > $(2)/files.f
	$(call simulate,$(2),scan_shift_tb,+chains=$(2)/chains.hex)
	@test "$$(cat $(2)/trace.status)" = 0 || { echo "scan shift: the netlist does not trace as the stitch reported"; exit 1; }
endef

scan-shift: $(FLOW_DIR)/detail_place.odb
	$(call scan_shift,$(FLOW_DIR)/detail_place.v,$(SCAN_DIR))

# the routed netlist, with its clock tree, hold buffers and repairs
scan-shift-routed: $(FLOW_DIR)/final.odb
	$(call scan_shift,$(FLOW_DIR)/final.v,$(SIM_DIR)/scan_shift_routed)

# another stitched netlist, as in: make scan-shift-netlist SCAN_NETLIST=FILE SCAN_REPORT=FILE SCAN_DIR=DIR
scan-shift-netlist:
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR))

scan-shift-cases: $(FLOW_DIR)/detail_place.odb
	tests/simulation_cases scan_shift --netlist $(FLOW_DIR)/detail_place.v --report $(SCAN_REPORT)

# reset from an unknown state: $(call reset_sim,DIR,FILES)
define reset_sim
	@mkdir -p $(1)
	@printf '%s\n' $(2) tests/reset_sim_tb.sv > $(1)/files.f
	$(call simulate,$(1),reset_sim_tb,)
endef

reset-sim: reset-sim-rtl reset-sim-synth reset-sim-placed

reset-sim-rtl:
	$(call reset_sim,$(RESET_DIR)/rtl,$(RESET_RTL_FILES) sim/asap7_cells.sv $(MACRO_MODEL))

reset-sim-synth: $(NETLIST)
	@mkdir -p $(RESET_DIR)/synth
	$(call cell_models,$(NETLIST),$(RESET_DIR)/synth/cells.v)
	$(call reset_sim,$(RESET_DIR)/synth,$(RESET_DIR)/synth/cells.v $(MACRO_MODEL) $(NETLIST))

# the placed netlist, with its chains stitched
reset-sim-placed: $(FLOW_DIR)/detail_place.odb
	@mkdir -p $(RESET_DIR)/placed
	$(call cell_models,$(FLOW_DIR)/detail_place.v,$(RESET_DIR)/placed/cells.v)
	$(call reset_sim,$(RESET_DIR)/placed,$(RESET_DIR)/placed/cells.v $(MACRO_MODEL) $(FLOW_DIR)/detail_place.v)

# the routed netlist, with its clock tree, hold buffers and repairs
reset-sim-routed: $(FLOW_DIR)/final.odb
	@mkdir -p $(RESET_DIR)/routed
	$(call cell_models,$(FLOW_DIR)/final.v,$(RESET_DIR)/routed/cells.v)
	$(call reset_sim,$(RESET_DIR)/routed,$(RESET_DIR)/routed/cells.v $(MACRO_MODEL) $(FLOW_DIR)/final.v)

reset-sim-cases:
	tests/simulation_cases reset_sim

# ----------------------------------------------------------------------------------------------
# ECO err_first: the ERR_FIRST register on the routed layout of release 1.0, which gives release
# 1.1. The frozen RTL and testbench stay as they are; the patches apply to a copy. The patched
# sources are the start of the RTL of releases 1.3 and 1.4; the ECO's layout and sign-off are
# outside make signoff and make test.

.PHONY: eco-source eco-synth

ECO_NAME = err_first
ECO_DIR ?= $(BUILD)/eco/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_BENCH_FILES = tb/rcs_model.sv tb/rcs_tb.sv
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v
ECO_STAMPS = $(ECO_DIR)/stamps

# copy the frozen sources and apply the patches
eco-source: $(ECO_SRC)/applied

$(ECO_STAMPS)/source.sum: FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(STAMP) $@ $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_PATCHES)

$(ECO_SRC)/applied: $(ECO_STAMPS)/source.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(RTL_FILES) $(ECO_BENCH_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# synthesis of the patched RTL, with the release's script and settings
eco-synth: $(ECO_NETLIST)

$(ECO_STAMPS)/synth.sum: $(ECO_SRC)/applied FORCE
	@$(STAMP) $@ tools/synth.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(ECO_RTL_FILES) -- \
	    $(call values,DESIGN_NAME LIB_FILES TECH_LEF SC_LEF MACRO_LEF DONT_USE_CELLS NUM_CORES SYNTH_VERSION)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sum
	@mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))
	@grep -h "^cells\|^registers\|^area" $(ECO_SYNTH_DIR)/results.txt

# The ECO's layout starts from release 1.0's routed database. The cones of the new and changed
# registers come from the two synthesized netlists; the release's final stage then fills the
# rows and writes the layout, and the GDS, views and picture follow as for the release.
.PHONY: eco-route eco-gds eco-views eco-picture

ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_EDITS = $(ECO_FLOW_DIR)/eco_edits.tcl
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) $(LISTED_HOLD_MISS) \
    -o $(ECO_FLOW_DIR)/eco.odb -o $(NETLIST)

# These rules stand only in the release's make, since the ECO's own calls give FLOW_DIR the
# ECO's folder, where the release's stage rules already name these files.
ifeq ($(FLOW_DIR),$(BUILD)/flow)
$(ECO_STAMPS)/cones.sum: FORCE $(NETLIST) $(ECO_NETLIST)
	@$(STAMP) $@ flow/eco_cones.py $(NETLIST) $(ECO_NETLIST) eco/$(ECO_NAME)/changed.txt -- $(call values,SC_LEF MACRO_LEF)

$(ECO_EDITS): $(ECO_STAMPS)/cones.sum
	@mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_FLOW_DIR)/logs
	python3 flow/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --changed eco/$(ECO_NAME)/changed.txt \
	    --lef $(SC_LEF) $(MACRO_LEF) --tcl $@ --report $(ECO_FLOW_DIR)/reports/eco_cones.txt

$(ECO_STAMPS)/functional_eco.sum: FORCE $(FLOW_DIR)/final.odb $(ECO_EDITS)
	@$(STAMP) $@ flow/functional_eco.tcl $(COMMON_FILES) $(POST_TREE_FILES) $(FLOW_DIR)/final.def $(ECO_EDITS) -- \
	    $(call values,$(COMMON_VARS) $(ECO_VARS) ROUTING_ADJUSTMENT SCAN_CHAINS_CORE SCAN_CHAIN_MAX)

$(ECO_FLOW_DIR)/eco.odb: $(ECO_STAMPS)/functional_eco.sum
	@mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_FLOW_DIR)/logs
	cp $(FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/start.odb
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_EDITS=$(ECO_EDITS) $(call layout_script,flow/functional_eco.tcl) \
	    > $(ECO_FLOW_DIR)/logs/functional_eco.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/functional_eco.log; exit 1; }
	@cat $(ECO_FLOW_DIR)/reports/functional_eco.txt | grep -v "^removed"
endif

eco-route: $(ECO_FLOW_DIR)/eco.odb
	$(ECO_MAKE) route

eco-gds: eco-route
	$(ECO_MAKE) gds

eco-views: eco-gds
	$(ECO_MAKE) views

eco-picture: eco-route
	$(ECO_MAKE) routed-picture

eco-all: eco-gds eco-views eco-picture

# The ECO's sign-off, then the project's own checks on its layout: clock tree, port windows, Vt
# mix, the shift through every chain of its netlist, and the reset from an unknown state on the
# patched RTL, its synthesis and the routed netlist. The floorplan check judges a placed layout,
# which the ECO does not have; its outline, pins and placement are held by [frozen] instead.
.PHONY: eco-all eco-signoff eco-bench eco-clock-report eco-port-window eco-vt-mix \
        eco-scan-shift eco-reset-sim eco-view-timing eco-abstract-check eco-gds-abstract-check
ECO_SIGNOFF_DIR ?= $(BUILD)/signoff/$(ECO_NAME)
ECO_OWN_CHECKS ?= eco-clock-report eco-port-window eco-vt-mix eco-scan-shift eco-reset-sim eco-view-timing \
                  eco-abstract-check eco-gds-abstract-check
eco-signoff: eco-all
	signoff run signoff/rcs_$(ECO_NAME).toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_DIR); status=$$?; \
	    for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	    exit $$status

eco-clock-report: eco-route
	$(ECO_MAKE) clock-report

eco-port-window: eco-route
	$(ECO_MAKE) port-window

eco-vt-mix: eco-route
	$(ECO_MAKE) vt-mix

eco-view-timing: eco-views
	$(ECO_MAKE) view-timing

eco-abstract-check: eco-views
	$(ECO_MAKE) abstract-check

eco-gds-abstract-check: eco-views
	$(ECO_MAKE) gds-abstract-check

eco-scan-shift: eco-route
	$(MAKE) --no-print-directory scan-shift-netlist SCAN_NETLIST=$(ECO_FLOW_DIR)/final.v \
	    SCAN_REPORT=$(ECO_FLOW_DIR)/reports/scan_chains.txt SCAN_DIR=$(SIM_DIR)/$(ECO_NAME)/scan_shift

ECO_RESET_DIR = $(SIM_DIR)/$(ECO_NAME)/reset
eco-reset-sim: eco-route
	$(call reset_sim,$(ECO_RESET_DIR)/rtl,$(ECO_RTL_FILES) sim/asap7_cells.sv $(MACRO_MODEL))
	@mkdir -p $(ECO_RESET_DIR)/synth $(ECO_RESET_DIR)/routed
	$(call cell_models,$(ECO_NETLIST),$(ECO_RESET_DIR)/synth/cells.v)
	$(call reset_sim,$(ECO_RESET_DIR)/synth,$(ECO_RESET_DIR)/synth/cells.v $(MACRO_MODEL) $(ECO_NETLIST))
	$(call cell_models,$(ECO_FLOW_DIR)/final.v,$(ECO_RESET_DIR)/routed/cells.v)
	$(call reset_sim,$(ECO_RESET_DIR)/routed,$(ECO_RESET_DIR)/routed/cells.v $(MACRO_MODEL) $(ECO_FLOW_DIR)/final.v)

# sign-off's source checks on the patched RTL and testbench
ECO_BENCH_CHECKS ?= design,bench
eco-bench: eco-source
	signoff run signoff/rcs_$(ECO_NAME).toml --only $(ECO_BENCH_CHECKS) --out $(BUILD)/signoff/$(ECO_NAME).source

# ----------------------------------------------------------------------------------------------
# ECO port_hold: delay cells in front of the output port buffers of release 1.1's routed layout,
# so that every output holds at the neighbours' registers, which gives release 1.2. Its
# constraints are release 1.1's with the output hold budgets that the plan derives (Port hold).
# It is outside make signoff and make test.

.PHONY: hold-route hold-gds hold-views hold-picture hold-all hold-signoff hold-clock-report hold-port-window \
        hold-vt-mix hold-scan-shift hold-reset-sim hold-view-timing hold-abstract-check hold-gds-abstract-check

HOLD_NAME = port_hold
HOLD_DIR ?= $(BUILD)/eco/$(HOLD_NAME)
HOLD_FLOW_DIR ?= $(HOLD_DIR)/flow
HOLD_STAMPS = $(HOLD_DIR)/stamps
HOLD_SDC = eco/$(HOLD_NAME)/rcs_func.sdc
HOLD_SHIFT_SDC = eco/$(HOLD_NAME)/rcs_shift.sdc
HOLD_VARS = PORT_BUFFER PORT_HOLD_CELL PORT_HOLD_MARGIN PORT_HOLD_CELLS_MAX ROUTING_ADJUSTMENT
HOLD_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(HOLD_FLOW_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) \
    SDC_FILE=$(HOLD_SDC) SHIFT_SDC_FILE=$(HOLD_SHIFT_SDC) GDS_PIN_METAL=1 GDS_UNBACKED_PINS= \
    MODEL_SETUP_MARGIN=0 MODEL_SETUP_ARCS=1 \
    -o $(HOLD_FLOW_DIR)/eco.odb

ifeq ($(FLOW_DIR),$(BUILD)/flow)
$(HOLD_STAMPS)/eco.sum: FORCE eco-route
	@mkdir -p $(HOLD_STAMPS)
	@$(STAMP) $@ flow/port_hold_eco.tcl flow/corners.tcl flow/common.tcl /opt/signoff/sdc.tcl $(HOLD_SDC) $(HOLD_SHIFT_SDC) \
	    $(ECO_FLOW_DIR)/final.def -- $(call values,$(COMMON_VARS) $(ECO_VARS) $(HOLD_VARS))

$(HOLD_FLOW_DIR)/eco.odb: $(HOLD_STAMPS)/eco.sum
	@mkdir -p $(HOLD_FLOW_DIR)/reports $(HOLD_FLOW_DIR)/logs
	cp $(ECO_FLOW_DIR)/final.odb $(HOLD_FLOW_DIR)/start.odb
	FLOW_DIR=$(HOLD_FLOW_DIR) SDC_FILE=$(HOLD_SDC) SHIFT_SDC_FILE=$(HOLD_SHIFT_SDC) $(call layout_script,flow/port_hold_eco.tcl) \
	    > $(HOLD_FLOW_DIR)/logs/port_hold_eco.log 2>&1 || { tail -20 $(HOLD_FLOW_DIR)/logs/port_hold_eco.log; exit 1; }
	@grep -v "delay cells, hold" $(HOLD_FLOW_DIR)/reports/port_hold_eco.txt
endif

hold-route: $(HOLD_FLOW_DIR)/eco.odb
	$(HOLD_MAKE) route

hold-gds: hold-route
	$(HOLD_MAKE) gds

hold-views: hold-gds
	$(HOLD_MAKE) views

hold-picture: hold-route
	$(HOLD_MAKE) routed-picture

hold-all: hold-gds hold-views hold-picture

# The ECO's sign-off, then the project's own checks on its layout. The chains and the RTL are
# release 1.1's, so the shift runs through the routed netlist against release 1.1's chain report
# and the reset runs on the routed netlist alone.
HOLD_SIGNOFF_DIR ?= $(BUILD)/signoff/$(HOLD_NAME)
HOLD_OWN_CHECKS ?= hold-clock-report hold-port-window hold-vt-mix hold-scan-shift hold-reset-sim hold-view-timing \
                   hold-abstract-check hold-gds-abstract-check
hold-signoff: hold-all
	signoff run signoff/rcs_$(HOLD_NAME).toml -j $(SIGNOFF_JOBS) --out $(HOLD_SIGNOFF_DIR); status=$$?; \
	    for check in $(HOLD_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	    exit $$status

hold-clock-report: hold-route
	$(HOLD_MAKE) clock-report

hold-port-window: hold-route
	$(HOLD_MAKE) port-window

hold-vt-mix: hold-route
	$(HOLD_MAKE) vt-mix

hold-view-timing: hold-views
	$(HOLD_MAKE) view-timing

hold-abstract-check: hold-views
	$(HOLD_MAKE) abstract-check

hold-gds-abstract-check: hold-views
	$(HOLD_MAKE) gds-abstract-check

hold-scan-shift: hold-route
	$(MAKE) --no-print-directory scan-shift-netlist SCAN_NETLIST=$(HOLD_FLOW_DIR)/final.v \
	    SCAN_REPORT=$(ECO_FLOW_DIR)/reports/scan_chains.txt SCAN_DIR=$(SIM_DIR)/$(HOLD_NAME)/scan_shift

HOLD_RESET_DIR = $(SIM_DIR)/$(HOLD_NAME)/reset
hold-reset-sim: hold-route
	@mkdir -p $(HOLD_RESET_DIR)/routed
	$(call cell_models,$(HOLD_FLOW_DIR)/final.v,$(HOLD_RESET_DIR)/routed/cells.v)
	$(call reset_sim,$(HOLD_RESET_DIR)/routed,$(HOLD_RESET_DIR)/routed/cells.v $(MACRO_MODEL) $(HOLD_FLOW_DIR)/final.v)

# ----------------------------------------------------------------------------------------------
# Read-back of the hand-off views: the abstract against the routed netlist and DEF, with its pins
# routed out of an empty die, and the GDS against the abstract. Each reads the views of
# VIEWS_DIR, release 1.0's unless given, as in: make abstract-check VIEWS_DIR=DIR

.PHONY: abstract-check gds-abstract-check view-cases

VIEW_CHECK_DIR ?= $(BUILD)/viewcheck/$(patsubst $(BUILD)/%,%,$(VIEWS_DIR))

# Run a check with its output shown and kept in VIEW_CHECK_DIR/NAME.log. A run that ends in
# error without naming a check fails as "run": $(call view_check,NAME,COMMAND)
define view_check
	@mkdir -p $(VIEW_CHECK_DIR)
	@{ VIEWS_DIR=$(VIEWS_DIR) VIEW_CHECK_DIR=$(VIEW_CHECK_DIR) $(2); echo $$? > $(VIEW_CHECK_DIR)/$(1).status; } 2>&1 \
	    | tee $(VIEW_CHECK_DIR)/$(1).log
	@status=$$(cat $(VIEW_CHECK_DIR)/$(1).status); \
	    if [ $$status != 0 ] && ! grep -q "^failed: " $(VIEW_CHECK_DIR)/$(1).log; then \
	        echo "FAIL run: $(1) ended with status $$status"; echo "failed: run"; fi; \
	    exit $$status
endef

# The trial route keeps to four threads, so that its runs repeat.
abstract-check: NUM_CORES = 4
abstract-check:
	$(call view_check,abstract,$(call layout_script,scripts/check_abstract.tcl))

# The GDS of releases 1.0 and 1.1 has no drawn metal under the pins that the block does not read.
GDS_UNBACKED_PINS ?= flow/unbacked_pins_release_1_1.txt
GDS_ABSTRACT_ARGS = $(if $(GDS_UNBACKED_PINS),--known-unbacked $(GDS_UNBACKED_PINS))

gds-abstract-check:
	$(call view_check,gds_abstract,$(KLAYOUT_PYTHON) scripts/check_gds_abstract.py $(GDS_ABSTRACT_ARGS))

# the bad views that the two checks must refuse
view-cases:
	tests/view_cases

# ----------------------------------------------------------------------------------------------
# Release 1.3, the 1 GHz grade: release 1.2's RTL, the frozen RTL with ERR_FIRST, with the
# grade's patch to the child bank's free-list read, built anew from synthesis to GDS with a
# 1,000 ps core clock, in the outline of releases 1.0 to 1.2 with their pins and floorplan bands. Its settings
# beside release 1.0's stand in grade/1ghz/settings.mk, and every target of release 1.0 runs for
# it as grade-TARGET, as in: make grade-place, make grade-signoff.

GRADE_NAME = 1ghz
GRADE_DIR ?= $(BUILD)/grade/$(GRADE_NAME)
GRADE_SRC = $(GRADE_DIR)/src
GRADE_PATCHES = $(sort $(wildcard grade/$(GRADE_NAME)/*.patch))
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_SIGNOFF_LOG = $(BUILD)/signoff/$(GRADE_NAME).log
GRADE_TEST_LOG = $(BUILD)/signoff/$(GRADE_NAME).test.log
# the project's own checks on the grade; the bad-input cases of each check run on release 1.0
GRADE_OWN_CHECKS = flow-check clock-report port-window vt-mix scan-shift scan-shift-routed reset-sim reset-sim-routed \
                   view-timing abstract-check gds-abstract-check path-budget
GRADE_MAKE = $(MAKE) --no-print-directory GRADE_SETTINGS=grade/$(GRADE_NAME)/settings.mk \
    FLOW_DIR=$(GRADE_DIR)/flow SYNTH_DIR=$(GRADE_DIR)/synth SIM_DIR=$(GRADE_DIR)/sim EQ_DIR=$(GRADE_DIR)/equivalence \
    RTL_FILES="$(GRADE_RTL_FILES)" FLOORPLAN_BANDS=$(FLOW_DIR)/reports/floorplan_bands.txt \
    SIGNOFF_CONFIG=signoff/rcs_$(GRADE_NAME).toml SIGNOFF_DIR=$(BUILD)/signoff/$(GRADE_NAME) \
    EARLY_DIR=$(BUILD)/signoff/$(GRADE_NAME).early TIMING_DIR=$(BUILD)/signoff/$(GRADE_NAME).timing \
    OWN_CHECKS="$(GRADE_OWN_CHECKS)" HOLD_WINDOW_ARGS= \
    GDS_PIN_METAL=1 GDS_UNBACKED_PINS= MODEL_SETUP_MARGIN=0 MODEL_SETUP_ARCS=1

ifeq ($(FLOW_DIR),$(BUILD)/flow)
# copy release 1.2's patched RTL and apply the grade's own patches
.PHONY: grade-source
grade-source: $(GRADE_SRC)/applied

$(GRADE_DIR)/stamps/source.sum: FORCE $(ECO_SRC)/applied
	@mkdir -p $(GRADE_DIR)/stamps
	@$(STAMP) $@ $(ECO_RTL_FILES) $(GRADE_PATCHES)

$(GRADE_SRC)/applied: $(GRADE_DIR)/stamps/source.sum
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# The README's workload at full load on the RTL of releases 1.3 and 1.4, which fails at any
# sampled edge with rep_ready low. Sign-off runs the same bench with the same seeds, at 1,000 ps
# for release 1.3 and 1,111 ps for release 1.4; the bench counts cycles, so the period changes
# nothing but the time scale.
REP_READY_SEEDS = 1 2 3 4
REP_READY_PERIOD_NS = 1.0
REP_READY_DIR = $(GRADE_DIR)/sim/rep_ready
.PHONY: rep-ready-bench
rep-ready-bench: grade-source
	@status=0; for seed in $(REP_READY_SEEDS); do \
	    dir=$(REP_READY_DIR)/seed_$$seed; mkdir -p $$dir; \
	    printf '%s\n' sim/fakeregfile_128x64.sv sim/asap7_cells.sv $(GRADE_RTL_FILES) tests/rcs_rep_ready_tb.sv \
	        > $$dir/files.f; \
	    $(call bench_run,$$dir,rcs_rep_ready_tb,+seed=$$seed +period_ns=$(REP_READY_PERIOD_NS)) \
	        && echo "rep_ready bench, seed $$seed: passed" \
	        || { echo "rep_ready bench, seed $$seed: failed ($$dir/sim.log)"; grep "^FAIL" $$dir/sim.log; status=1; }; \
	done; exit $$status

# Credit overruns at the edge before the core enters reset, which the reset must drop before they
# are counted, on the RTL of release 1.0 at 1,111 ps and on that of releases 1.3 and 1.4 at
# 1,000 ps. Sign-off runs the same bench as an extra bench of every release.
# RESET_BENCH_PARTS names the RTL that both reset benches run on.
RESET_OVERRUN_DIR = $(SIM_DIR)/reset_overrun
RESET_BENCH_PARTS ?= release_1_0 releases_1_3_1_4
RESET_BENCH_NEEDS = $(if $(filter releases_1_3_1_4,$(RESET_BENCH_PARTS)),grade-source)
.PHONY: reset-overrun-bench
reset-overrun-bench: $(RESET_BENCH_NEEDS)
	@status=0; for part in $(RESET_BENCH_PARTS); do \
	    dir=$(RESET_OVERRUN_DIR)/$$part; mkdir -p $$dir; \
	    if [ $$part = release_1_0 ]; then files="$(RTL_FILES)"; period=1.111; \
	    else files="$(GRADE_RTL_FILES)"; period=1.0; fi; \
	    printf '%s\n' sim/fakeregfile_128x64.sv sim/asap7_cells.sv $$files tests/rcs_reset_overrun_tb.sv \
	        > $$dir/files.f; \
	    $(call bench_run,$$dir,rcs_reset_overrun_tb,+seed=1 +period_ns=$$period) \
	        && echo "reset overrun bench, $$part: passed" \
	        || { echo "reset overrun bench, $$part: failed ($$dir/sim.log)"; grep "^FAIL" $$dir/sim.log; status=1; }; \
	done; exit $$status

# Every kind of counted event on its way to the registers when the core enters reset, which the
# reset must drop, on the RTL of release 1.0 at 1,111 ps, where ERR_FIRST is refused, and on that
# of releases 1.3 and 1.4 at 1,000 ps, where it must read zero after the sweep. Sign-off runs the
# same bench as an extra bench of every release.
RESET_EVENTS_DIR = $(SIM_DIR)/reset_events
.PHONY: reset-events-bench
reset-events-bench: $(RESET_BENCH_NEEDS)
	@status=0; for part in $(RESET_BENCH_PARTS); do \
	    dir=$(RESET_EVENTS_DIR)/$$part; mkdir -p $$dir; \
	    if [ $$part = release_1_0 ]; then files="$(RTL_FILES)"; args="+period_ns=1.111"; \
	    else files="$(GRADE_RTL_FILES)"; args="+period_ns=1.0 +err_first=1"; fi; \
	    printf '%s\n' sim/fakeregfile_128x64.sv sim/asap7_cells.sv $$files tests/rcs_reset_events_tb.sv \
	        > $$dir/files.f; \
	    $(call bench_run,$$dir,rcs_reset_events_tb,+seed=1 $$args) \
	        && echo "reset events bench, $$part: passed" \
	        || { echo "reset events bench, $$part: failed ($$dir/sim.log)"; grep "^FAIL" $$dir/sim.log; status=1; }; \
	done; exit $$status

# The grade's sign-off runs from this make, not from the grade's own call, whose settings would
# reach the make commands of its fault through the environment; the project's checks on the
# grade then run in the grade's call. Its [frozen] table reads release 1.0's routed layout.
GRADE_SIGNOFF_JOBS = 7
grade-signoff: grade-source $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/final.odb
	$(GRADE_MAKE) all
	signoff run signoff/rcs_$(GRADE_NAME).toml -j $(GRADE_SIGNOFF_JOBS) --out $(BUILD)/signoff/$(GRADE_NAME); \
	    status=$$?; $(GRADE_MAKE) own-checks || status=1; exit $$status

grade-%: grade-source $(FLOW_DIR)/floorplan.odb
	$(GRADE_MAKE) $*

# sign-off's design and bench checks on the RTL and testbench of releases 1.3 and 1.4, and its
# design check of release 1.4's configuration
GRADE_BENCH_CHECKS ?= design,bench
.PHONY: grade-bench
grade-bench: grade-source
	signoff run signoff/rcs_$(GRADE_NAME).toml --only $(GRADE_BENCH_CHECKS) --out $(BUILD)/signoff/$(GRADE_NAME).source
	signoff run signoff/rcs_$(AT900_NAME).toml --only design --out $(BUILD)/signoff/$(AT900_NAME).source
endif

# ----------------------------------------------------------------------------------------------
# Release 1.4: the routed layout of release 1.3 with 900 MHz constraints, signed off against the
# 900 MHz limits of release 1.2. Its folder holds copies of the grade's routed database, DEF,
# netlist, GDS and extracted wires, and its own views and reports; every target of release 1.0
# that reads a routed layout runs for it as at900-TARGET, as in: make at900-views,
# make at900-port-window. The grade's settings stand, with the constraints of
# grade/1ghz_at_900mhz/settings.mk.

AT900_NAME = 1ghz_at_900mhz
AT900_DIR ?= $(BUILD)/grade/$(AT900_NAME)
AT900_FLOW_DIR = $(AT900_DIR)/flow
AT900_LAYOUT = final.odb final.def final.v final.gds eco.spef
# The project's own checks on release 1.4 that read its constraints or views. The chains, the
# reset and the placed layout are release 1.3's, whose checks hold for it unchanged.
AT900_OWN_CHECKS = clock-report port-window vt-mix view-timing abstract-check gds-abstract-check path-budget
AT900_MAKE = $(GRADE_MAKE) GRADE_SETTINGS=grade/$(AT900_NAME)/settings.mk \
    FLOW_DIR=$(AT900_FLOW_DIR) SYNTH_DIR=$(AT900_DIR)/synth SIM_DIR=$(AT900_DIR)/sim \
    SIGNOFF_CONFIG=signoff/rcs_$(AT900_NAME).toml SIGNOFF_DIR=$(BUILD)/signoff/$(AT900_NAME) \
    TIMING_DIR=$(BUILD)/signoff/$(AT900_NAME).timing OWN_CHECKS="$(AT900_OWN_CHECKS)" \
    COPIED_LAYOUT="$(AT900_LAYOUT)" $(foreach file,$(AT900_LAYOUT),-o $(AT900_FLOW_DIR)/$(file))

ifeq ($(FLOW_DIR),$(BUILD)/flow)
# the grade's routed layout, copied where it differs
.PHONY: at900-layout at900-signoff
at900-layout: grade-source $(FLOW_DIR)/floorplan.odb
	$(GRADE_MAKE) gds
	@mkdir -p $(AT900_FLOW_DIR)
	@for file in $(AT900_LAYOUT); do \
	    cmp -s $(GRADE_DIR)/flow/$$file $(AT900_FLOW_DIR)/$$file || cp $(GRADE_DIR)/flow/$$file $(AT900_FLOW_DIR)/ || exit 1; \
	done

# Release 1.4's sign-off runs from this make, as the grade's does, then the project's checks on it
# in its own call. Its [frozen] table reads release 1.0's routed layout.
AT900_SIGNOFF_JOBS = 4
at900-signoff: at900-layout $(FLOW_DIR)/final.odb
	$(AT900_MAKE) views
	signoff run signoff/rcs_$(AT900_NAME).toml -j $(AT900_SIGNOFF_JOBS) --out $(BUILD)/signoff/$(AT900_NAME); \
	    status=$$?; $(AT900_MAKE) own-checks || status=1; exit $$status

at900-%: at900-layout
	$(AT900_MAKE) $*
endif
