# the project's own checks on a level's layout: make check-<name> LEVEL=... [CHECK_STAGE=final]

include tools/checks.mk

TIMER ?= sta
LEVEL ?= prach_branch
CHECK_STAGE ?= place
CHECK_OUT ?= build/checks
CHECK_LAYOUT ?= build/$(LEVEL)/$(CHECK_STAGE).odb
TOP_LAYOUT ?= build/prach_top/$(CHECK_STAGE).odb
BLOCK_LAYOUT ?= build/prach_branch/$(CHECK_STAGE).odb
BLOCK_LIB_DIR ?= build/prach_branch
TAPS ?= build/prach_top/reports/taps.txt
SIGNOFF_OUT ?= build/signoff
CHECK_MODES ?= func bist shift capture
CHECK_CORNERS ?= slow fast
CONSTRAINTS ?= constraints/$(LEVEL)

# netlists and extracted parasitics of the signed-off layout, once they exist; before that the
# placed netlists and parasitics estimated from placement
TOP_NETLIST ?= $(firstword $(wildcard $(SIGNOFF_OUT)/prach_top/layout/final.v) build/prach_top/$(CHECK_STAGE).v)
BLOCK_NETLIST ?= $(firstword $(wildcard $(SIGNOFF_OUT)/prach_branch/layout/final.v) build/prach_branch/$(CHECK_STAGE).v)
extracted = $(wildcard $(SIGNOFF_OUT)/$(1)/parasitics/$(2)*.spef)

# power for the drop. In function it is each level's sign-off run of the workload, instance by
# instance, and in shift a simulation's VCD or SAIF where one exists, else the stated estimate. An
# empty IR_POWER takes the estimate in function too.
IR_POWER_prach_branch_func ?= $(SIGNOFF_OUT)/prach_branch/power/instances.tsv
IR_POWER_prach_top_func ?= $(SIGNOFF_OUT)/prach_top/power/instances.tsv
IR_POWER_prach_branch_shift ?=
IR_POWER_prach_top_shift ?=
IR_ACTIVITY_prach_branch_func ?=
IR_ACTIVITY_prach_top_func ?=
IR_ACTIVITY_prach_branch_shift ?=
IR_ACTIVITY_prach_top_shift ?=
IR_SCOPE ?=

.PHONY: check-holdarea check-tm2 check-channels check-clockslew check-ir-flat check-ir-shift check-flat-timing

check-holdarea:
	@mkdir -p $(CHECK_OUT)
	LAYOUT=$(CHECK_LAYOUT) LEVEL=$(LEVEL) $(call run_check,scripts/hold_area.tcl,$(CHECK_OUT)/holdarea_$(LEVEL).log)

check-tm2:
	@mkdir -p $(CHECK_OUT)
	LAYOUT=$(TOP_LAYOUT) $(call run_check,scripts/tm2_spacing.tcl,$(CHECK_OUT)/tm2.log)

check-channels:
	@mkdir -p $(CHECK_OUT)
	LAYOUT=$(TOP_LAYOUT) BLOCK=prach_branch $(call run_check,scripts/channels.tcl,$(CHECK_OUT)/channels.log)

# every mode and corner runs, and the target fails after them if any failed
check-clockslew:
	@mkdir -p $(CHECK_OUT)/clockslew
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		spef=$$(ls $(SIGNOFF_OUT)/$(LEVEL)/parasitics/$$corner*.spef 2>/dev/null); \
		if [ -z "$$spef" ] && [ "$(CHECK_STAGE)" != place ]; then \
			echo "FAIL clock_slew $$mode $$corner: no sign-off parasitics in $(SIGNOFF_OUT)/$(LEVEL)/parasitics for the $(CHECK_STAGE) layout"; \
			failed=1; continue; \
		fi; \
		LEVEL=$(LEVEL) LAYOUT=$(CHECK_LAYOUT) MODE=$$mode CORNER=$$corner CONSTRAINTS=$(CONSTRAINTS) \
		SPEF=$$spef BLOCK_LIB_DIR=$(BLOCK_LIB_DIR) \
		$(call run_check,scripts/clock_slew.tcl,$(CHECK_OUT)/clockslew/$(LEVEL)_$${mode}_$${corner}.log) || failed=1; \
	done; done; test $$failed -eq 0

ir_failed = { echo "FAIL see $(1)"; exit 1; }

# sources of the partition's own analysis: the crossings of the top's straps over its pins
$(CHECK_OUT)/ir/prach_branch.sources.toml: $(TOP_LAYOUT) scripts/ir_sources.tcl
	@mkdir -p $(CHECK_OUT)/ir
	TOP_LAYOUT=$(TOP_LAYOUT) BLOCK=prach_branch OUT=$(CHECK_OUT)/ir \
		$(call run_check,scripts/ir_sources.tcl,$(CHECK_OUT)/ir/sources.log) || $(call ir_failed,$(CHECK_OUT)/ir/sources.log)

