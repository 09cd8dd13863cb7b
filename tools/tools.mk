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

# Equivalence of a placed netlist with the RTL, with scan held off and the scan outputs taken
# off both sides: $(call equivalence,WORK_DIR,NETLIST,RTL_FILES). The checker refuses a path
# through a symbolic link and inputs in its working folder, so it runs in the real folder with
# its inputs one folder below.
comma := ,
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	    --findings $(1)/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	python3 tools/eqcheck/strip_port.py $(2) scan_out $(1)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))|" tools/eqcheck/rcs.job > $(1)/rcs.job
	cd $$(realpath $(1)) && $(EQCHECK) --config rcs.job > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef
