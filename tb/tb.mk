tb_default_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3

# directed cases, written by the reference model
CASE_SOURCES = model/traffic_manager.py model/program.py model/cases.py

cases: $(CASE_SOURCES)
	$(PYTHON) -B model/cases.py tests/cases

# testbench
BENCH_TOP = tb_suriname_tm
BENCH_DIR ?= build/tb
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.833
BENCH_RUNS ?= workload core_reset fabric_reset quotas calendar ecc ahb bad_ids collisions quota_hog quota_held quota_move
BENCH_RTL ?= $(if $(RTL_FILES),$(RTL_FILES),$(wildcard rtl/*.sv))
BENCH_MACROS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
BENCH_KIT_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_SOURCES = tb/tb_suriname_tm.sv
BENCH_BINARY = $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_DEFINES ?=
# RTL builds check the credit block's internal sums; a netlist build sets this empty
BENCH_PROBES ?= +define+BENCH_PROBES

# the simulator's Verilator-compatible front end when the tools name one
BENCH_VERILATOR ?= verilator

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) tb/credit_probe.svh
	@mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_DEFINES) $(BENCH_PROBES) -Itb \
	  $(BENCH_RTL) $(BENCH_MACROS) $(addprefix -v ,$(BENCH_KIT_CELLS)) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/build.log | head -20; exit 1; }

# every run from the project's root, passing when its last own line is BENCH PASS
bench: $(BENCH_BINARY)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(BENCH_DIR)/$$run.log); \
	  printf '%-18s %-12s %8s cycles %6s ms\n' "$$run" "$$last" "$$cycles" "$$took"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# the block and the bench at 16 clients, on the cases written for that size
BENCH_16_DIR ?= build/tb16
BENCH_16_RUNS ?= quota_hog_16 quota_held_16 quota_move_16

bench-16:
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH_16_DIR) BENCH_DEFINES=+define+BENCH_CLIENTS=16 \
	  BENCH_RUNS="$(BENCH_16_RUNS)"

# RTL only: these runs force the first stage of the core reset synchronizer, a flop that a gate
# netlist does not have by that name, so they stay out of the bench of the design description.
# The build fails when the flop is missing.
BENCH_RESET_DIR ?= build/tb-reset
BENCH_RESET_RUNS ?= reset_release reset_release_held

bench-reset:
	$(MAKE) --no-print-directory bench BENCH_DIR=$(BENCH_RESET_DIR) BENCH_DEFINES=+define+BENCH_RESET_HOLD \
	  BENCH_RUNS="$(BENCH_RESET_RUNS)"

.PHONY: cases bench bench-16 bench-reset

.DEFAULT_GOAL := $(tb_default_goal)
