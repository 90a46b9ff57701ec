BUILD := build
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/mrx_rx.toml
FUNC_SDC := constraints/mrx_rx_func.sdc
SHIFT_SDC := constraints/mrx_rx_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the layout reads the synthesized netlist and the functional constraints
NETLIST := $(BUILD)/synth/mrx_rx.v
SDC := $(FUNC_SDC)
FLOW_BUILD := $(BUILD)/flow
PLACED_DEF := $(FLOW_BUILD)/4_place.def
PLACED_NETLIST := $(FLOW_BUILD)/4_place.v

empty :=
space := $(empty) $(empty)
comma := ,

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE synth equivalence model sim floorplan place power-sources targets early early-synth early-place signoff \
        signoff-run signoff-targets equivalence-final ci

# A stage is redone when the content of its inputs changes, not their dates. Its stamp lists the sha256 of every
# input and is rewritten only when that list changes, so a stage that depends on a stamp runs only then. A stamp
# rule depends on FORCE, and its recipe is $(call content_stamp,FILES).
# CI runs steps side by side that may reach one stamp together, so each recipe writes its own temporary file.
define content_stamp
@mkdir -p $(@D)
@new=$$(mktemp $@.XXXXXX) && sha256sum $(1) > $$new && \
  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

include $(wildcard scripts/ownchecks.mk)
include $(sort $(wildcard tools/*.mk))

synth: $(SYNTH_NETLIST)

ifeq ($(wildcard tools/sim.mk),)
sim:
	@echo "sim: tools/sim.mk is missing"; exit 1
endif

model:
	$(MAKE) -C model model

floorplan: flow-floorplan

# the power grid writes its bump feed points, which sign-off reads from a committed copy
power-sources: $(FLOW_BUILD)/3_pdn.odb
	@cmp -s $(FLOW_BUILD)/power_sources.toml signoff/power_sources.toml \
	  || { cp $(FLOW_BUILD)/power_sources.toml signoff/power_sources.toml; echo "signoff/power_sources.toml changed"; }

place: flow-place

# SLVT share and clock-gated flops, which sign-off does not measure
TARGETS_NETLIST ?= $(SYNTH_NETLIST)

targets: $(TARGETS_NETLIST)
	python3 scripts/netlist_figures.py $(TARGETS_NETLIST) --check

# constraints and taps before routing
early: early-place

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

early-place: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early_place

# The whole sign-off rebuilds the layout to GDS, runs the command and then the project's own checks, and fails if
# any of them failed.
FINAL_NETLIST := $(FLOW_BUILD)/7_eco.v
SIGNOFF_STEPS := signoff-run signoff-targets $(if $(wildcard scripts/ownchecks.mk),own-checks)

# The three steps run side by side once the layout is built, since the sign-off command alone takes hours;
# each leaves a marker in build/signoff_steps when it passes.
SIGNOFF_JOBS ?= 10
SIGNOFF_MARKS := $(BUILD)/signoff_steps

signoff:
	$(MAKE) --no-print-directory flow-gds
	@rm -rf $(SIGNOFF_MARKS) && mkdir -p $(SIGNOFF_MARKS)
	-@$(MAKE) --no-print-directory -k -j 3 -O $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_MARKS)/$(step).passed)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -e $(SIGNOFF_MARKS)/$$step.passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(SIGNOFF_MARKS)/%.passed:
	@$(MAKE) --no-print-directory $* && touch $@

# equivalence of the routed netlist to the RTL
equivalence-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FINAL_NETLIST) EQ_NAME=final

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff_full --record -j $(SIGNOFF_JOBS)

signoff-targets: $(FINAL_NETLIST)
	python3 scripts/netlist_figures.py $(FINAL_NETLIST) --check

# Every step runs, those that can side by side, and the target fails if any of them failed. A step that passes
# leaves a marker in build/ci. CI_LAYOUT is the last stage that CI builds, and its netlist is proved against the
# RTL. The early sign-off run takes no routed layout, so it and the floorplan checks read the placed DEF while the
# layout goes on to routing.
CI := $(BUILD)/ci
CI_LAYOUT := $(FLOW_BUILD)/7_eco
CI_STEPS := bench place layout early floorplan-check floorplan-check-bad route-check route-check-bad equivalence

ci:
	@rm -rf $(CI) && mkdir -p $(CI)
	-@$(MAKE) --no-print-directory -k -j 4 -O $(foreach step,$(CI_STEPS),$(CI)/$(step).passed)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI)/$$step.passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(CI)/bench.passed:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	@touch $@

$(CI)/place.passed:
	$(MAKE) --no-print-directory $(PLACED_DEF)
	@touch $@

$(CI)/layout.passed: $(CI)/place.passed
	$(MAKE) --no-print-directory $(CI_LAYOUT).odb
	@touch $@

$(CI)/early.passed: $(CI)/place.passed
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early_place
	@touch $@

$(CI)/floorplan-check.passed: $(CI)/place.passed
	$(MAKE) --no-print-directory flow-check
	@touch $@

$(CI)/floorplan-check-bad.passed: $(CI)/place.passed
	$(MAKE) --no-print-directory flow-check-bad
	@touch $@

$(CI)/route-check.passed: $(CI)/layout.passed
	$(MAKE) --no-print-directory route-check
	@touch $@

$(CI)/route-check-bad.passed: $(CI)/layout.passed
	$(MAKE) --no-print-directory route-check-bad
	@touch $@

$(CI)/equivalence.passed: $(CI)/layout.passed
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(CI_LAYOUT).v EQ_NAME=ci
	@touch $@
