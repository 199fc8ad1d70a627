SYNTH := gatesyn
ROUTER := laypnr
EQCHECK := eqcheck
THREADS ?= 8

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1; $(ROUTER) -version 2>&1; $(EQCHECK) --version 2>&1)

# synthesis
synthesize = $(SYNTH) tools/synth.tcl $(LEVEL) $(OUT) $(SDC) $(RTL_FILES) > $(OUT)/logs/synth.log 2>&1

# the cell count line of the synthesis log
synthesis_summary = grep -h "FLOW-040" $(OUT)/logs/synth.log

# steps of the router that a layout stage calls where they exist, an input of every stage
LAYOUT_HOOKS := tools/router_hooks.tcl

# one layout stage: flow/lib/run.tcl loads the previous database and sources the level's script of the stage
run_stage = LEVEL=$(LEVEL) STAGE=$(1) PREVIOUS=$(2) SCRIPT=$(or $(3),$(1)) SDC=$(SDC) OUT=$(OUT) HOOKS=$(LAYOUT_HOOKS) \
	$(ROUTER) -exit -no_init -no_splash -threads $(THREADS) -log $(OUT)/logs/$(1).log flow/lib/run.tcl \
	> /dev/null 2>&1 || { tail -30 $(OUT)/logs/$(1).log; exit 1; }

# a block's abstract and timing views, one session a corner
write_view = LEVEL=$(LEVEL) VIEW=$(1) STAGE=$(ABSTRACT_STAGE) SDC=$(SDC) OUT=$(OUT) \
	$(ROUTER) -exit -no_init -no_splash -threads $(THREADS) -log $(OUT)/logs/abstract_$(1).log flow/lib/abstract.tcl \
	> /dev/null 2>&1 || { tail -30 $(OUT)/logs/abstract_$(1).log; exit 1; }

# equivalence of the last stage's netlist against the RTL
#
# The checker refuses paths through symbolic links and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder below. scan_en is held at 0 and the scan outputs
# are taken off both sides, because the stitch rewires them.
EQ_DIR = $(realpath $(OUT))/equivalence
comma := ,
quoted_list = [$(subst $() ,$(comma) ,$(strip $(foreach word,$(1),'$(word)')))]

$(OUT)/equivalence/$(EQ_STAGE).pass: $(OUT)/$(EQ_STAGE).odb $(OUT)/synth.v $(RTL_FILES)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(LEVEL) --threads $(THREADS) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		$(foreach box,$(BLACKBOXES),--blackbox $(box)) \
		--remove-port scan_out -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1
	LEVEL=$(LEVEL) OUT=$(OUT) STAGE=$(EQ_STAGE) NETLIST=$(EQ_DIR)/in/netlist.v $(ROUTER) -exit -no_init -no_splash \
		-log $(EQ_DIR)/netlist.log flow/lib/equivalence_netlist.tcl > /dev/null 2>&1
	cp -r $(OUT)/synth.stages $(EQ_DIR)/in/synth.stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: '$(LEVEL)'" \
		"verilog_design2_top: '$(LEVEL)'" \
		"liberty_files: $(call quoted_list,$(SLOW_LIBS))" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: $(call quoted_list,$(CLOCK_PORTS))" \
		$(if $(word 2,$(CLOCK_PORTS)),"control_rule: off") \
		"constants: {scan_en: 0}" \
		"hints: ['in/synth.stages']" \
		"budget_wall_s: 3600" \
		"threads: $(THREADS)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -5 run.log; test $$status -eq 0
	touch $@
