# tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# versions, part of each stage's stamp
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# synthesis: $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = $(GATESYN) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1

# one layout stage, logged, or shown as it runs: $(call layout,STAGE)
layout = $(LAYPNR) -threads $(NUM_CORES) -no_splash -exit -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null
layout_shown = $(LAYPNR) -threads $(NUM_CORES) -no_splash -exit -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl
layout_script = $(LAYPNR) -threads $(NUM_CORES) -no_splash -exit $(1)

# Libraries and synthesis hints of the equivalence check; a routed netlist also needs the SLVT
# libraries.
EQ_LIB_FILES ?= $(LIB_FILES)
EQ_STAGES ?= $(SYNTH_DIR)/stages

# Equivalence of a placed netlist with the RTL, with scan held off and the scan outputs taken
# off both sides, on the layout's threads: $(call equivalence,WORK_DIR,NETLIST,RTL_FILES). The
# checker refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below.
comma := ,
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQ_LIB_FILES)) --remove-port scan_out \
	    --findings $(1)/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	python3 tools/eqcheck/strip_port.py $(2) scan_out $(1)/in/placed.v
	cp -r $(EQ_STAGES) $(1)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIB_FILES),'$(lib)'))|" \
	    -e "s|@THREADS@|$(NUM_CORES)|" tools/eqcheck/rcs.job > $(1)/rcs.job
	cd $$(realpath $(1)) && $(EQCHECK) --config rcs.job > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef

# Simulation in four states from the file list DIR/files.f, shown as it runs and kept in
# DIR/sim.log. It passes on exit code 0 with a closing line that counts no failure:
# $(call simulate,DIR,TOP,PLUSARGS)
simulate = { $(POPPY) sim -f $(1)/files.f --top $(2) --seed 1 $(3); echo $$? > $(1)/sim.status; } 2>&1 \
    | tee $(1)/sim.log; test "$$(cat $(1)/sim.status)" = 0 && grep -q ": [0-9]* passed, 0 failed$$" $(1)/sim.log

# A testbench run from DIR/files.f, shown as it runs and kept in DIR/sim.log. It passes on exit
# code 0 with a BENCH PASS line and no BENCH FAIL: $(call bench_run,DIR,TOP,PLUSARGS)
bench_run = { $(POPPY) sim -f $(1)/files.f --top $(2) --seed 1 $(3); echo $$? > $(1)/sim.status; } 2>&1 \
    | tee $(1)/sim.log; test "$$(cat $(1)/sim.status)" = 0 && grep -q "^BENCH PASS$$" $(1)/sim.log \
    && ! grep -q "BENCH FAIL" $(1)/sim.log

# Options of the layout tool's own, beside OpenROAD's, for the clock tree and the detailed route:
# a bound on the tree's skew, which the builder would otherwise spend on data paths, and a time
# limit that ends a detailed route that does not converge.
export CTS_TOOL_ARGS = -max_skew $(CLOCK_MAX_SKEW)
export ROUTE_TOOL_ARGS = -droute_time_limit $(ROUTE_TIME_LIMIT)
