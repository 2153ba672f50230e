# hand-off views of one level, from its layout folder; the ECO level takes
# LEVEL=suriname_tm_eco LEVEL_OUT=build/flow_eco
LEVEL ?= suriname_tm
LEVEL_OUT ?= $(FLOW_OUT)
VIEWS = $(LEVEL_OUT)/views
VIEWS_FUNC_SDC ?= $(FLOW_SDC)
VIEWS_SHIFT_SDC ?= $(FLOW_SHIFT_SDC)
VIEW_CORNERS = ss tt ff
PIN_TABLE = doc/pin_order.txt

VIEW_FILES = $(VIEWS)/$(LEVEL).gds $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL).v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL)_$(corner).lib $(VIEWS)/$(LEVEL)_$(corner).spef) \
             $(VIEWS)/$(LEVEL).func.sdc $(VIEWS)/$(LEVEL).shift.sdc $(VIEWS)/$(LEVEL).pin_order.txt

VIEWS_ENV = VIEWS_LAYOUT=$(LEVEL_OUT) VIEWS_DIR=$(VIEWS) VIEWS_LEVEL=$(LEVEL)

define view_session
	$(VIEWS_ENV) $(1) $(PNR_RUN) flow/views.tcl > $(VIEWS)/$(2).log 2>&1 || (tail -20 $(VIEWS)/$(2).log; false)
endef

# layout as routed
$(VIEWS)/$(LEVEL).gds: $(LEVEL_OUT)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(LEVEL).v: $(LEVEL_OUT)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(LEVEL).lef: flow/views.tcl $(LEVEL_OUT)/final.odb
	@mkdir -p $(VIEWS)
	$(call view_session,VIEWS_STEP=lef,lef)

# timing models and parasitics, one session a corner
$(VIEWS)/model.sdc: $(VIEWS_FUNC_SDC)
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(LEVEL)_%.lib $(VIEWS)/$(LEVEL)_%.spef: flow/views.tcl $(VIEWS)/model.sdc $(LEVEL_OUT)/final.odb
	$(call view_session,VIEWS_STEP=model VIEWS_CORNER=$(shell echo $* | tr a-z A-Z),$*)

# constraints of each mode, resolved
$(VIEWS)/$(LEVEL).func.sdc: flow/views.tcl $(VIEWS_FUNC_SDC) $(VIEWS)/$(LEVEL)_tt.spef $(LEVEL_OUT)/final.odb
	$(call view_session,VIEWS_STEP=sdc VIEWS_MODE=func VIEWS_SDC=$(VIEWS_FUNC_SDC),func_sdc)

$(VIEWS)/$(LEVEL).shift.sdc: flow/views.tcl $(VIEWS_SHIFT_SDC) $(VIEWS)/$(LEVEL)_tt.spef $(LEVEL_OUT)/final.odb
	$(call view_session,VIEWS_STEP=sdc VIEWS_MODE=shift VIEWS_SDC=$(VIEWS_SHIFT_SDC),shift_sdc)

# pin order
$(VIEWS)/$(LEVEL).pin_order.txt: scripts/pin_order.py $(LEVEL_OUT)/final.def
	@mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_order.py $(LEVEL_OUT)/final.def > $@

views: $(VIEW_FILES)

# the views against each other, and read back from the written files alone: each model and SPEF at its corner,
# each mode's SDC. The open timer passes no clock through a clock gate whose test enable is held at 1, which
# leaves most registers untimed in shift, so that mode is read back by the place-and-route tool.
READBACKS = ss_func tt_func ff_func ff_shift
READBACK_TOOL_func = $(OPENROAD)
READBACK_TOOL_shift = $(PNR_RUN)

$(VIEWS)/readback_%.log: flow/views.tcl $(VIEW_FILES)
	$(VIEWS_ENV) VIEWS_STEP=readback VIEWS_CELL=$$(awk '/^DESIGN /{print $$2; exit}' $(LEVEL_OUT)/final.def) \
	  VIEWS_CORNER=$(shell echo $(word 1,$(subst _, ,$*)) | tr a-z A-Z) VIEWS_MODE=$(word 2,$(subst _, ,$*)) \
	  $(READBACK_TOOL_$(word 2,$(subst _, ,$*))) flow/views.tcl > $@.part 2>&1 || (tail -20 $@.part; false)
	mv $@.part $@

