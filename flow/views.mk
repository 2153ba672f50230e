# hand-off views: abstract, Liberty at each corner, netlist, parasitics and constraints of each mode
VIEWS = $(FLOW_OUT)/views
VIEW_FILES = $(VIEWS)/suriname_tm.lef $(foreach corner,ss tt ff,$(VIEWS)/suriname_tm_$(corner).lib) \
             $(VIEWS)/suriname_tm.v $(VIEWS)/suriname_tm.spef $(VIEWS)/suriname_tm.func.sdc $(VIEWS)/suriname_tm.shift.sdc \
             $(VIEWS)/suriname_tm.gds

$(VIEWS)/func_views.sdc: $(FLOW_SDC)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/suriname_tm_%.lib: flow/views.tcl $(VIEWS)/func_views.sdc $(FLOW_OUT)/final.odb
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR_RUN) $< > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; false)

$(VIEWS)/suriname_tm.lef $(VIEWS)/suriname_tm.spef: $(VIEWS)/suriname_tm_tt.lib

$(VIEWS)/suriname_tm.func.sdc: flow/views.tcl $(FLOW_SDC) $(FLOW_OUT)/final.odb
	@mkdir -p $(VIEWS)
	VIEW_MODE=func VIEW_SDC=$(FLOW_SDC) $(PNR_RUN) $< > $(VIEWS)/func_sdc.log 2>&1 || (tail -20 $(VIEWS)/func_sdc.log; false)

$(VIEWS)/suriname_tm.shift.sdc: flow/views.tcl $(FLOW_SHIFT_SDC) $(FLOW_OUT)/final.odb
	@mkdir -p $(VIEWS)
	VIEW_MODE=shift VIEW_SDC=$(FLOW_SHIFT_SDC) $(PNR_RUN) $< > $(VIEWS)/shift_sdc.log 2>&1 || (tail -20 $(VIEWS)/shift_sdc.log; false)

$(VIEWS)/suriname_tm.v: $(FLOW_OUT)/final.odb
	@mkdir -p $(VIEWS)
	cp $(FLOW_OUT)/final.v $@

$(VIEWS)/suriname_tm.gds: $(FLOW_OUT)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(VIEW_FILES)

.PHONY: views
