ifndef PNR
include tools/tools.mk
endif

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_OUT ?= build/flow
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
OPENROAD ?= openroad -exit -no_init -no_splash -threads $(THREADS)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PYTHON ?= python3

# settings and steps that only the place-and-route tool in use knows
FLOW_HOOKS ?= tools/hooks

export FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_OUT FLOW_HOOKS

FLOW_SCRIPTS = flow/platform.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)
TIMING_SCRIPTS = flow/report_timing.tcl

# shift-mode figures of a routed database on its stage's extraction, added to the stage's route summary
# by a session a corner: $(call shift_timing,DATABASE,SPEF,REPORT_PREFIX,LOG_PREFIX)
SHIFT_SCRIPTS = flow/report_shift.tcl $(FLOW_SHIFT_SDC)

define shift_timing
	for corner in SS FF; do \
	  SHIFT_DB=$(1) SHIFT_SPEF=$(2) SHIFT_PREFIX=$(3) SHIFT_CORNER=$$corner $(PNR_RUN) flow/report_shift.tcl \
	    > $(4)_$$corner.log 2>&1 || { tail -20 $(4)_$$corner.log; exit 1; }; \
	  grep '^shift:' $(4)_$$corner.log; \
	done
endef

# stages
# a stage runs the rule's first prerequisite, or the script named as the second argument
define stage
	$(PNR_RUN) $(if $(2),$(2),$<) > $(FLOW_OUT)/$(1).log 2>&1 || (tail -20 $(FLOW_OUT)/$(1).log; false)
endef

$(FLOW_OUT)/floorplan.odb: flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_NETLIST) $(FLOW_SDC)
	@mkdir -p $(FLOW_OUT)
	$(call stage,floorplan)

$(FLOW_OUT)/scan.odb: flow/scan.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/floorplan.odb
	$(call stage,scan)

$(FLOW_OUT)/place_global.odb: flow/place_global.tcl $(FLOW_SCRIPTS) $(FLOW_OUT)/scan.odb
	$(call stage,place_global)

$(FLOW_OUT)/placed.odb: flow/place_detail.tcl $(FLOW_SCRIPTS) $(TIMING_SCRIPTS) $(FLOW_OUT)/place_global.odb
	$(call stage,place_detail)

$(FLOW_OUT)/cts.odb: flow/cts.tcl $(FLOW_SCRIPTS) $(TIMING_SCRIPTS) $(FLOW_OUT)/placed.odb
	$(call stage,cts)

$(FLOW_OUT)/cts_shift.odb: flow/hold_shift.tcl $(FLOW_SCRIPTS) $(TIMING_SCRIPTS) $(FLOW_SHIFT_SDC) $(FLOW_OUT)/cts.odb
	$(call stage,hold_shift)

$(FLOW_OUT)/route_global.odb: flow/route_global.tcl $(FLOW_SCRIPTS) $(TIMING_SCRIPTS) $(FLOW_OUT)/cts_shift.odb
	$(call stage,route_global)

$(FLOW_OUT)/routed.odb: flow/route_detail.tcl $(FLOW_SCRIPTS) $(TIMING_SCRIPTS) $(SHIFT_SCRIPTS) $(FLOW_OUT)/route_global.odb
	$(call stage,route_detail)
	$(call shift_timing,$(FLOW_OUT)/routed.odb,$(FLOW_OUT)/routed.spef,$(FLOW_OUT)/reports/routed,$(FLOW_OUT)/route_shift)

# the final DEF names flattened instances as OpenROAD does, so that parasitics written from it read back
$(FLOW_OUT)/final.odb: flow/eco.tcl flow/hold_shift_routed.tcl flow/slew.tcl flow/def_names.py $(FLOW_SCRIPTS) $(TIMING_SCRIPTS) \
                       $(FLOW_SHIFT_SDC) $(FLOW_OUT)/routed.odb
	$(call stage,eco)
	$(call stage,hold_shift_routed,flow/hold_shift_routed.tcl)
	$(call stage,slew,flow/slew.tcl)
	$(PYTHON) flow/def_names.py $(FLOW_OUT)/final.def $(FLOW_OUT)/final_named.def
	mv $(FLOW_OUT)/final_named.def $(FLOW_OUT)/final.def

$(FLOW_OUT)/reports/final.route.rpt: flow/report_final.tcl $(FLOW_SCRIPTS) $(TIMING_SCRIPTS) $(SHIFT_SCRIPTS) $(FLOW_OUT)/final.odb
	$(call stage,report_final)
	$(call shift_timing,$(FLOW_OUT)/final.odb,$(FLOW_OUT)/final.spef,$(FLOW_OUT)/reports/final,$(FLOW_OUT)/report_shift)

