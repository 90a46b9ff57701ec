# place and route stages in laypnr, included by the root Makefile
# Each stage writes its database, DEF and log under $(FLOW_BUILD) and reruns when its
# script, the settings or an earlier stage changes.

FLOW_BUILD ?= build/flow
NETLIST ?= build/synth/mrx_rx.v
SDC ?= constraints/mrx_rx_func.sdc
SHIFT_SDC ?= constraints/mrx_rx_shift.sdc
PNR ?= laypnr
OPENROAD ?= openroad
FLOW_HOOKS ?= tools/laypnr_hooks.tcl
export FLOW_BUILD NETLIST SDC

FLOW_SETTINGS := flow/settings.tcl $(FLOW_HOOKS)
FLOW_PINS := $(wildcard flow/pins/*.txt)

# $(1) stage name, $(2) script
define run_stage
	@mkdir -p $(FLOW_BUILD)
	@echo "laypnr $(2) -> $(FLOW_BUILD)/$(1).odb"
	@start=$$(date +%s); \
	FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) -exit $(2) > $(FLOW_BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" | tee -a $(FLOW_BUILD)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(FLOW_BUILD)/$(1).log; exit 1; fi
endef

$(FLOW_BUILD)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_PINS) $(NETLIST) $(SDC)
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(FLOW_BUILD)/2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/1_floorplan.odb
	$(call run_stage,2_scan_swap,flow/scan_swap.tcl)

$(FLOW_BUILD)/3_pdn.odb: flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/2_scan_swap.odb
	$(call run_stage,3_pdn,flow/pdn.tcl)

$(FLOW_BUILD)/4_place.odb: flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/3_pdn.odb
	$(call run_stage,4_place,flow/place.tcl)

$(FLOW_BUILD)/5_cts.odb: flow/cts.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/4_place.odb
	$(call run_stage,5_cts,flow/cts.tcl)

$(FLOW_BUILD)/6_route.odb: flow/route.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/5_cts.odb
	$(call run_stage,6_route,flow/route.tcl)

$(FLOW_BUILD)/7_eco.odb: flow/eco.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/6_route.odb
	$(call run_stage,7_eco,flow/eco.tcl)

$(FLOW_BUILD)/%.def: $(FLOW_BUILD)/%.odb ;

# GDS merge in KLayout, from the last stage's DEF and the kit's cell layouts
$(FLOW_BUILD)/mrx_rx.gds: $(FLOW_BUILD)/7_eco.def flow/merge_gds.py
	klayout -zz -rd flow_home=$(FLOW_HOME) -rd design=mrx_rx -rd def_file=$< -rd out_file=$@ \
	  -r flow/merge_gds.py > $(FLOW_BUILD)/merge_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/merge_gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/merge_gds.log

.PHONY: flow-floorplan flow-scan-swap flow-pdn flow-place flow-cts flow-route flow-eco flow-gds flow-image flow-check flow-check-bad \
        route-check route-check-bad flow-clean handoff
flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-scan-swap: $(FLOW_BUILD)/2_scan_swap.odb
flow-pdn: $(FLOW_BUILD)/3_pdn.odb
flow-place: $(FLOW_BUILD)/4_place.odb
flow-cts: $(FLOW_BUILD)/5_cts.odb
flow-route: $(FLOW_BUILD)/6_route.odb
flow-eco: $(FLOW_BUILD)/7_eco.odb
flow-gds: $(FLOW_BUILD)/mrx_rx.gds

# hand-off views
# Each corner's Liberty is written in a session of its own, from constraints without the
# port drivers, which would otherwise be counted into every arc.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_VIEWS := $(HANDOFF)/mrx_rx.gds $(HANDOFF)/mrx_rx.lef $(HANDOFF)/mrx_rx.v $(HANDOFF)/mrx_rx.spef \
                 $(HANDOFF)/mrx_rx_slow.lib $(HANDOFF)/mrx_rx_fast.lib $(HANDOFF)/mrx_rx_func.sdc $(HANDOFF)/mrx_rx_shift.sdc

$(HANDOFF)/mrx_rx.gds: $(FLOW_BUILD)/mrx_rx.gds
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF)/mrx_rx_%.sdc: constraints/mrx_rx_%.sdc
	@mkdir -p $(@D) && cp $< $@

$(HANDOFF)/views.sdc: $(SDC)
	@mkdir -p $(@D) && grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/mrx_rx.lef $(HANDOFF)/mrx_rx.v $(HANDOFF)/mrx_rx.spef &: $(FLOW_BUILD)/7_eco.odb flow/handoff.tcl $(HANDOFF)/views.sdc
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEWS=layout SDC=$(HANDOFF)/views.sdc FLOW_HOOKS=$(FLOW_HOOKS) \
	  $(PNR) -exit flow/handoff.tcl > $(HANDOFF)/layout.log 2>&1 || { tail -20 $(HANDOFF)/layout.log; exit 1; }

$(HANDOFF)/mrx_rx_%.lib: $(FLOW_BUILD)/7_eco.odb flow/handoff.tcl $(HANDOFF)/views.sdc
	HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEWS=$* SDC=$(HANDOFF)/views.sdc FLOW_HOOKS=$(FLOW_HOOKS) \
	  $(PNR) -exit flow/handoff.tcl > $(HANDOFF)/$*.log 2>&1 || { tail -20 $(HANDOFF)/$*.log; exit 1; }

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# picture and floorplan check, in the open tools
# Cells show only at a fine scale, so the image is drawn large and then reduced.
flow-image: $(FLOW_BUILD)/7_eco.def scripts/layout_image.tcl
	DEF=$< CLOCK_NETS=1 IMAGE=$(FLOW_BUILD)/layout_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init scripts/layout_image.tcl > $(FLOW_BUILD)/layout_image.log 2>&1
	convert $(FLOW_BUILD)/layout_full.png -resize 700x -colors 32 doc/layout.png

flow-check: $(FLOW_BUILD)/4_place.def scripts/check_floorplan.tcl
	DEF=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# the check must fail on a design broken on purpose
flow-check-bad: $(FLOW_BUILD)/4_place.def scripts/check_floorplan.tcl tests/cases/floorplan_bad.tcl
	@if DEF=$< BREAK=tests/cases/floorplan_bad.tcl $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_bad.log 2>&1; then \
	  echo "floorplan check passed a broken design"; cat $(FLOW_BUILD)/check_bad.log; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_BUILD)/check_bad.log
	@echo "floorplan check caught the broken design"

# route check on the routed database
# It runs in laypnr, because OpenROAD cannot read laypnr's database. The bad input is
# checked with no open items, so that its marker and its slack fail too.
ROUTE_CHECK_OUT ?= $(FLOW_BUILD)
ROUTE_CHECK = ROUTE_DB=$< DRC_REPORT=$(FLOW_BUILD)/7_eco.drc.rpt SHIFT_SDC=$(SHIFT_SDC) $(PNR) -exit -threads 4 scripts/check_route.tcl

route-check: $(FLOW_BUILD)/7_eco.odb scripts/check_route.tcl flow/settings.tcl $(SHIFT_SDC)
	@mkdir -p $(ROUTE_CHECK_OUT)
	@SPEF_OUT=$(ROUTE_CHECK_OUT)/route_check.spef $(ROUTE_CHECK) > $(ROUTE_CHECK_OUT)/route_check.log 2>&1; status=$$?; \
	  grep '^\(PASS\|OPEN\|FAIL\|route check\)' $(ROUTE_CHECK_OUT)/route_check.log || tail -20 $(ROUTE_CHECK_OUT)/route_check.log; \
	  exit $$status

route-check-bad: $(FLOW_BUILD)/7_eco.odb scripts/check_route.tcl flow/settings.tcl $(SHIFT_SDC) tests/cases/route_bad.tcl
	@mkdir -p $(ROUTE_CHECK_OUT)
	@if SPEF_OUT=$(ROUTE_CHECK_OUT)/route_check_bad.spef PENDING=/dev/null BREAK=tests/cases/route_bad.tcl \
	  $(ROUTE_CHECK) > $(ROUTE_CHECK_OUT)/route_check_bad.log 2>&1; then \
	  echo "route check passed a broken layout"; tail -20 $(ROUTE_CHECK_OUT)/route_check_bad.log; exit 1; \
	fi
	@for line in 'routed-nets:' 'router-markers:' 'supply-pins:' 'macros:' 'setup-func-slow: worst' 'hold-shift-fast: worst'; do \
	  grep "^FAIL $$line" $(ROUTE_CHECK_OUT)/route_check_bad.log \
	    || { echo "route check printed no line FAIL $$line"; tail -20 $(ROUTE_CHECK_OUT)/route_check_bad.log; exit 1; }; \
	done
	@echo "route check caught the broken layout"

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.log $(FLOW_BUILD)/*.gds $(HANDOFF)
