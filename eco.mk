# release 1.3's change in metal on the top's routed database: make eco-signoff

ECO := status_synchronised
ECO_LEVEL := prach_top
ECO_OUT := build/$(ECO_LEVEL)_eco
ECO_START := build/$(ECO_LEVEL)/final
ECO_SRC := $(ECO_OUT)/src
ECO_SDC := constraints/$(ECO_LEVEL)/func.sdc
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_TB := $(addprefix $(ECO_SRC)/,tb/prach_model_pkg.sv tb/prach_tb.sv tb/prach_probes.sv)
ECO_PARTITION := build/prach_branch
ECO_SIGNOFF_OUT := build/signoff_eco
ECO_CHECK_OUT := build/checks_eco

.PHONY: eco-source eco-synth eco-bench eco-layout eco-gds eco-signoff eco-checks eco-netsims eco-handoff \
	eco-handoff-timing

eco-source: $(ECO_SRC)/applied
eco-synth: $(ECO_OUT)/synth.v
eco-layout: $(ECO_OUT)/eco.odb
eco-gds: $(ECO_OUT)/eco.gds

# The frozen RTL and testbench are copied and patched there. A patch that no longer applies
# exactly fails, so that it is never taken with fuzz onto sources that have moved.
$(ECO_SRC)/applied: eco/$(ECO).patch $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch < eco/$(ECO).patch
	touch $@

$(ECO_OUT)/design.json: design.json $(ECO_SRC)/applied scripts/patched_design.py
	python3 scripts/patched_design.py design.json $(ECO_SRC) > $@