# GDS: the final DEF streamed by KLayout with the kit's cell layouts; the fakeram macros have none
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEF = $(KIT)/lef
FLOW_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x32.lef
FLOW_GDS = $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_OUT)/final.gds: flow/gds.py $(FLOW_OUT)/final.odb
	$(KLAYOUT_PYTHON) flow/gds.py $(KIT)/KLayout/asap7.lyt $(FLOW_OUT)/final.def $@ 'fakeram.*' \
	  --lef $(FLOW_LEFS) --gds $(FLOW_GDS) > $(FLOW_OUT)/gds.log 2>&1 || (cat $(FLOW_OUT)/gds.log; false)
	@cat $(FLOW_OUT)/gds.log

include flow/views.mk

# floorplan and scan targets, and the bad layout that the check must refuse
FLOOR_CHECKS = outline utilization keep-outs macros pins "scan chains" layers

check-floorplan: $(FLOW_OUT)/placed.odb
	$(PYTHON) scripts/check_floorplan.py $(FLOW_OUT)/floorplan.def $(FLOW_OUT)/placed.def flow $(FLOW_LEFS)

check-floorplan-case:
	@mkdir -p $(FLOW_OUT)
	@if $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad.def tests/cases/floorplan_bad.def flow $(FLOW_LEFS) \
	  > $(FLOW_OUT)/floorplan_bad.log; then echo "the floorplan check passed a bad layout"; exit 1; fi
	@for check in $(FLOOR_CHECKS); do grep -q "^FAIL $$check:" $(FLOW_OUT)/floorplan_bad.log \
	  || { echo "the floorplan check missed the bad $$check"; exit 1; }; done
	@echo "the floorplan check refused the bad layout on every target"

# static drop with the bumps as sources, the project's own estimate beside the sign-off analysis
$(FLOW_OUT)/reports/ir.rpt: flow/ir_drop.tcl flow/bumps.py $(FLOW_SCRIPTS) $(FLOW_OUT)/final.odb
	$(PYTHON) flow/bumps.py $(FLOW_OUT)/final.def --vsrc VDD 0.7 > $(FLOW_OUT)/VDD.vsrc
	$(PYTHON) flow/bumps.py $(FLOW_OUT)/final.def --vsrc VSS 0 > $(FLOW_OUT)/VSS.vsrc
	$(call stage,ir_drop)

ir: $(FLOW_OUT)/reports/ir.rpt

# the power sources of the sign-off configuration lie on the M9 straps of this floorplan
check-bumps: $(FLOW_OUT)/floorplan.odb
	$(PYTHON) flow/bumps.py $(FLOW_OUT)/floorplan.def > $(FLOW_OUT)/bumps.toml
	sed -n '/^\[power\]/,$$p' signoff/suriname_tm.toml | diff -q $(FLOW_OUT)/bumps.toml - > /dev/null \
	  || { echo "signoff/suriname_tm.toml: the power sources differ from flow/bumps.py on this floorplan"; exit 1; }

# routed results against the open items of sign-off, and the bad report that the check must refuse
check-flow: $(FLOW_OUT)/reports/final.route.rpt
	$(PYTHON) flow/check_flow.py $(FLOW_OUT)/reports/route_global.route.rpt $(FLOW_OUT)/reports/final.route.rpt signoff/pending

# bad cases: rows of the whole check, of another mode, level or item, with a better figure, over several
# items or without a figure; the ECO route's figures far past its rows in signoff/pending; and a shift-mode
# hold miss alone
FLOW_FIGURES = setup hold shift_setup shift_hold router unrouted overflow
FLOW_REFUSALS = "no open item lists it" "worse than" "also takes in" "records no figure"