# $(1) mode: the partition fed at the crossings, then the top fed at its taps with each
# partition drawing the partition's power, then the two drops added. The top's drop is always this
# analysis, because the top's sign-off run feeds every TopMetal2 strap along its whole length.
define ir_flat
	python3 scripts/ir_flat.py taps --taps $(TAPS) --level prach_top --out $(CHECK_OUT)/ir
	LEVEL=prach_branch LAYOUT=$(BLOCK_LAYOUT) MODE=$(1) SOURCES=$(CHECK_OUT)/ir OUT=$(CHECK_OUT)/ir/prach_branch_$(1) \
		SPEF=$(firstword $(call extracted,prach_branch,typ*)) INSTANCE_POWER=$(IR_POWER_prach_branch_$(1)) \
		ACTIVITY=$(IR_ACTIVITY_prach_branch_$(1)) ACTIVITY_SCOPE=$(IR_SCOPE) \
		$(call run_check,scripts/ir_analysis.tcl,$(CHECK_OUT)/ir/prach_branch_$(1).log) || $(call ir_failed,$(CHECK_OUT)/ir/prach_branch_$(1).log)
	python3 scripts/ir_flat.py block-power --summary $(CHECK_OUT)/ir/prach_branch_$(1)/summary.txt \
		--crossings $(CHECK_OUT)/ir/crossings.csv --out $(CHECK_OUT)/ir/block_power_$(1).txt
	LEVEL=prach_top LAYOUT=$(TOP_LAYOUT) MODE=$(1) SOURCES=$(CHECK_OUT)/ir OUT=$(CHECK_OUT)/ir/prach_top_$(1) \
		BLOCK_POWER=$(CHECK_OUT)/ir/block_power_$(1).txt BLOCK_LIB_DIR=$(BLOCK_LIB_DIR) \
		SPEF=$(firstword $(call extracted,prach_top,typ*)) INSTANCE_POWER=$(IR_POWER_prach_top_$(1)) \
		ACTIVITY=$(IR_ACTIVITY_prach_top_$(1)) ACTIVITY_SCOPE=$(IR_SCOPE) \
		$(call run_check,scripts/ir_analysis.tcl,$(CHECK_OUT)/ir/prach_top_$(1).log) || $(call ir_failed,$(CHECK_OUT)/ir/prach_top_$(1).log)
	python3 scripts/ir_flat.py combine --mode $(1) \
		--block-summary $(CHECK_OUT)/ir/prach_branch_$(1)/summary.txt --top-summary $(CHECK_OUT)/ir/prach_top_$(1)/summary.txt \
		--top-voltages $(CHECK_OUT)/ir/prach_top_$(1) --crossings $(CHECK_OUT)/ir/crossings.csv \
		--limits signoff/prach_top.limits.toml --plan doc/plan.rst | tee $(CHECK_OUT)/ir/flat_$(1).txt; \
		test "$$(tail -1 $(CHECK_OUT)/ir/flat_$(1).txt)" = PASS
endef

check-ir-flat: $(CHECK_OUT)/ir/prach_branch.sources.toml
	$(call ir_flat,func)

check-ir-shift: $(CHECK_OUT)/ir/prach_branch.sources.toml
	$(call ir_flat,shift)

# each level's parasitics: extracted by sign-off once routed, estimated from placement before
$(CHECK_OUT)/timing/%.estimated.spef: build/%/$(CHECK_STAGE).odb scripts/estimated_spef.tcl
	@mkdir -p $(CHECK_OUT)/timing
	LEVEL=$* LAYOUT=$< SPEF=$@ BLOCK_LIB_DIR=$(BLOCK_LIB_DIR) \
		$(call run_check,scripts/estimated_spef.tcl,$(CHECK_OUT)/timing/$*.spef.log)

flat_spef = $(or $(call extracted,$(1),$(2)),$(CHECK_OUT)/timing/$(1).estimated.spef)
flat_label = $(if $(call extracted,prach_top,$(1)),extracted,estimated from placement)

check-flat-timing: $(foreach corner,$(CHECK_CORNERS),$(call flat_spef,prach_top,$(corner)) $(call flat_spef,prach_branch,$(corner)))
	@mkdir -p $(CHECK_OUT)/timing
	@failed=0; for mode in $(CHECK_MODES); do \
		$(foreach corner,$(CHECK_CORNERS),MODE=$$mode CORNER=$(corner) TOP_NETLIST=$(TOP_NETLIST) BLOCK_NETLIST=$(BLOCK_NETLIST) \
		TOP_SPEF=$(call flat_spef,prach_top,$(corner)) BLOCK_SPEF=$(call flat_spef,prach_branch,$(corner)) \
		PARASITICS="$(call flat_label,$(corner))" PROPAGATED=$(if $(call extracted,prach_top,$(corner)),1,0) CONSTRAINTS=$(CONSTRAINTS) \
		OUT=$(CHECK_OUT)/timing $(TIMER) -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl \
		> $(CHECK_OUT)/timing/$$mode.$(corner).log 2>&1 || failed=1; \
		grep -e '^flat ' -e '^PASS' -e '^FAIL' -e '^Error' $(CHECK_OUT)/timing/$$mode.$(corner).log; \
		grep -q -e '^PASS' -e '^FAIL' $(CHECK_OUT)/timing/$$mode.$(corner).log || \
			{ echo "FAIL flat_timing $$mode $(corner): not run to the end, see $(CHECK_OUT)/timing/$$mode.$(corner).log"; failed=1; };) \
	done; test $$failed -eq 0
