ifndef PNR
include tools/tools.mk
endif

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_OUT ?= build/flow
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
OPENROAD ?= openroad -exit -no_init -no_splash -threads $(THREADS)

export FLOW_NETLIST FLOW_SDC FLOW_OUT

FLOW_SCRIPTS = flow/platform.tcl flow/report_timing.tcl

$(FLOW_OUT)/floorplan.odb: flow/floorplan.tcl $(FLOW_SCRIPTS) $(FLOW_NETLIST) $(FLOW_SDC)
	@mkdir -p $(FLOW_OUT)
	$(PNR_RUN) $< > $(FLOW_OUT)/floorplan.log 2>&1 || (tail -20 $(FLOW_OUT)/floorplan.log; false)

$(FLOW_OUT)/scan.odb: flow/scan.tcl $(FLOW_OUT)/floorplan.odb
	$(PNR_RUN) $< > $(FLOW_OUT)/scan.log 2>&1 || (tail -20 $(FLOW_OUT)/scan.log; false)

$(FLOW_OUT)/place_global.odb: flow/place_global.tcl $(FLOW_OUT)/scan.odb
	$(PNR_RUN) $< > $(FLOW_OUT)/place_global.log 2>&1 || (tail -20 $(FLOW_OUT)/place_global.log; false)

$(FLOW_OUT)/placed.odb: flow/place_detail.tcl $(FLOW_OUT)/place_global.odb
	$(PNR_RUN) $< > $(FLOW_OUT)/place_detail.log 2>&1 || (tail -20 $(FLOW_OUT)/place_detail.log; false)

floorplan: $(FLOW_OUT)/floorplan.odb
scan: $(FLOW_OUT)/scan.odb
place_global: $(FLOW_OUT)/place_global.odb
place: $(FLOW_OUT)/placed.odb

.PHONY: floorplan scan place_global place
