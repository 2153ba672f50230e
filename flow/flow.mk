ifndef PNR
include tools/tools.mk
endif

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_OUT ?= build/flow
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
OPENROAD ?= openroad -exit -no_init -no_splash -threads $(THREADS)

export FLOW_NETLIST FLOW_SDC FLOW_OUT

FLOW_SCRIPTS = flow/platform.tcl

$(FLOW_OUT)/floorplan.odb: flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_NETLIST) $(FLOW_SDC)
	@mkdir -p $(FLOW_OUT)
	$(PNR_RUN) $< > $(FLOW_OUT)/floorplan.log 2>&1 || (tail -20 $(FLOW_OUT)/floorplan.log; false)

$(FLOW_OUT)/scan.odb: flow/scan.tcl $(FLOW_OUT)/floorplan.odb
	$(PNR_RUN) $< > $(FLOW_OUT)/scan.log 2>&1 || (tail -20 $(FLOW_OUT)/scan.log; false)

$(FLOW_OUT)/place_global.odb: flow/place_global.tcl $(FLOW_OUT)/scan.odb
	$(PNR_RUN) $< > $(FLOW_OUT)/place_global.log 2>&1 || (tail -20 $(FLOW_OUT)/place_global.log; false)

$(FLOW_OUT)/placed.odb: flow/place_detail.tcl flow/report_timing.tcl $(FLOW_OUT)/place_global.odb
	$(PNR_RUN) $< > $(FLOW_OUT)/place_detail.log 2>&1 || (tail -20 $(FLOW_OUT)/place_detail.log; false)

# floorplan and scan targets, and the bad layout that the check must refuse
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram7_256x32.lef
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

# layout picture
$(FLOW_OUT)/placed.png: flow/picture.tcl $(FLOW_OUT)/placed.odb
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_OUT)/placed.def FLOW_IMAGE=$@ $(OPENROAD) $< > $(FLOW_OUT)/picture.log 2>&1

picture: $(FLOW_OUT)/placed.png

$(FLOW_OUT)/cts.odb: flow/cts.tcl flow/report_timing.tcl $(FLOW_OUT)/placed.odb
	$(PNR_RUN) $< > $(FLOW_OUT)/cts.log 2>&1 || (tail -20 $(FLOW_OUT)/cts.log; false)

$(FLOW_OUT)/route_global.odb: flow/route_global.tcl flow/report_timing.tcl $(FLOW_OUT)/cts.odb
	$(PNR_RUN) $< > $(FLOW_OUT)/route_global.log 2>&1 || (tail -20 $(FLOW_OUT)/route_global.log; false)

$(FLOW_OUT)/routed.odb: flow/route_detail.tcl flow/report_timing.tcl $(FLOW_OUT)/route_global.odb
	$(PNR_RUN) $< > $(FLOW_OUT)/route_detail.log 2>&1 || (tail -20 $(FLOW_OUT)/route_detail.log; false)

floorplan: $(FLOW_OUT)/floorplan.odb
scan: $(FLOW_OUT)/scan.odb
place_global: $(FLOW_OUT)/place_global.odb
place: $(FLOW_OUT)/placed.odb
cts: $(FLOW_OUT)/cts.odb
route_global: $(FLOW_OUT)/route_global.odb
route: $(FLOW_OUT)/routed.odb

.PHONY: floorplan scan place_global place cts route_global route check-floorplan check-floorplan-case picture
