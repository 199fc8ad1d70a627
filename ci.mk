# continuous integration: function checks, the flow at full size, early sign-off, equivalence
CI_OUT := build/ci
CI_JOBS ?= 6
LEVELS := prach_branch prach_top

.PHONY: ci ci-model ci-function ci-flow ci-early ci-equivalence

ci: ci-model ci-function ci-flow ci-early ci-equivalence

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
