# continuous integration: function checks, the flow at full size, early sign-off, equivalence
CI_OUT := build/ci
CI_JOBS ?= 6
LEVELS := prach_branch prach_top

.PHONY: ci ci-model ci-function ci-bench-extra ci-flow ci-early ci-equivalence

ci: ci-model ci-function ci-bench-extra ci-flow ci-early ci-equivalence

ci-model:
	python3 model/check_model.py

# the two levels' function checks run side by side
ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/prach_branch.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/prach_branch_function > $(CI_OUT)/prach_branch_function.txt 2>&1 & branch=$$!; \
	signoff run signoff/prach_top.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/prach_top_function > $(CI_OUT)/prach_top_function.txt 2>&1 & top=$$!; \
	wait $$branch; first=$$?; wait $$top; second=$$?; \
	cat $(CI_OUT)/prach_branch_function.txt $(CI_OUT)/prach_top_function.txt; \
	test $$first -eq 0 -a $$second -eq 0

# the testbench runs that sign-off's bench leaves out, in the four-state simulator
ci-bench-extra:
	$(MAKE) -f tools/sim.mk four-state-extra -j 2

# the partition first, because the top is placed with its routed views
ci-flow:
	$(MAKE) LEVEL=prach_branch final abstract check
	tclsh scripts/flow_gate.tcl prach_branch final
	$(MAKE) LEVEL=prach_top final check
	tclsh scripts/flow_gate.tcl prach_top final

ci-early:
	@mkdir -p $(CI_OUT)
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --early build/$$level/place.def \
			--out $(CI_OUT)/$${level}_early || exit 1; \
	done

ci-equivalence:
	$(MAKE) LEVEL=prach_branch equivalence
	$(MAKE) LEVEL=prach_top equivalence

# the README's picture, from the top's routed design
.PHONY: figure
figure:
	@mkdir -p doc/figures
	DEF=build/prach_top/final.def BLOCK_LEFS=build/prach_branch/prach_branch.lef RESOLUTION=2.5 \
		IMAGE=doc/figures/prach_top.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash scripts/figure.tcl > build/figure.log 2>&1

# pictures of a release's layouts: the cells, macros and signal routes without the supply nets, and
# the workload's power density from sign-off's power of each instance
RELEASE ?= 1.4
FIGURE_RUN ?= release run
FIGURE_BUILD ?= build
BRANCH_DEF ?= $(FIGURE_BUILD)/prach_branch/final.def
BRANCH_POWER ?= $(FIGURE_BUILD)/signoff/prach_branch/power/instances.tsv
TOP_DEF ?= $(FIGURE_BUILD)/prach_top/final.def
TOP_POWER ?= $(FIGURE_BUILD)/signoff/prach_top/power/instances.tsv
BRANCH_LEF ?= $(FIGURE_BUILD)/prach_branch/prach_branch.lef
.PHONY: figures
figures:
	@mkdir -p doc/figures $(FIGURE_BUILD)
	LEVEL=prach_branch DEF=$(BRANCH_DEF) IMAGE=doc/figures/signal_prach_branch_$(RELEASE).png RESOLUTION=1.6 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/lib/picture_signal.tcl \
		> $(FIGURE_BUILD)/figures.log 2>&1
	LEVEL=prach_top DEF=$(TOP_DEF) BLOCK_LEF=$(BRANCH_LEF) IMAGE=doc/figures/signal_prach_top_$(RELEASE).png \
		RESOLUTION=2.6 QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/lib/picture_signal.tcl \
		>> $(FIGURE_BUILD)/figures.log 2>&1
	python3 scripts/power_map.py $(BRANCH_DEF) $(BRANCH_POWER) doc/figures/power_prach_branch_$(RELEASE).png \
		--scale 40 --title "prach_branch release $(RELEASE), $(FIGURE_RUN), steady workload window"
	python3 scripts/power_map.py $(TOP_DEF) $(TOP_POWER) doc/figures/power_prach_top_$(RELEASE).png --scale 25 \
		--lef $(BRANCH_LEF) --block prach_branch=$(BRANCH_DEF):$(BRANCH_POWER) \
		--title "prach_top release $(RELEASE), $(FIGURE_RUN), steady workload window"
