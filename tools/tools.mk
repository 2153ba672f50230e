# an including Makefile keeps its own default goal
tools_default_goal := $(.DEFAULT_GOAL)

# tools
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck
SIGNOFF = signoff
PYTHON ?= python3

THREADS ?= 8
NUM_CLIENTS ?= 80

# design sources
DESIGN ?= design.json
design_field = $(shell $(PYTHON) -c 'import json; v = json.load(open("$(DESIGN)")).get("$(1)") or []; v = [f"{k}={x}" for k, x in v.items()] if isinstance(v, dict) else v; print(v if isinstance(v, str) else " ".join(v))' 2>/dev/null)
TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDE := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)

# slow corner of every flavour, macros last since the first file sets the units
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
SS_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
          $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_256x32.lib

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SLVT_MAX_PCT ?= 35
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "NUM_CLIENTS=$(NUM_CLIENTS)" | cmp -s - $@ || echo "NUM_CLIENTS=$(NUM_CLIENTS)" > $@

$(SYNTH_NETLIST): $(DESIGN) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_DIR)/parameters
	@test -n "$(TOP)" || { echo "no top module in $(DESIGN)"; exit 1; }
	@echo "synthesis of $(TOP), NUM_CLIENTS=$(NUM_CLIENTS), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) NUM_CLIENTS=$(NUM_CLIENTS) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.rpt

synth: $(SYNTH_NETLIST)

# equivalence of the last netlist with the RTL; placed and routed netlists set EQUIV_SCAN=1
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_SCAN ?= 0
EQUIV_WALL_S ?= 3600
# inputs held for the reset at the start of the comparison, as NAME=VALUE words; none by default
EQUIV_RESET ?=

equiv: $(EQUIV_NETLIST)
	@echo "equivalence of $(EQUIV_NETLIST) with the RTL, log in $(EQUIV_DIR)/equiv.log"
	@TOP=$(TOP) NUM_CLIENTS=$(NUM_CLIENTS) THREADS=$(THREADS) LIBS="$(SS_LIBS)" RTL_FILES="$(RTL_FILES)" \
	RTL_INCLUDE="$(RTL_INCLUDE)" RTL_DEFINES="$(RTL_DEFINES)" STAGES=$(SYNTH_DIR)/stages \
	SCAN=$(EQUIV_SCAN) RESET="$(EQUIV_RESET)" WALL_S=$(EQUIV_WALL_S) SYNTH=$(SYNTH) EQUIV=$(EQUIV) PYTHON=$(PYTHON) \
	sh tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_DIR)

FORCE:

.PHONY: synth equiv FORCE

.DEFAULT_GOAL := $(tools_default_goal)
