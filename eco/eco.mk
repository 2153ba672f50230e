eco_default_goal := $(.DEFAULT_GOAL)

# late change: the frozen sources stay as they are, and the patches of eco/ go to copies
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PARTS = rtl model tb
ECO_COPIES = $(ECO_PARTS) tests
ECO_PATCHES = $(wildcard $(addprefix eco/,$(addsuffix .patch,$(ECO_PARTS))))
ECO_STAMP = $(ECO_SRC)/patched

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_SOURCES = $(ECO_SRC)/tb/tb_suriname_tm.sv
ECO_BENCH_MACROS = $(addprefix $(ECO_SRC)/tb/models/,fakeram_256x64.sv fakeram7_256x32.sv)
ECO_BENCH_RUNS ?= $(BENCH_RUNS) link_parity link_flags link_resets

# a hunk that needs fuzz fails, so that a patch never lands on moved lines
$(ECO_STAMP): $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.py tb/*.sv tb/models/*.sv tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_COPIES) $(ECO_SRC)/
	for part in $(ECO_PARTS); do \
	  if [ -f eco/$$part.patch ]; then \
	    echo "applying eco/$$part.patch"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/$$part.patch || exit 1; \
	  fi; \
	done
	touch $@

$(ECO_RTL_FILES) $(ECO_BENCH_SOURCES) $(ECO_BENCH_MACROS): $(ECO_STAMP) ;

eco-src: $(ECO_STAMP)

# the patched model must write every case of the frozen model unchanged; the copy of tests/ holds the
# model traces that the cases play
eco-cases: $(ECO_STAMP)
	rm -rf $(ECO_DIR)/cases
	mkdir -p $(ECO_DIR)/cases/frozen $(ECO_DIR)/cases/patched
	$(PYTHON) -B model/cases.py $(ECO_DIR)/cases/frozen > $(ECO_DIR)/cases/frozen.log
	$(PYTHON) -B $(ECO_SRC)/model/cases.py $(ECO_DIR)/cases/patched > $(ECO_DIR)/cases/patched.log
	@status=0; count=0; \
	for file in $(ECO_DIR)/cases/frozen/*; do \
	  count=$$((count + 1)); \
	  cmp -s $$file $(ECO_DIR)/cases/patched/$${file##*/} || { echo "case differs: $${file##*/}"; status=1; }; \
	done; \
	[ $$count -gt 0 ] || { echo "no case written"; status=1; }; \
	[ $$status -eq 0 ] && echo "$$count case files the same"; \
	exit $$status

# bench on the patched RTL
ECO_BENCH_DIR = $(ECO_DIR)/bench
ECO_BENCH_BINARY = $(ECO_BENCH_DIR)/obj/$(BENCH_TOP)
ECO_CASES = $(ECO_DIR)/cases/patched

# the bench rule of the base level has no way to pass +cases, so only its build is called and the
# runs are looped here, with the same pass rule: the last line of each log that is not the
# simulator's own is BENCH PASS
eco-bench: eco-cases
	$(MAKE) --no-print-directory $(ECO_BENCH_BINARY) BENCH_RTL="$(ECO_RTL_FILES)" BENCH_DIR=$(ECO_BENCH_DIR) \
	  BENCH_SOURCES="$(ECO_BENCH_SOURCES)" BENCH_MACROS="$(ECO_BENCH_MACROS)"
	@status=0; \
	for run in $(ECO_BENCH_RUNS); do \
	  start=$$(date +%s%N); \
	  $(ECO_BENCH_BINARY) +test=$$run +cases=$(ECO_CASES) +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH_DIR)/$$run.log 2>&1; \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(ECO_BENCH_DIR)/$$run.log | tail -1); \
	  cycles=$$(sed -n 's/^FIGURE cycles //p' $(ECO_BENCH_DIR)/$$run.log); \
	  printf '%-18s %-12s %8s cycles %6s ms\n' "$$run" "$$last" "$$cycles" "$$took"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

.PHONY: eco-src eco-cases eco-bench

.DEFAULT_GOAL := $(eco_default_goal)
