checks_default_goal := $(.DEFAULT_GOAL)

ifndef SIM
include tools/tools.mk
endif
ifndef four_state_sim
include tools/checks.mk
endif

PYTHON ?= python3
FLOW_OUT ?= build/flow
SYNTH_DIR ?= build/synth
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
export CHECK_THREADS

# inputs default to the final layout, and a missing one stops the check rather than falling back to an earlier stage.
# The netlist of another stage is written from its DEF.
CHECK_DEF ?= $(FLOW_OUT)/final.def
ifeq ($(CHECK_DEF),$(FLOW_OUT)/final.def)
CHECK_NETLIST ?= $(FLOW_OUT)/final.v
else
CHECK_NETLIST ?= $(CHECK_DIR)/$(basename $(notdir $(CHECK_DEF))).v
endif
CHECK_NAME = $(basename $(notdir $(CHECK_NETLIST)))
FLOORPLAN_DEF ?= $(FLOW_OUT)/floorplan.def
SIGNOFF_REPORT ?= build/signoff/suriname_tm/report.json

$(CHECK_DIR)/$(basename $(notdir $(CHECK_DEF))).v: $(CHECK_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< CHECK_NETLIST=$@ $(OPENROAD_CHECK) scripts/write_netlist.tcl > $(@:.v=.netlist.log) 2>&1 \
	  || { tail -5 $(@:.v=.netlist.log); rm -f $@; exit 1; }

# scan shift through every chain
check-scan: $(CHECK_NETLIST)
	bash scripts/scan_shift.sh $< $(CHECK_DIR)/scan_$(CHECK_NAME)

# a flop of chain 3 that captures D while shifting fails the simulation, and two chains crossed fail the trace
check-scan-case: $(CHECK_NETLIST)
	$(PYTHON) -B scripts/netlist_fault.py scan-enable $< $(CHECK_DIR)/fault_scan_enable.v
	@if bash scripts/scan_shift.sh $(CHECK_DIR)/fault_scan_enable.v $(CHECK_DIR)/scan_fault_scan_enable \
	  > $(CHECK_DIR)/scan_fault_scan_enable.log 2>&1; then echo "the scan check passed a cut chain"; exit 1; fi
	@grep -E '^chain  3 .* [1-9][0-9]* wrong' $(CHECK_DIR)/scan_fault_scan_enable.log \
	  || { echo "the scan check missed the cut in chain 3"; exit 1; }
	$(PYTHON) -B scripts/netlist_fault.py chain-swap $< $(CHECK_DIR)/fault_chain_swap.v
	@if bash scripts/scan_shift.sh $(CHECK_DIR)/fault_chain_swap.v $(CHECK_DIR)/scan_fault_chain_swap \
	  > $(CHECK_DIR)/scan_fault_chain_swap.log 2>&1; then echo "the scan check passed crossed chains"; exit 1; fi
	@grep -E '^FAIL chain (2|5) ends on scan_out' $(CHECK_DIR)/scan_fault_chain_swap.log \
	  || { echo "the scan check missed the crossed chains"; exit 1; }
	@echo "the scan check refused both bad netlists"

# four-state reset from X
check-reset-x: $(CHECK_NETLIST)
	bash scripts/reset_xcheck.sh $< $(CHECK_DIR)/xcheck_$(CHECK_NAME) \
	  '$(call four_state_sim,$(CHECK_DIR)/xcheck_$(CHECK_NAME)/files.f,reset_xcheck_tb)'

# the resp_valid register holding its value must show as X
check-reset-x-case: $(CHECK_NETLIST)
	$(PYTHON) -B scripts/netlist_fault.py held-output $< $(CHECK_DIR)/fault_held_output.v
	@if bash scripts/reset_xcheck.sh $(CHECK_DIR)/fault_held_output.v $(CHECK_DIR)/xcheck_fault_held_output \
	  '$(call four_state_sim,$(CHECK_DIR)/xcheck_fault_held_output/files.f,reset_xcheck_tb)' \
	  > $(CHECK_DIR)/xcheck_fault_held_output.log 2>&1; then echo "the reset check passed an unreset output"; exit 1; fi
	@grep -m1 'resp_valid is x' $(CHECK_DIR)/xcheck_fault_held_output.log \
	  || { echo "the reset check missed the unreset resp_valid"; exit 1; }
	@echo "the reset check refused the bad netlist"

# targets that the sign-off command does not measure
check-targets: $(CHECK_DEF)
	$(PYTHON) -B scripts/check_targets.py $(CHECK_DEF) $(FLOORPLAN_DEF) $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.rpt \
	  $(SIGNOFF_REPORT) $(CHECK_DIR)/targets_$(basename $(notdir $(CHECK_DEF)))

# one layout, synthesis result and sign-off report that miss every target
TARGET_CHECKS = utilization "SLVT share in synthesis" "SLVT share in layout" "macro clock" \
                "pin sides and lane order" "macro placement and orientation" "IR note"

check-targets-case: $(CHECK_DEF)
	$(PYTHON) -B scripts/targets_fault.py $(CHECK_DEF) $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.rpt $(CHECK_DIR)/targets_case
	@if $(PYTHON) -B scripts/check_targets.py $(CHECK_DIR)/targets_case/bad.def $(FLOORPLAN_DEF) \
	  $(CHECK_DIR)/targets_case/bad_synth.v $(CHECK_DIR)/targets_case/bad_cells.rpt $(CHECK_DIR)/targets_case/bad_report.json \
	  $(CHECK_DIR)/targets_case > $(CHECK_DIR)/targets_case.log 2>&1; then echo "the target check passed a bad layout"; exit 1; fi
	@cat $(CHECK_DIR)/targets_case.log
	@for check in $(TARGET_CHECKS); do grep -q "^FAIL $$check:" $(CHECK_DIR)/targets_case.log \
	  || { echo "the target check missed the bad $$check"; exit 1; }; done
	@echo "the target check refused the bad layout on every target"

.PHONY: check-scan check-scan-case check-reset-x check-reset-x-case check-targets check-targets-case

.DEFAULT_GOAL := $(checks_default_goal)
