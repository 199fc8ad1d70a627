# hand-off to chip integration: make handoff LEVEL=...

# A layout other than the level's last stage (the ECO's) is handed off by naming its folder, stage,
# GDS and netlist.
HANDOFF ?= build/handoff/$(LEVEL)
HANDOFF_OUT ?= $(OUT)
HANDOFF_STAGE ?= $(FINAL_STAGE)
HANDOFF_GDS ?= $(OUT)/final.gds
HANDOFF_NETLIST ?= $(if $(filter final,$(HANDOFF_STAGE)),$(HANDOFF_OUT)/final.v)
HANDOFF_DATABASE := $(HANDOFF_OUT)/$(HANDOFF_STAGE).odb
HANDOFF_SCRIPT := scripts/handoff_views.tcl
HANDOFF_MODES := func bist shift capture
SDC_CORNERS := slow fast
HANDOFF_BLOCK_FILES := $(foreach block,$(BLACKBOXES),build/$(block)/final.v \
	$(foreach corner,$(VIEW_CORNERS),build/$(block)/$(block)_$(corner).lib))

HANDOFF_FILES := $(LEVEL).gds $(LEVEL).lef $(LEVEL).v $(LEVEL)_pins.csv $(LEVEL)_scan.json $(LEVEL)_bist.json \
	$(foreach corner,$(VIEW_CORNERS),$(LEVEL)_$(corner).lib $(LEVEL)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(SDC_CORNERS),$(LEVEL)_$(mode)_$(corner).sdc)) \
	$(addprefix constraints/,$(notdir $(SDC_FILES))) sources.md5

.PHONY: handoff

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	cd $(HANDOFF) && md5sum $(HANDOFF_FILES) > manifest.md5
	@echo "$(HANDOFF): $(words $(HANDOFF_FILES)) files and manifest.md5"

# The handoff takes the layout that the flow left and reruns no stage, so that what is handed over
# is the layout that sign-off judged. The views that it writes itself follow the sums of the
# database and of the files they are written from.
$(HANDOFF)/sources.md5: FORCE
	@test -f $(HANDOFF_DATABASE) || { echo "no $(HANDOFF_DATABASE): $(LEVEL) is not laid out to its last stage"; exit 1; }
	@mkdir -p $(HANDOFF)/constraints $(HANDOFF_OUT)/logs
	@md5sum $(HANDOFF_DATABASE) $(HANDOFF_BLOCK_FILES) $(SDC_FILES) $(HANDOFF_SCRIPT) flow/lib/kit.tcl \
		flow/lib/views.tcl $(LEVEL_SETUP) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# what the flow writes, copied only where it differs and refused where it is older than the database
# $(1) the flow's file, $(2) its name in the handoff
define handoff_copy
$(HANDOFF)/$(2): $(HANDOFF)/sources.md5 FORCE
	@test -f $(1) || { echo "no $(1): the flow has not written it"; exit 1; }
	@test ! $(1) -ot $(HANDOFF_DATABASE) || { echo "$(1) is older than $(HANDOFF_DATABASE)"; exit 1; }
	@cmp -s $(1) $$@ || cp $(1) $$@
endef

HANDOFF_COPIES := $(HANDOFF_GDS):$(LEVEL).gds $(HANDOFF_OUT)/$(LEVEL).lef:$(LEVEL).lef

# parasitics as sign-off extracts them, which the last stage writes: the kit's rules and via
# resistances, with sign-off's capacitance scaling at the slow and fast corners
HANDOFF_COPIES += $(HANDOFF_OUT)/$(HANDOFF_STAGE).spef:$(LEVEL)_typ.spef \
	$(foreach corner,slow fast,$(HANDOFF_OUT)/$(HANDOFF_STAGE)_wires_$(corner).spef:$(LEVEL)_$(corner).spef)

# The stage named final and the ECO write the netlist. The flow's timing views read no block's views,
# so a level with blocks gets its own.
ifneq ($(HANDOFF_NETLIST),)
HANDOFF_COPIES += $(HANDOFF_NETLIST):$(LEVEL).v
endif
ifeq ($(BLACKBOXES),)
HANDOFF_COPIES += $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_OUT)/$(LEVEL)_$(corner).lib:$(LEVEL)_$(corner).lib)
endif

$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))

$(HANDOFF)/constraints/%.sdc: constraints/$(LEVEL)/%.sdc $(HANDOFF)/sources.md5
	cp $< $@