# the patched RTL synthesized as the top is, for the equivalence of the changed layout
$(ECO_OUT)/synth.v: private OUT = $(ECO_OUT)
$(ECO_OUT)/synth.v: private LEVEL = $(ECO_LEVEL)
$(ECO_OUT)/synth.v: private SDC = $(ECO_SDC)
$(ECO_OUT)/synth.v: private RTL_FILES = $(ECO_RTL)
$(ECO_OUT)/synth.v: $(ECO_SRC)/applied $(wildcard constraints/$(ECO_LEVEL)/*.sdc) tools/synth.tcl flow/lib/views.tcl
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	rm -rf $(ECO_OUT)/synth.stages
	$(synthesize) || { tail -20 $(ECO_OUT)/logs/synth.log; exit 1; }
	$(synthesis_summary)

# every testbench run on the patched RTL, in two states and in four from X and from a random start
eco-bench: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory -k -f tools/sim.mk sim-all four-state-all SIM_DIR=$(ECO_OUT)/sim SIM_RTL="$(ECO_RTL)" \
		SIM_TB="$(ECO_TB)"

# The ECO is a layout stage of its own folder, run on the top's final database, which is linked
# there as its start. It writes the database, DEF, netlist and SPEF as the final stage does.
ECO_INPUTS := $(ECO_START).odb flow/$(ECO_LEVEL)/eco_status.tcl $(FLOW_LIB) flow/$(ECO_LEVEL)/setup.tcl $(LAYOUT_HOOKS) \
	$(wildcard constraints/$(ECO_LEVEL)/*.sdc) $(ECO_PARTITION)/prach_branch.lef \
	$(foreach corner,slow fast,$(ECO_PARTITION)/prach_branch_$(corner).lib)

$(ECO_OUT)/eco.sum: private OUT = $(ECO_OUT)
$(ECO_OUT)/eco.sum: $(ECO_INPUTS) FORCE
	$(call checksum,$(TOOL_VERSIONS))

$(ECO_OUT)/eco.odb: private OUT = $(ECO_OUT)
$(ECO_OUT)/eco.odb: private LEVEL = $(ECO_LEVEL)
$(ECO_OUT)/eco.odb: private SDC = $(ECO_SDC)
$(ECO_OUT)/eco.odb: $(ECO_OUT)/eco.sum
	@mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports
	ln -sfn ../$(ECO_LEVEL)/final.odb $(ECO_OUT)/start.odb
	$(call run_stage,eco,start,eco_status)
	@cat $(ECO_OUT)/reports/eco.metrics

$(ECO_OUT)/eco.gds: $(ECO_OUT)/eco.odb flow/lib/gds.py $(ECO_PARTITION)/final.gds
	LEVEL=$(ECO_LEVEL) DEF=$(ECO_OUT)/eco.def GDS=$@ BLOCK_GDS=$(ECO_PARTITION)/final.gds \
		klayout -b -zz -r flow/lib/gds.py > $(ECO_OUT)/logs/gds.log 2>&1 || { tail -20 $(ECO_OUT)/logs/gds.log; exit 1; }

# The project's checks read a level's sign-off results under SIGNOFF_OUT by level name, so the
# ECO's run stands there as the top's, beside the partition's own.
ECO_CHECKS := check-holdarea check-clockslew check-tm2 check-channels check-ir-flat check-ir-shift check-flat-timing
ECO_NETSIMS := netsim-shift netsim-xcheck netsim-bist netsim-capture

# The partition is release 1.2's, so its layout is its final stage and its results are those of its
# own sign-off run.
eco-checks:
	@mkdir -p $(ECO_SIGNOFF_OUT)
	@test -e $(ECO_SIGNOFF_OUT)/prach_branch || ln -s ../signoff/prach_branch $(ECO_SIGNOFF_OUT)/prach_branch
	@status=0; for check in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory -f scripts/checks.mk $$check LEVEL=$(ECO_LEVEL) CHECK_STAGE=eco \
			CHECK_LAYOUT=$(ECO_OUT)/eco.odb TOP_LAYOUT=$(ECO_OUT)/eco.odb TOP_NETLIST=$(ECO_OUT)/eco.v \
			BLOCK_LAYOUT=$(ECO_PARTITION)/final.odb \
			CHECK_OUT=$(ECO_CHECK_OUT) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
			ROUTER=$(ROUTER) TIMER=$(ROUTER) || status=1; \
	done; exit $$status

eco-netsims:
	@status=0; for run in $(ECO_NETSIMS); do \
		$(MAKE) --no-print-directory -f tests/netlist/netsim.mk $$run LEVEL=$(ECO_LEVEL) NETLIST=$(ECO_OUT)/eco.v \
			PARTITION_NETLIST=$(ECO_PARTITION)/final.v SCAN_DESCRIPTION=$(ECO_OUT)/scan.json \
			CAPTURE_TOP_SCAN=$(ECO_OUT)/scan.json NETSIM_DIR=$(ECO_OUT)/netsim || status=1; \
	done; exit $$status

# The partition's own sign-off, which the top's levels check and flat checks read, is run again
# only when its GDS changes, since the ECO leaves the partition as it is.
ECO_PARTITION_SIGNOFF := $(SIGNOFF_OUT)/prach_branch/report.json

$(ECO_PARTITION_SIGNOFF): $(ECO_PARTITION)/final.gds
	$(MAKE) --no-print-directory LEVEL=prach_branch signoff

# The start is the top's normal build to GDS, with the partition's views; the ECO, the partition's
# sign-off, the ECO's sign-off and the project's checks follow. Every part runs after a failure,
# and the target fails if any did.
eco-signoff:
	$(MAKE) LEVEL=prach_branch gds abstract
	$(MAKE) LEVEL=$(ECO_LEVEL) gds
	$(MAKE) $(ECO_OUT)/eco.gds $(ECO_OUT)/synth.v $(ECO_OUT)/design.json
	@status=0; \
	$(MAKE) --no-print-directory $(ECO_PARTITION_SIGNOFF) || status=1; \
	signoff run signoff/$(ECO_LEVEL)_eco.toml -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)/$(ECO_LEVEL) \
		$(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-netsims || status=1; \
	exit $$status

# The patched layout's hand-off, written as a level's is, from the ECO's database, GDS and netlist. Its
# timing from the views alone needs the partition's hand-off (make handoff LEVEL=prach_branch).
ECO_HANDOFF := build/handoff/$(ECO_LEVEL)_eco
ECO_HANDOFF_SETTINGS := LEVEL=$(ECO_LEVEL) HANDOFF=$(ECO_HANDOFF) HANDOFF_OUT=$(ECO_OUT) HANDOFF_STAGE=eco \
	HANDOFF_GDS=$(ECO_OUT)/eco.gds HANDOFF_NETLIST=$(ECO_OUT)/eco.v

$(ECO_OUT)/$(ECO_LEVEL).lef: private OUT = $(ECO_OUT)
$(ECO_OUT)/$(ECO_LEVEL).lef: private LEVEL = $(ECO_LEVEL)
$(ECO_OUT)/$(ECO_LEVEL).lef: private ABSTRACT_STAGE = eco
$(ECO_OUT)/$(ECO_LEVEL).lef: $(ECO_OUT)/eco.odb flow/lib/abstract.tcl
	$(call write_view,lef)

eco-handoff: $(ECO_OUT)/eco.gds $(ECO_OUT)/$(ECO_LEVEL).lef
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_SETTINGS)

eco-handoff-timing: eco-handoff
	$(MAKE) --no-print-directory handoff-timing $(ECO_HANDOFF_SETTINGS) \
		SIGNOFF_REPORT=$(ECO_SIGNOFF_OUT)/$(ECO_LEVEL)/report.json
