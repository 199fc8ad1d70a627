NETSIM_SIMULATOR ?= poppy
NETSIM_SEED ?= 1
NETSIM_THREADS ?= 3

# netsim_files(file list, sources)
netsim_files = mkdir -p $(dir $(1)) && printf '%s\n' +define+FUNCTIONAL +incdir+tests/netlist $(2) > $(1)

# netsim_run(top, file list, log, plusargs): cells without delays or timing checks
netsim_run = $(NETSIM_SIMULATOR) sim -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) \
	-f $(2) --top $(1) --seed $(NETSIM_SEED) $(4) > $(3) 2>&1
