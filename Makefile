LEVEL ?= prach_branch
OUT := build/$(LEVEL)

SDC ?= $(firstword $(wildcard constraints/$(LEVEL).sdc constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)/func.sdc))
SDC_FILES := $(if $(SDC),$(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc)))
RTL_FILES := rtl/prach_pkg.sv $(filter-out rtl/prach_pkg.sv,$(sort $(wildcard rtl/*.sv)))

kit_view = $(shell echo 'source flow/lib/views.tcl; puts $$::kit($(1))' | tclsh)
SLOW_LIBS := $(call kit_view,slow)

CLOCK_PORTS_prach_branch := clk
CLOCK_PORTS_prach_top := clk_core apb_pclk test_clk
CLOCK_PORTS := $(CLOCK_PORTS_$(LEVEL))
BLACKBOXES_prach_top := prach_branch
BLACKBOXES := $(BLACKBOXES_$(LEVEL))

FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
VIEW_CORNERS := slow typ fast
LEVEL_SETUP := flow/$(LEVEL)/setup.tcl

# Layout stages in order, each loading the database of the one before. Spare cells for later
# changes in metal are laid right after placement. Both levels repair their routed timing in an
# ECO stage that times every mode at both corners, then recover power on the same timing; the
# last stage (final) at both levels writes the netlist and SPEF.
STAGES_prach_branch := floorplan pdn place spares cts groute repair antenna route eco recover fill final
STAGES_prach_top := floorplan pdn place spares cts groute route eco recover final
STAGES := $(or $(STAGES_$(LEVEL)),$(STAGES_prach_top))
FINAL_STAGE := $(lastword $(STAGES))
STAGE_SCRIPT_cts := clock

# the equivalence check proves the netlist of the last stage unless EQ_STAGE names another
EQ_STAGE ?= $(FINAL_STAGE)

include tools/tools.mk

.PHONY: all synth floorplan pdn place cts groute repair antenna route fill final gds abstract picture check \
	equivalence early signoff clean-level FORCE
all: place

synth: $(OUT)/synth.v
gds: $(OUT)/final.gds
abstract: $(OUT)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/$(LEVEL)_$(corner).lib)
picture: $(OUT)/reports/place.png
check: $(OUT)/place.odb
	tclsh scripts/check_targets.tcl $(LEVEL) $(OUT)/place.def

# A stage reruns when the checksums of its inputs change, not their dates. Each stamp holds the
# sums and the settings, and is rewritten only when they differ.
define checksum
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(OUT)/synth.sum: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/lib/views.tcl FORCE
	@test -n "$(SDC)" || { echo "no constraints for $(LEVEL): give SDC=file"; exit 1; }
	$(call checksum,$(TOOL_VERSIONS))

$(OUT)/synth.v: $(OUT)/synth.sum
	rm -rf $(OUT)/synth.stages
	$(synthesize) || { tail -20 $(OUT)/logs/synth.log; exit 1; }
	$(synthesis_summary)


equivalence: $(OUT)/equivalence/$(EQ_STAGE).pass

# the partitions' views that a top is placed and timed with
BLOCK_VIEWS := $(foreach block,$(BLACKBOXES),build/$(block)/$(block).lef $(foreach corner,slow fast,build/$(block)/$(block)_$(corner).lib))

# $(1) stage, $(2) the stage before it
define layout_stage
$(OUT)/$(1).sum: $(if $(filter synth,$(2)),$(OUT)/synth.v,$(OUT)/$(2).odb) $(SDC_FILES) $(FLOW_LIB) $(LEVEL_SETUP) \
		$(LAYOUT_HOOKS) flow/$(LEVEL)/$(or $(STAGE_SCRIPT_$(1)),$(1)).tcl $(BLOCK_VIEWS) FORCE
	$$(call checksum,$$(TOOL_VERSIONS))

$(OUT)/$(1).odb: $(OUT)/$(1).sum
	$$(call run_stage,$(1),$(2),$(STAGE_SCRIPT_$(1)))
	@cat $(OUT)/reports/$(1).metrics

$(1): $(OUT)/$(1).odb
endef

$(foreach pair,$(filter-out :%,$(join $(STAGES),$(addprefix :,synth $(STAGES)))),\
	$(eval $(call layout_stage,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

# the last stage's DEF streamed with the cells', SRAMs' and partitions' layouts
$(OUT)/final.gds: $(OUT)/$(FINAL_STAGE).odb flow/lib/gds.py
	LEVEL=$(LEVEL) DEF=$(OUT)/$(FINAL_STAGE).def GDS=$@ BLOCK_GDS="$(foreach block,$(BLACKBOXES),build/$(block)/final.gds)" \
		klayout -b -zz -r flow/lib/gds.py > $(OUT)/logs/gds.log 2>&1 || { tail -20 $(OUT)/logs/gds.log; exit 1; }

# views of the routed block, or of an earlier stage with ABSTRACT_STAGE=place for a quick start
ABSTRACT_STAGE ?= $(FINAL_STAGE)

$(OUT)/$(LEVEL).lef: $(OUT)/$(ABSTRACT_STAGE).odb flow/lib/abstract.tcl
	$(call write_view,lef)

$(OUT)/$(LEVEL)_%.lib: $(OUT)/$(ABSTRACT_STAGE).odb $(SDC_FILES) flow/lib/abstract.tcl flow/lib/views.tcl
	$(call write_view,$*)

$(OUT)/reports/%.png: $(OUT)/%.odb flow/lib/picture.tcl
	LEVEL=$(LEVEL) DEF=$(OUT)/$*.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(OUT)/logs/picture_$*.log 2>&1

early: $(OUT)/place.odb
	signoff run signoff/$(LEVEL).toml --early $(OUT)/place.def

# The level is rebuilt to GDS and views, then judged by the sign-off command and by the project's own
# checks on its final netlist and database. Every part runs after a failure, and the target fails if
# any did.
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=
CHECKS_prach_branch := check-holdarea check-clockslew
CHECKS_prach_top := check-holdarea check-clockslew check-tm2 check-channels check-ir-flat check-ir-shift check-flat-timing
# The X check runs the top with its partitions' netlists, so it belongs to the top's list; at the
# partition it needed the top's netlist before the top was built.
NETSIMS_prach_branch := netsim-shift
NETSIMS_prach_top := netsim-shift netsim-xcheck netsim-bist netsim-capture

signoff: gds abstract
	@status=0; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(LEVEL) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(CHECKS_$(LEVEL)); do \
		$(MAKE) --no-print-directory -f scripts/checks.mk $$check LEVEL=$(LEVEL) CHECK_STAGE=$(FINAL_STAGE) \
			SIGNOFF_OUT=$(SIGNOFF_OUT) ROUTER=$(ROUTER) TIMER=$(ROUTER) || status=1; \
	done; \
	for run in $(NETSIMS_$(LEVEL)); do \
		$(MAKE) --no-print-directory -f tests/netlist/netsim.mk $$run LEVEL=$(LEVEL) NETLIST=$(OUT)/$(FINAL_STAGE).v \
			PARTITION_NETLIST=build/prach_branch/final.v || status=1; \
	done; \
	exit $$status

clean-level:
	rm -rf $(OUT)

FORCE:

include ci.mk
include handoff.mk