# views written from the database, one session each
# $(1) view, $(2) corner, mode or view, $(3) more settings for the script
handoff_view = LEVEL=$(LEVEL) OUT=$(HANDOFF_OUT) STAGE=$(HANDOFF_STAGE) VIEW=$(1) NAME=$(2) TARGET=$@ HANDOFF=$(HANDOFF) $(3) \
	$(ROUTER) -exit -no_init -no_splash -threads $(THREADS) -log $(HANDOFF_OUT)/logs/handoff_$(1)_$(2).log $(HANDOFF_SCRIPT) \
	> /dev/null 2>&1 || { tail -30 $(HANDOFF_OUT)/logs/handoff_$(1)_$(2).log; exit 1; }

# one SDC a mode and corner, named MODE_CORNER
$(HANDOFF)/$(LEVEL)_%.sdc: $(HANDOFF)/sources.md5 $(HANDOFF)/$(LEVEL)_slow.spef $(HANDOFF)/$(LEVEL)_fast.spef
	$(call handoff_view,sdc,$*)

$(HANDOFF)/$(LEVEL)_pins.csv: $(HANDOFF)/sources.md5
	$(call handoff_view,pins,pins)

ifeq ($(HANDOFF_NETLIST),)
$(HANDOFF)/$(LEVEL).v: $(HANDOFF)/sources.md5
	$(call handoff_view,netlist,netlist)
endif

ifneq ($(BLACKBOXES),)
$(HANDOFF)/$(LEVEL)_%.lib: $(HANDOFF)/sources.md5 $(HANDOFF)/$(LEVEL)_%.spef
	$(call handoff_view,lib,$*,SDC=$(SDC) SPEF=$(HANDOFF)/$(LEVEL)_$*.spef)
endif

# scan and memory BIST descriptions, from the handed-over netlist and the partitions' final netlists
HANDOFF_PARTITIONS := $(foreach block,$(BLACKBOXES),build/$(block)/final.v)

$(HANDOFF)/$(LEVEL)_scan.json: $(HANDOFF)/$(LEVEL).v $(HANDOFF_PARTITIONS) scripts/scan_description.py
	python3 scripts/scan_description.py $< $(addprefix --partition ,$(HANDOFF_PARTITIONS)) -o $@

$(HANDOFF)/$(LEVEL)_bist.json: $(HANDOFF)/$(LEVEL).v $(HANDOFF_PARTITIONS) scripts/bist_description.py \
		scripts/scan_description.py $(RTL_FILES) doc/plan.rst
	python3 scripts/bist_description.py $< $(addprefix --partition ,$(HANDOFF_PARTITIONS)) -o $@

# the top timed from the hand-off alone, as the chip will time it: make handoff-timing LEVEL=prach_top
SIGNOFF_REPORT ?= build/signoff/prach_top/report.json
HANDOFF_TIMING := $(HANDOFF)/timing
TIMING_CORNERS := slow fast
BLOCK_HANDOFF := $(foreach block,$(BLACKBOXES),build/handoff/$(block))
TIMING_FIGURES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TIMING_CORNERS),$(HANDOFF_TIMING)/$(mode)_$(corner).txt))

.PHONY: handoff-timing

handoff-timing: $(HANDOFF_TIMING)/timing.rst

# one session a mode and corner
# $(1) mode, $(2) corner
define handoff_timing
$(HANDOFF_TIMING)/$(1)_$(2).txt: $(HANDOFF)/$(LEVEL).v $(HANDOFF)/$(LEVEL)_$(2).spef $(HANDOFF)/$(LEVEL)_$(1)_$(2).sdc \
		$(foreach block,$(BLACKBOXES),build/handoff/$(block)/$(block).lef build/handoff/$(block)/$(block)_$(2).lib) \
		scripts/integration_timing.tcl flow/lib/views.tcl
	@test $(words $(BLACKBOXES)) -eq 1 || { echo "handoff-timing needs a level with one kind of partition (LEVEL=prach_top)"; exit 1; }
	@mkdir -p $(HANDOFF_TIMING)
	MODE=$(1) CORNER=$(2) TOP=$(LEVEL) TOP_VIEWS=$(HANDOFF) BLOCK_VIEWS=$(BLOCK_HANDOFF) FIGURES=$$@ \
		$(ROUTER) -exit -no_init -no_splash -threads $(THREADS) -log $(HANDOFF_TIMING)/$(1)_$(2).log \
		scripts/integration_timing.tcl > /dev/null 2>&1 || { rm -f $$@; tail -30 $(HANDOFF_TIMING)/$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

# the sign-off report is read on every call, because it may be another file each time
$(HANDOFF_TIMING)/timing.rst: $(TIMING_FIGURES) scripts/integration_compare.py FORCE
	python3 scripts/integration_compare.py $(TIMING_FIGURES) --signoff $(SIGNOFF_REPORT) \
		--modes "$(HANDOFF_MODES)" --corners "$(TIMING_CORNERS)" -o $@ || { rm -f $@; exit 1; }
