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

# the existing bench runs on the patched RTL
eco-bench: eco-cases
	$(MAKE) --no-print-directory bench BENCH_RTL="$(ECO_RTL_FILES)" BENCH_DIR=$(ECO_DIR)/bench \
	  BENCH_SOURCES="$(ECO_BENCH_SOURCES)" BENCH_MACROS="$(ECO_BENCH_MACROS)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

.PHONY: eco-src eco-cases eco-bench

.DEFAULT_GOAL := $(eco_default_goal)
