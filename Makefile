BUILD := build
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/mrx_rx.toml
FUNC_SDC := constraints/mrx_rx_func.sdc
SHIFT_SDC := constraints/mrx_rx_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

empty :=
space := $(empty) $(empty)
comma := ,

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: FORCE synth eqcheck model targets early early-synth signoff ci

# A stage is redone when the content of its inputs changes, not their dates. Its stamp lists the sha256 of every
# input and is rewritten only when that list changes, so a stage that depends on a stamp runs only then. A stamp
# rule depends on FORCE, and its recipe is $(call content_stamp,FILES).
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

include $(sort $(wildcard tools/*.mk))

synth: $(SYNTH_NETLIST)

model:
	$(MAKE) -C model model

# SLVT share and clock-gated flops, which sign-off does not measure
TARGETS_NETLIST ?= $(SYNTH_NETLIST)

targets: $(TARGETS_NETLIST)
	python3 scripts/netlist_figures.py $(TARGETS_NETLIST) --check

# constraints and taps before routing
early: early-synth

early-synth: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(SYNTH_NETLIST) --out $(BUILD)/signoff_early_synth

signoff: $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff_full

# every step runs, and the target fails if any of them failed
ci:
	@failed=0; passed=0; \
	for step in ci-lock-design-bench; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lock-design-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_ci
