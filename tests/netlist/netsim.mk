include tools/netsim.mk

LEVEL ?= prach_branch
NETLIST ?= build/$(LEVEL)/place.v
PARTITION_NETLIST ?= build/prach_branch/place.v
TOP_NETLIST ?= $(if $(filter prach_top,$(LEVEL)),$(NETLIST),build/prach_top/place.v)
NETSIM_DIR ?= build/netsim

NETSIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETSIM_MODELS := \
  $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
NETSIM_RTL := rtl/prach_pkg.sv $(sort $(filter-out rtl/prach_pkg.sv,$(wildcard rtl/*.sv)))

# faults for the failing runs, such as SHIFT_FAULT='+swap_a=3 +swap_b=12', XCHECK_FAULT=+no_reset,
# BIST_FAULT='+fault_bank=9 +expect_fail_bank=4', BIST_FAULT=+force_bist_read, CAPTURE_FAULT=+single_event or
# CAPTURE_FAULT=+gates_open
SHIFT_FAULT ?=
XCHECK_FAULT ?=
BIST_FAULT ?= +fault_bank=9
# a stuck cell in a bank of the top, whose read data reach the compare through a clock gate
BIST_TOP_FAULT ?= +fault_bank=19
CAPTURE_FAULT ?=

# a run passes on a clean exit whose log carries the verdict line
netsim_verdict = status=$$?; grep -E '^(XCHECK|BIST|CAPTURE) (PASS|FAIL)' $(1) | tail -1; \
	[ $$status = 0 ] && grep -qx '$(2) PASS' $(1)

.PHONY: scan-description netsim-shift netsim-xcheck netsim-bist netsim-bist-rtl netsim-capture netsim-all FORCE

# scan description, remade on every call because NETLIST may name another file for the same level
SCAN_DESCRIPTION := build/$(LEVEL)/scan.json
SCAN_PARTITION := $(if $(filter prach_top,$(LEVEL)),--partition $(PARTITION_NETLIST))

scan-description: $(SCAN_DESCRIPTION)

$(SCAN_DESCRIPTION): FORCE
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	python3 scripts/scan_description.py $(NETLIST) $(SCAN_PARTITION) -o $@

# scan shift through every chain
SHIFT_DIR := $(NETSIM_DIR)/shift_$(LEVEL)
SHIFT_BENCH := $(if $(filter prach_top,$(LEVEL)),shift_top_tb,shift_branch_tb)
SHIFT_SOURCES := $(NETSIM_MODELS) $(if $(filter prach_top,$(LEVEL)),$(PARTITION_NETLIST)) $(NETLIST) \
	tests/netlist/$(SHIFT_BENCH).sv
SHIFT_ARGUMENTS = +shifts=$$(python3 tests/netlist/check_shift.py $(SCAN_DESCRIPTION) - --shifts) \
	+stream=$(SHIFT_DIR)/shift.stream $(SHIFT_FAULT)

netsim-shift: $(SCAN_DESCRIPTION)
	$(call netsim_files,$(SHIFT_DIR)/shift.f,$(SHIFT_SOURCES))
	$(call netsim_run,$(SHIFT_BENCH),$(SHIFT_DIR)/shift.f,$(SHIFT_DIR)/shift.log,$(SHIFT_ARGUMENTS)) \
		|| { tail -20 $(SHIFT_DIR)/shift.log; exit 1; }
	python3 tests/netlist/check_shift.py $(SCAN_DESCRIPTION) $(SHIFT_DIR)/shift.stream > $(SHIFT_DIR)/shift.report; \
		status=$$?; tail -24 $(SHIFT_DIR)/shift.report; test $$status = 0

# control outputs known after reset, on the top with its partitions
XCHECK_DIR := $(NETSIM_DIR)/xcheck_$(basename $(notdir $(TOP_NETLIST)))
XCHECK_SOURCES := $(NETSIM_MODELS) $(PARTITION_NETLIST) $(TOP_NETLIST) tests/netlist/xcheck_tb.sv

netsim-xcheck:
	$(call netsim_files,$(XCHECK_DIR)/xcheck.f,$(XCHECK_SOURCES))
	$(call netsim_run,xcheck_tb,$(XCHECK_DIR)/xcheck.f,$(XCHECK_DIR)/xcheck.log,$(XCHECK_FAULT)); \
		$(call netsim_verdict,$(XCHECK_DIR)/xcheck.log,XCHECK) \
		|| { grep -m 8 -E 'xcheck: .* in cycle' $(XCHECK_DIR)/xcheck.log; exit 1; }

# every bank passes, then a stuck cell in one bank sets exactly that bank's fail bit
BIST_DIR := $(NETSIM_DIR)/bist_$(basename $(notdir $(TOP_NETLIST)))
BIST_SOURCES := $(NETSIM_MODELS) $(PARTITION_NETLIST) $(TOP_NETLIST) tests/netlist/sram_pin_check.sv \
	tests/netlist/bist_tb.sv
BIST_RTL_SOURCES := $(NETSIM_MODELS) $(NETSIM_RTL) tests/netlist/sram_pin_check.sv tests/netlist/bist_tb.sv

define bist_runs
	$(call netsim_files,$(1)/bist.f,$(2))
	$(call netsim_run,bist_tb,$(1)/bist.f,$(1)/clean.log,); \
		$(call netsim_verdict,$(1)/clean.log,BIST) || { tail -20 $(1)/clean.log; exit 1; }
	$(call netsim_run,bist_tb,$(1)/bist.f,$(1)/fault.log,$(BIST_FAULT)); \
		$(call netsim_verdict,$(1)/fault.log,BIST) || { tail -20 $(1)/fault.log; exit 1; }
	$(call netsim_run,bist_tb,$(1)/bist.f,$(1)/top_fault.log,$(BIST_TOP_FAULT)); \
		$(call netsim_verdict,$(1)/top_fault.log,BIST) || { tail -20 $(1)/top_fault.log; exit 1; }
	@grep -h '^bist: after\|^sram check: bank' $(1)/clean.log $(1)/fault.log $(1)/top_fault.log
endef

netsim-bist:
	$(call bist_runs,$(BIST_DIR),$(BIST_SOURCES))

netsim-bist-rtl:
	$(call bist_runs,$(NETSIM_DIR)/bist_rtl,$(BIST_RTL_SOURCES))

# capture as five ordered events: a partition register takes the new value of the top register before it
CAPTURE_DIR := $(NETSIM_DIR)/capture_$(basename $(notdir $(TOP_NETLIST)))
CAPTURE_TOP_SCAN ?= build/prach_top/scan.json
CAPTURE_PARTITION_SCAN ?= build/prach_branch/scan.json
CAPTURE_SOURCES := $(NETSIM_MODELS) $(PARTITION_NETLIST) $(TOP_NETLIST) tests/netlist/capture_top_tb.sv
CAPTURE_ARGUMENTS = +cells=$(CAPTURE_DIR)/capture.cells $(CAPTURE_FAULT)

netsim-capture:
	python3 scripts/scan_description.py $(PARTITION_NETLIST) -o $(CAPTURE_PARTITION_SCAN)
	python3 scripts/scan_description.py $(TOP_NETLIST) --partition $(PARTITION_NETLIST) -o $(CAPTURE_TOP_SCAN)
	$(call netsim_files,$(CAPTURE_DIR)/capture.f,$(CAPTURE_SOURCES))
	python3 tests/netlist/capture_cells.py $(CAPTURE_TOP_SCAN) $(CAPTURE_PARTITION_SCAN) -o $(CAPTURE_DIR)/capture.cells
	$(call netsim_run,capture_top_tb,$(CAPTURE_DIR)/capture.f,$(CAPTURE_DIR)/capture.log,$(CAPTURE_ARGUMENTS)); \
		$(call netsim_verdict,$(CAPTURE_DIR)/capture.log,CAPTURE); status=$$?; \
		grep -E '^capture: (event|u_branch|u_correlation|branch|checked|two)' $(CAPTURE_DIR)/capture.log; exit $$status

# every run goes ahead after a failure, and the target fails if any did
NETSIM_RUNS := "netsim-shift LEVEL=prach_branch" "netsim-shift LEVEL=prach_top" netsim-xcheck netsim-bist \
	netsim-capture

netsim-all:
	@status=0; for run in $(NETSIM_RUNS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$run || status=1; \
	done; exit $$status

FORCE:
