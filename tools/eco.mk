ifndef SYNTH
include tools/tools.mk
endif

# the patched RTL that the ECO level is built from: ECO_RTL_FILES, in the order of design.json
ECO_OUT ?= build/flow_eco
ECO_SYNTH_DIR ?= $(ECO_OUT)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(@D)
	@echo "NUM_CLIENTS=$(NUM_CLIENTS)" | cmp -s - $@ || echo "NUM_CLIENTS=$(NUM_CLIENTS)" > $@

# same script, settings and constraints as the base synthesis
$(ECO_NETLIST): $(DESIGN) $(ECO_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(ECO_SYNTH_DIR)/parameters
	@test -n "$(ECO_RTL_FILES)" || { echo "ECO_RTL_FILES is empty: the patched RTL is not there"; exit 1; }
	@echo "synthesis of the patched $(TOP), NUM_CLIENTS=$(NUM_CLIENTS), log in $(ECO_SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) NUM_CLIENTS=$(NUM_CLIENTS) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	$(SYNTH) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cells.rpt

eco-synth: $(ECO_NETLIST)

# the ECO level's routed netlist against the patched RTL, with scan_en held at 0; the hints are the
# stages of the patched synthesis
eco-equiv: $(ECO_OUT)/final.odb $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIV_NETLIST=$(ECO_OUT)/final.v EQUIV_DIR=$(ECO_OUT)/equiv EQUIV_SCAN=1

# the same on the netlist of the ECO route, before the repair, which CI checks
eco-equiv-routed: $(ECO_OUT)/routed.odb $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIV_NETLIST=$(ECO_OUT)/routed.v EQUIV_DIR=$(ECO_OUT)/equiv_routed EQUIV_SCAN=1

.PHONY: eco-synth eco-equiv eco-equiv-routed