check-views: $(VIEW_FILES) $(foreach readback,$(READBACKS),$(VIEWS)/readback_$(readback).log)
	$(KLAYOUT_PYTHON) scripts/check_views.py --def $(LEVEL_OUT)/final.def --lef $(VIEWS)/$(LEVEL).lef \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS)/$(LEVEL)_$(corner).lib) --netlist $(VIEWS)/$(LEVEL).v \
	  --spef $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS)/$(LEVEL)_$(corner).spef) \
	  --sdc func=$(VIEWS)/$(LEVEL).func.sdc shift=$(VIEWS)/$(LEVEL).shift.sdc \
	  --gds $(VIEWS)/$(LEVEL).gds --technology $(KIT)/KLayout/asap7.lyt \
	  --table $(VIEWS)/$(LEVEL).pin_order.txt --reference-table $(PIN_TABLE) \
	  --readback $(foreach readback,$(READBACKS),$(readback)=$(VIEWS)/readback_$(readback).log)

# bad views that the check must refuse, each fault named and no other
VIEWS_CASE = tests/cases/views_bad
VIEWS_CASE_FAULTS = "outline lef: SIZE" "pins lef: slot_valid is missing" "position lef: cell_valid" \
                    "layer lef: resp_valid" "obstruction lef: M7" "direction liberty ss: credit_valid" "corners: .* at ff" \
                    "pins netlist: test_out" "direction spef ss: resp_valid" "table: clk" "reference: clk" \
                    "sdc func: line 3 is Tcl" "sdc func: line 4 is Tcl" "sdc func: line 4 calls at_mean_arrival" \
                    "sdc func: line 5 reads a variable" "sdc func: line 6 names port slot_ready" \
                    "readback ff_func: .* drives a load" "readback ff_func: .*WARNING" \
                    "readback ff_func: resp_valid is an unconstrained endpoint" "readback tt_func: the session stopped" \
                    "pins gds: resp_valid has no label" "pins gds: spare_in" "position gds: slot_valid"

check-views-case:
	@mkdir -p $(LEVEL_OUT)
	@$(PYTHON) scripts/pin_order.py $(VIEWS_CASE).def > $(LEVEL_OUT)/views_bad.reference.txt
	@if $(KLAYOUT_PYTHON) scripts/check_views.py --def $(VIEWS_CASE).def --lef $(VIEWS_CASE).lef \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_CASE)_$(corner).lib) --netlist $(VIEWS_CASE).v \
	  --spef ss=$(VIEWS_CASE).spef --sdc func=$(VIEWS_CASE).func.sdc --table $(VIEWS_CASE).pin_order.txt \
	  --gds $(VIEWS_CASE).gds.txt --technology $(KIT)/KLayout/asap7.lyt \
	  --reference-table $(LEVEL_OUT)/views_bad.reference.txt \
	  --readback ff_func=$(VIEWS_CASE).readback.txt tt_func=$(VIEWS_CASE).stopped.txt > $(LEVEL_OUT)/views_bad.log; \
	  then echo "the views check passed bad views"; exit 1; fi
	@grep '^FAIL' $(LEVEL_OUT)/views_bad.log > $(LEVEL_OUT)/views_bad.left
	@for fault in $(VIEWS_CASE_FAULTS); do \
	  grep -q "^FAIL $$fault" $(LEVEL_OUT)/views_bad.log || { echo "the views check missed the fault '$$fault'"; exit 1; }; \
	  grep -v "^FAIL $$fault" $(LEVEL_OUT)/views_bad.left > $(LEVEL_OUT)/views_bad.rest; \
	  mv $(LEVEL_OUT)/views_bad.rest $(LEVEL_OUT)/views_bad.left; done
	@if [ -s $(LEVEL_OUT)/views_bad.left ]; then echo "the views check failed on more than the bad views hold:"; \
	  cat $(LEVEL_OUT)/views_bad.left; exit 1; fi
	@echo "the views check refused the bad views and named each of their faults"

# the committed table is the base level's; make pin-table renews it after a change of the pins
pin-table: $(VIEWS)/$(LEVEL).pin_order.txt
	cp $< $(PIN_TABLE)

# each session takes a few GB
.NOTPARALLEL: views check-views

.PHONY: views pin-table check-views check-views-case
