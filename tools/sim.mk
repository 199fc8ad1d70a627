# targets: sim-build, sim-RUN, sim-all (Verilator); poppy-RUN, poppy-random-RUN, poppy-all (also four-state-all), four-state-extra

BUILD ?= build
SIM_DIR ?= $(BUILD)/sim
SIM_SEED ?= 1
SIM_THREADS ?= 3
SIM_PERIOD_NS ?= 7.84

SIM_RUNS := workload fullscale edges replays resets_core resets_domains resets_sweep control capture bist records \
  bist_skew bist_capture

# runs that sign-off's bench leaves out, to keep within its twelve runs and 40 seconds
EXTRA_RUNS := bist_skew bist_capture

SIM_RTL ?= rtl/prach_pkg.sv $(sort $(filter-out rtl/prach_pkg.sv,$(wildcard rtl/*.sv)))
SIM_TB := tb/prach_model_pkg.sv tb/prach_tb.sv tb/prach_probes.sv
SIM_TB_DEPS := $(SIM_TB)

SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM := \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Verilator can't read the kit's primitive tables, so it gets the two cells from tb/
SIM_MODELS := $(SIM_SRAM) $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
VERILATOR_MODELS := $(SIM_SRAM) tb/kit_cells.sv

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module prach_tb +define+FUNCTIONAL --timescale 1ns/1ps

POPPY ?= poppy

# a run passes on a clean exit with BENCH PASS as its own last line, before the closing report
sim_verdict = status=$$?; grep -v '^- ' $(1) | tail -1; \
  [ $$status = 0 ] && grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS'

$(SIM_DIR)/files.f: $(SIM_RTL) $(SIM_TB_DEPS)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(SIM_RTL) $(SIM_TB) > $@

$(SIM_DIR)/verilator/Vprach_tb: $(SIM_RTL) $(SIM_TB_DEPS)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(SIM_DIR)/verilator $(VERILATOR_MODELS) $(SIM_RTL) $(SIM_TB) \
	  > $(SIM_DIR)/verilator/build.log 2>&1 || (tail -40 $(SIM_DIR)/verilator/build.log; exit 1)

.PHONY: sim-build sim-all poppy-all four-state-all four-state-extra $(addprefix sim-,$(SIM_RUNS)) $(addprefix poppy-,$(SIM_RUNS)) \
  $(addprefix poppy-random-,$(SIM_RUNS))

sim-build: $(SIM_DIR)/verilator/Vprach_tb

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_DIR)/verilator/Vprach_tb
	$(SIM_DIR)/verilator/Vprach_tb +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/$*.log 2>&1; $(call sim_verdict,$(SIM_DIR)/$*.log)

sim-all: $(addprefix sim-,$(SIM_RUNS))

$(addprefix poppy-,$(SIM_RUNS)): poppy-%: $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f --top prach_tb --seed $(SIM_SEED) \
	  +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/poppy-$*.log 2>&1; $(call sim_verdict,$(SIM_DIR)/poppy-$*.log)

$(addprefix poppy-random-,$(SIM_RUNS)): poppy-random-%: $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f --top prach_tb --seed $(SIM_SEED) \
	  --two-state=random:$(SIM_SEED) --two-state-module prach_top \
	  +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) \
	  > $(SIM_DIR)/poppy-random-$*.log 2>&1; $(call sim_verdict,$(SIM_DIR)/poppy-random-$*.log)

poppy-all: $(addprefix poppy-,$(SIM_RUNS)) $(addprefix poppy-random-,$(SIM_RUNS))

# the four-state runs under names that make files outside tools/ can use
four-state-all: poppy-all

four-state-extra: $(addprefix poppy-,$(EXTRA_RUNS))
