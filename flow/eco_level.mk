ifndef ECO_NETLIST
include tools/eco.mk
endif

# the ECO level: the patched RTL's changed cones brought into the base level's routed database, which
# ECO_BASE holds with its netlist (final.odb, final.v)
ECO_BASE ?= build/flow
ECO_OUT ?= build/flow_eco
ECO_PATCH = $(ECO_OUT)/eco.patch
ECO_SCRIPTS = flow/eco_procs.tcl flow/platform.tcl flow/report_timing.tcl $(wildcard $(FLOW_HOOKS)/settings.tcl) \
              $(wildcard $(FLOW_HOOKS)/eco_level/*.tcl)
ECO_LIBS = $(filter-out %/fakeram_256x64.lib %/fakeram7_256x32.lib,$(SS_LIBS))

# route of the changed nets: auto, changed or all (flow/eco_procs.tcl); each call of the detailed router
# ends after ECO_ROUTE_SECONDS, since in this session's runs a call past 15 minutes no longer converged
ECO_ROUTE ?= changed
ECO_ROUTE_SECONDS ?= 900

define eco_stage
	ECO_BASE=$(ECO_BASE) ECO_OUT=$(ECO_OUT) ECO_PATCH=$(ECO_PATCH) ECO_ROUTE=$(ECO_ROUTE) ECO_ROUTE_SECONDS=$(ECO_ROUTE_SECONDS) \
	  ECO_PYTHON=$(PYTHON) \
	  $(PNR_RUN) $< > $(ECO_OUT)/$(1).log 2>&1 || (tail -20 $(ECO_OUT)/$(1).log; false)
	@grep -E '^(patch|place|zones|stitch|route|repair|shift|extract|timing):' $(ECO_OUT)/$(1).log || true
endef

# cells and connections of the changed cones, from the patched netlist and the base layout's, compared in
# the functional mode as the equivalence check compares them: scan_en held at 0, scan_mode free, and the
# scan outputs, which the layout gates with scan_mode, left out
#
# ECO_PATCH_FLAGS=--copy copies every changed cone whole. Without it the patch takes over nets of the
# layout that answer the random patterns as the patched ones do (r21, r22): 1,096 cells against 2,267,
# but on r22 sign-off's equivalence found the next states of u_enqueue.e2_parity_a and e2_parity_b
# differing from the synthesized netlist, a difference that the patterns had not shown. The whole-cone
# copy, whose netlist passed that check on r19, stays the default.
ECO_PATCH_FLAGS ?= --copy

$(ECO_PATCH): scripts/eco_patch.py $(ECO_NETLIST) $(ECO_BASE)/final.odb
	@mkdir -p $(ECO_OUT)/reports
	$(PYTHON) scripts/eco_patch.py $(ECO_BASE)/final.v $(ECO_NETLIST) $@ $(ECO_PATCH_FLAGS) --lef $(FLOW_LEFS) --lib $(ECO_LIBS) \
	  --hold scan_en=0 --inserted scan_out > $(ECO_OUT)/eco_patch.log 2>&1 || (cat $(ECO_OUT)/eco_patch.log; rm -f $@; false)
	@head -1 $(ECO_OUT)/eco_patch.log

# stages, each on the database of the one before
$(ECO_OUT)/patched.odb: flow/eco_patch.tcl $(ECO_SCRIPTS) $(ECO_PATCH) $(ECO_BASE)/final.odb
	$(call eco_stage,patch)

$(ECO_OUT)/placed.odb: flow/eco_place.tcl scripts/eco_zones.py $(ECO_SCRIPTS) $(ECO_OUT)/patched.odb
	$(call eco_stage,place)

$(ECO_OUT)/stitched.odb: flow/eco_stitch.tcl $(ECO_SCRIPTS) $(ECO_OUT)/placed.odb
	$(call eco_stage,stitch)

$(ECO_OUT)/routed.odb: flow/eco_route.tcl $(ECO_SCRIPTS) $(TIMING_SCRIPTS) $(SHIFT_SCRIPTS) $(FLOW_SDC) $(ECO_OUT)/stitched.odb
	$(call eco_stage,route)
	$(call shift_timing,$(ECO_OUT)/routed.odb,$(ECO_OUT)/routed.spef,$(ECO_OUT)/reports/eco_routed,$(ECO_OUT)/route_shift)

$(ECO_OUT)/shifted.odb: flow/eco_shift.tcl $(ECO_SCRIPTS) $(TIMING_SCRIPTS) $(FLOW_SHIFT_SDC) $(ECO_OUT)/routed.odb
	$(call eco_stage,shift)

# the final DEF names flattened instances as the base's does
$(ECO_OUT)/final.odb: flow/eco_repair.tcl flow/def_names.py $(ECO_SCRIPTS) $(TIMING_SCRIPTS) $(SHIFT_SCRIPTS) $(FLOW_SDC) $(ECO_OUT)/shifted.odb
	$(call eco_stage,repair)
	$(PYTHON) flow/def_names.py $(ECO_OUT)/final.def $(ECO_OUT)/final_named.def
	mv $(ECO_OUT)/final_named.def $(ECO_OUT)/final.def
	$(call shift_timing,$(ECO_OUT)/final.odb,$(ECO_OUT)/final.spef,$(ECO_OUT)/reports/eco_final,$(ECO_OUT)/repair_shift)

$(ECO_OUT)/final.gds: flow/gds.py $(ECO_OUT)/final.odb
	$(KLAYOUT_PYTHON) flow/gds.py $(KIT)/KLayout/asap7.lyt $(ECO_OUT)/final.def $@ 'fakeram.*' \
	  --lef $(FLOW_LEFS) --gds $(FLOW_GDS) > $(ECO_OUT)/gds.log 2>&1 || (cat $(ECO_OUT)/gds.log; false)
	@cat $(ECO_OUT)/gds.log

# the design file of the ECO level names the patched copies of the RTL, bench, model and cases
$(ECO_OUT)/design.json: scripts/eco_design.py $(DESIGN) $(ECO_RTL_FILES)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py $(DESIGN) $(ECO_SRC) $@

# what the frozen check of the ECO's sign-off lets change: its new flops and the cells it swept
$(ECO_OUT)/frozen.toml: scripts/eco_frozen.py $(ECO_OUT)/patched.odb
	$(PYTHON) scripts/eco_frozen.py $(ECO_PATCH) $(ECO_OUT)/reports/eco_removed.txt $@

eco-layout: $(ECO_OUT)/final.gds $(ECO_OUT)/design.json $(ECO_OUT)/frozen.toml

# macros and pins of the two levels at the same places, and a layout with one macro moved that the check must refuse
check-eco-place: $(ECO_BASE)/final.odb $(ECO_OUT)/final.odb
	$(PYTHON) scripts/check_same_place.py $(ECO_BASE)/final.def $(ECO_OUT)/final.def --lef $(FLOW_LEFS)

check-eco-place-case: $(ECO_BASE)/final.odb
	@mkdir -p $(ECO_OUT)
	@if $(PYTHON) scripts/check_same_place.py $(ECO_BASE)/final.def tests/cases/same_place_bad.def --lef $(FLOW_LEFS) \
	  > $(ECO_OUT)/same_place_bad.log; then echo "the same-place check passed a moved macro"; exit 1; fi
	@grep '^FAIL macro u_bank2.u_lane4.u_macro:' $(ECO_OUT)/same_place_bad.log \
	  || { echo "the same-place check missed the moved macro"; exit 1; }
	@echo "the same-place check refused the layout with a moved macro"

# the routed ECO level against the open items of sign-off (no global route of its own, so no overflow),
# after the route and after the repair
check-eco-route: $(ECO_OUT)/routed.odb
	$(PYTHON) flow/check_flow.py --design suriname_tm_eco --without overflow $(ECO_OUT)/reports/eco_routed.route.rpt signoff/pending

check-eco-flow: $(ECO_OUT)/final.odb
	$(PYTHON) flow/check_flow.py --design suriname_tm_eco --without overflow $(ECO_OUT)/reports/eco_final.route.rpt signoff/pending

# sign-off of the ECO level, then the project's own checks on its netlist
ECO_SIGNOFF_OUT ?= build/signoff/suriname_tm_eco
ECO_CHECK_DIR ?= $(ECO_OUT)/checks

eco-checks: check-eco-place check-eco-place-case eco-equiv
	$(MAKE) --no-print-directory check-scan check-reset-x CHECK_DEF=$(ECO_OUT)/final.def \
	  CHECK_NETLIST=$(ECO_OUT)/final.v CHECK_DIR=$(ECO_CHECK_DIR)

# the own checks (the equivalence check first) run beside the sign-off command, their output in $(ECO_OUT)/eco_checks.log
eco-signoff: eco-layout
	status=0; \
	$(MAKE) --no-print-directory eco-checks > $(ECO_OUT)/eco_checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/suriname_tm_eco.toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT) \
	  -D base=$(ECO_BASE) -D eco=$(ECO_OUT) $(SIGNOFF_FLAGS) || status=1; \
	wait $$checks || status=1; \
	cat $(ECO_OUT)/eco_checks.log; \
	exit $$status

.PHONY: eco-layout eco-checks eco-signoff check-eco-place check-eco-place-case check-eco-route check-eco-flow