check-flow-case:
	@mkdir -p $(FLOW_OUT)
	@if $(PYTHON) flow/check_flow.py tests/cases/flow_bad.global.rpt tests/cases/flow_bad.route.rpt tests/cases/flow_bad.pending \
	  > $(FLOW_OUT)/flow_bad.log; then echo "the flow check passed a bad report"; exit 1; fi
	@for check in $(FLOW_FIGURES); do grep -q "^FAIL $$check:" $(FLOW_OUT)/flow_bad.log \
	  || { echo "the flow check missed the bad $$check"; exit 1; }; done
	@for reason in $(FLOW_REFUSALS); do grep -q "^FAIL .*$$reason" $(FLOW_OUT)/flow_bad.log \
	  || { echo "the flow check gave no refusal for a row that it must not take: $$reason"; exit 1; }; done
	@if $(PYTHON) flow/check_flow.py --design suriname_tm_eco --without overflow tests/cases/flow_bad_eco.route.rpt signoff/pending \
	  > $(FLOW_OUT)/flow_bad_eco.log; then echo "the flow check passed a bad ECO report"; exit 1; fi
	@for check in setup hold router unrouted; do grep -q "^FAIL $$check:" $(FLOW_OUT)/flow_bad_eco.log \
	  || { echo "the flow check missed the bad ECO $$check"; exit 1; }; done
	@if $(PYTHON) flow/check_flow.py --without overflow tests/cases/flow_bad_shift.route.rpt signoff/pending \
	  > $(FLOW_OUT)/flow_bad_shift.log; then echo "the flow check passed a shift-mode hold miss"; exit 1; fi
	@grep -q "^FAIL shift_hold:" $(FLOW_OUT)/flow_bad_shift.log && ! grep "^FAIL" $(FLOW_OUT)/flow_bad_shift.log | grep -qv "^FAIL shift_hold:" \
	  || { echo "the flow check did not refuse the shift-mode hold miss alone"; exit 1; }
	@echo "the flow check refused the bad reports on every figure"

# layout pictures
$(FLOW_OUT)/placed.png: flow/picture.tcl $(FLOW_OUT)/placed.odb
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_OUT)/placed.def FLOW_IMAGE=$@ $(OPENROAD) $< > $(FLOW_OUT)/picture.log 2>&1

$(FLOW_OUT)/final.png: flow/picture.tcl $(FLOW_OUT)/final.odb
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_OUT)/final.def FLOW_IMAGE=$@ $(OPENROAD) $< > $(FLOW_OUT)/picture_final.log 2>&1

# the small picture: macro outlines over the cells, with the use of M6 and M7 shaded
$(FLOW_OUT)/buses.png: flow/picture_buses.py $(FLOW_OUT)/final.odb
	$(PYTHON) flow/picture_buses.py $(FLOW_OUT)/final.def $@ --lef $(FLOW_LEFS)

picture: $(FLOW_OUT)/placed.png $(FLOW_OUT)/final.png $(FLOW_OUT)/buses.png

floorplan: $(FLOW_OUT)/floorplan.odb
scan: $(FLOW_OUT)/scan.odb
place_global: $(FLOW_OUT)/place_global.odb
place: $(FLOW_OUT)/placed.odb
cts: $(FLOW_OUT)/cts_shift.odb
route_global: $(FLOW_OUT)/route_global.odb
route: $(FLOW_OUT)/routed.odb
eco: $(FLOW_OUT)/final.odb
gds: $(FLOW_OUT)/final.gds
layout: gds views $(FLOW_OUT)/reports/final.route.rpt

# CI runs the whole flow to the final routed database and holds it to the open items
ci-flow: check-flow-case check-floorplan-case check-floorplan check-bumps check-flow

# sign-off rebuilds every stage from the committed sources, the netlist included; SIGNOFF_FLAGS=--record
# renews the figures in runs/signoff.csv after a change that moves them
SIGNOFF_OUT ?= build/signoff/suriname_tm

# both levels: the base to GDS; then the base's sign-off and own checks while the ECO level is built on
# the base's final database (its log in $(ECO_OUT).layout.log); then the ECO level's sign-off and own
# checks. The two sign-off runs go one after the other: in r23, run side by side with their audits, they
# took more than the machine's memory and one was ended for it
signoff:
	rm -rf $(FLOW_OUT) $(SYNTH_NETLIST) $(ECO_OUT) $(ECO_OUT).layout.log
	$(MAKE) layout check-bumps
	status=0; \
	$(MAKE) --no-print-directory eco-layout > $(ECO_OUT).layout.log 2>&1 & eco=$$!; \
	$(SIGNOFF) run signoff/suriname_tm.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json || status=1; \
	$(MAKE) check-views check-views-case || status=1; \
	wait $$eco || status=1; \
	echo "== ECO level layout ($(ECO_OUT).layout.log)"; cat $(ECO_OUT).layout.log; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) check-views LEVEL=suriname_tm_eco LEVEL_OUT=$(ECO_OUT) || status=1; \
	exit $$status

.PHONY: floorplan scan place_global place cts route_global route eco gds views layout picture signoff \
        ir check-floorplan check-floorplan-case check-bumps check-flow check-flow-case ci-flow
