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
EQ_STAGE ?= cts
LEVEL_SETUP := flow/$(LEVEL)/setup.tcl

include tools/tools.mk

.PHONY: all synth floorplan pdn place cts groute route gds abstract picture check equivalence early clean-level FORCE
all: place

synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/place.odb
cts: $(OUT)/cts.odb
groute: $(OUT)/groute.odb
route: $(OUT)/route.odb
gds: $(OUT)/$(LEVEL).gds
abstract: $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_slow.lib $(OUT)/$(LEVEL)_fast.lib
picture: $(OUT)/reports/place.png
check: $(OUT)/place.odb
	tclsh scripts/check_targets.tcl $(LEVEL) $(OUT)/place.def
equivalence: $(OUT)/equivalence/$(EQ_STAGE).pass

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

$(OUT)/floorplan.sum: $(OUT)/synth.v $(SDC_FILES) $(FLOW_LIB) $(LEVEL_SETUP) flow/$(LEVEL)/floorplan.tcl FORCE
	$(call checksum,$(TOOL_VERSIONS))

$(OUT)/floorplan.odb: $(OUT)/floorplan.sum
	$(call run_stage,floorplan,synth)

$(OUT)/pdn.sum: $(OUT)/floorplan.odb $(SDC_FILES) $(FLOW_LIB) $(LEVEL_SETUP) flow/$(LEVEL)/pdn.tcl FORCE
	$(call checksum,$(TOOL_VERSIONS))

$(OUT)/pdn.odb: $(OUT)/pdn.sum
	$(call run_stage,pdn,floorplan)

$(OUT)/place.sum: $(OUT)/pdn.odb $(SDC_FILES) $(FLOW_LIB) $(LEVEL_SETUP) flow/$(LEVEL)/place.tcl FORCE
	$(call checksum,$(TOOL_VERSIONS))

$(OUT)/place.odb: $(OUT)/place.sum
	$(call run_stage,place,pdn)
	cat $(OUT)/reports/place.metrics

$(OUT)/cts.sum: $(OUT)/place.odb $(SDC_FILES) $(FLOW_LIB) $(LEVEL_SETUP) flow/$(LEVEL)/clock.tcl FORCE
	$(call checksum,$(TOOL_VERSIONS))

$(OUT)/cts.odb: $(OUT)/cts.sum
	$(call run_stage,cts,place,clock)
	cat $(OUT)/reports/cts.metrics

$(OUT)/groute.sum: $(OUT)/cts.odb $(SDC_FILES) $(FLOW_LIB) $(LEVEL_SETUP) flow/$(LEVEL)/groute.tcl FORCE
	$(call checksum,$(TOOL_VERSIONS))

$(OUT)/groute.odb: $(OUT)/groute.sum
	$(call run_stage,groute,cts)
	cat $(OUT)/reports/groute.metrics

$(OUT)/route.sum: $(OUT)/groute.odb $(SDC_FILES) $(FLOW_LIB) $(LEVEL_SETUP) flow/$(LEVEL)/route.tcl FORCE
	$(call checksum,$(TOOL_VERSIONS))

$(OUT)/route.odb: $(OUT)/route.sum
	$(call run_stage,route,groute)
	cat $(OUT)/reports/route.metrics

# the routed DEF streamed with the cells', SRAMs' and partitions' layouts
$(OUT)/$(LEVEL).gds: $(OUT)/route.odb flow/lib/gds.py
	LEVEL=$(LEVEL) DEF=$(OUT)/route.def GDS=$@ BLOCK_GDS="$(foreach block,$(BLACKBOXES),build/$(block)/$(block).gds)" \
		klayout -b -zz -r flow/lib/gds.py > $(OUT)/logs/gds.log 2>&1 || { tail -20 $(OUT)/logs/gds.log; exit 1; }

$(OUT)/$(LEVEL).lef: $(OUT)/place.odb flow/lib/abstract.tcl
	$(call write_view,lef)

$(OUT)/$(LEVEL)_%.lib: $(OUT)/place.odb $(SDC_FILES) flow/lib/abstract.tcl
	$(call write_view,$*)

$(OUT)/reports/%.png: $(OUT)/%.odb flow/lib/picture.tcl
	LEVEL=$(LEVEL) DEF=$(OUT)/$*.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(OUT)/logs/picture_$*.log 2>&1

early: $(OUT)/place.odb
	signoff run signoff/$(LEVEL).toml --early $(OUT)/place.def

clean-level:
	rm -rf $(OUT)

FORCE:

include ci.mk
