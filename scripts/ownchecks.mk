# the project's own checks of what sign-off does not measure, joined in own-checks
# The simulator's runs are in tools/ownchecks.mk. Each check also has a -bad target that
# runs it on a broken input from tests/cases and passes only when the check fails there.

OWN_BUILD := $(BUILD)/ownchecks
OWN_LAYOUT ?= $(FLOW_BUILD)/7_eco
OWN_PARASITICS ?= extract
OWN_NAME = $(notdir $(OWN_LAYOUT))
OWN_NETLIST = $(OWN_BUILD)/$(OWN_NAME)/netlist.v
OWN_KIT_CELLS := $(OWN_BUILD)/kit_cells.v
OWN_MACRO_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

.PHONY: own-checks own-functions own-functions-bad own-netlist own-scan-trace own-scan-bad-trace own-xcheck-files \
        own-power-files own-power-saif own-power own-power-bad own-clocks own-clocks-bad own-targets-bad \
        own-utilization-bad own-media-pins own-media-pins-bad media-pins handoff-read-views handoff-read-gds \
        handoff-read-timing handoff-read handoff-read-bad

own-checks: own-functions own-functions-bad own-power own-power-bad own-clocks own-clocks-bad own-targets-bad \
            own-utilization-bad own-media-pins own-media-pins-bad

# $(1) log, $(2) line that the check must print on the bad input, $(3) command
define own_expect_failure
@mkdir -p $(dir $(1))
@if $(3) > $(1) 2>&1; then echo "$@: the check passed a bad input"; tail -20 $(1); exit 1; fi
@grep -q '$(2)' $(1) || { echo "$@: the check failed, but not with '$(2)'"; tail -20 $(1); exit 1; }
@grep -m3 '$(2)' $(1)
@echo "$@: the check failed on its bad input"
endef

# the counts and the cache code of the RTL against the forms they replaced
# Each broken input is a copy of the package with one fault in a new function.
OWN_FUNCTIONS = yosys -q -c scripts/prove_functions.tcl
OWN_FUNCTION_FAULTS := count_carry_dropped syndrome_half_swapped

own-functions:
	PACKAGE=rtl/mrx_pkg.sv OUT=$(OWN_BUILD)/functions $(OWN_FUNCTIONS)

own-functions-bad:
	@for fault in $(OWN_FUNCTION_FAULTS); do \
	  mkdir -p $(OWN_BUILD)/functions_bad/$$fault; \
	  sed -f tests/cases/$$fault.sed rtl/mrx_pkg.sv > $(OWN_BUILD)/functions_bad/$$fault/mrx_pkg.sv; \
	done
	$(call own_expect_failure,$(OWN_BUILD)/functions_bad/count_carry_dropped/proof.log,^FAIL function tracker_count,\
	  PACKAGE=$(OWN_BUILD)/functions_bad/count_carry_dropped/mrx_pkg.sv OUT=$(OWN_BUILD)/functions_bad/count_carry_dropped \
	  $(OWN_FUNCTIONS))
	$(call own_expect_failure,$(OWN_BUILD)/functions_bad/syndrome_half_swapped/proof.log,^FAIL function cache_sums,\
	  PACKAGE=$(OWN_BUILD)/functions_bad/syndrome_half_swapped/mrx_pkg.sv OUT=$(OWN_BUILD)/functions_bad/syndrome_half_swapped \
	  $(OWN_FUNCTIONS))

# the layout in hand; a missing one fails every check that needs it
define own_layout_present
@test -f $(OWN_LAYOUT).def || { echo "$@: $(OWN_LAYOUT).def is missing, so the check cannot run"; exit 1; }
endef

# the kit's cell models under every threshold flavour, a run-time copy
$(OWN_KIT_CELLS): scripts/kit_cell_models.py
	@mkdir -p $(@D)
	python3 scripts/kit_cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# the netlist of the layout in hand, rewritten at every run
own-netlist:
	$(own_layout_present)
	@mkdir -p $(dir $(OWN_NETLIST))
	DEF=$(OWN_LAYOUT).def NETLIST_OUT=$(OWN_NETLIST) openroad -exit -no_init scripts/def_netlist.tcl \
	  > $(OWN_BUILD)/$(OWN_NAME)/netlist.log 2>&1 || { tail -20 $(OWN_BUILD)/$(OWN_NAME)/netlist.log; exit 1; }

# scan shift through every chain
# The chains are traced in the netlist, and the shift bench then checks each one's length
# and inversion by simulation.
own-scan-trace: own-netlist $(OWN_KIT_CELLS)
	@mkdir -p $(OWN_BUILD)/$(OWN_NAME)/scan
	python3 scripts/scan_chains.py $(OWN_NETLIST) $(OWN_BUILD)/$(OWN_NAME)/scan/scan_chains_pkg.sv
	@printf '%s\n' $(OWN_KIT_CELLS) $(OWN_NETLIST) $(OWN_MACRO_MODELS) \
	  $(OWN_BUILD)/$(OWN_NAME)/scan/scan_chains_pkg.sv tests/scan_shift_tb.sv > $(OWN_BUILD)/$(OWN_NAME)/scan/files.f

own-scan-bad-trace: $(OWN_KIT_CELLS)
	@mkdir -p $(OWN_BUILD)/scan_bad
	python3 scripts/scan_chains.py tests/cases/scan_gate_closed.v $(OWN_BUILD)/scan_bad/scan_chains_pkg.sv
	@printf '%s\n' $(OWN_KIT_CELLS) tests/cases/scan_gate_closed.v \
	  $(OWN_BUILD)/scan_bad/scan_chains_pkg.sv tests/scan_shift_tb.sv > $(OWN_BUILD)/scan_bad/files.f

# four-state reset check, file lists of the RTL, the synthesized netlist and the broken block
own-xcheck-files: $(OWN_KIT_CELLS) $(BUILD)/synth/mrx_rx.v
	@mkdir -p $(OWN_BUILD)/xcheck
	@printf '%s\n' $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_L.v $(OWN_MACRO_MODELS) tests/xcheck_tb.sv \
	  > $(OWN_BUILD)/xcheck/rtl.f
	@printf '%s\n' $(OWN_KIT_CELLS) $(SYNTH_NETLIST) $(OWN_MACRO_MODELS) tests/xcheck_tb.sv \
	  > $(OWN_BUILD)/xcheck/synth.f
	@printf '%s\n' tests/cases/xcheck_unreset.sv tests/xcheck_tb.sv > $(OWN_BUILD)/xcheck/bad.f

# idle against full-load power
# The workload runs on the layout's netlist, and its activity in the sustained and idle
# windows is read back onto every cell pin of the layout.
own-power-files: own-netlist $(OWN_KIT_CELLS)
	@mkdir -p $(OWN_BUILD)/$(OWN_NAME)/power
	@printf '%s\n' rtl/mrx_pkg.sv $(OWN_KIT_CELLS) $(OWN_NETLIST) $(OWN_MACRO_MODELS) \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	  > $(OWN_BUILD)/$(OWN_NAME)/power/files.f

OWN_POWER = DEF=$(OWN_LAYOUT).def POWER_SCOPE=mrx_tb/dut BUSY_SAIF=$(OWN_BUILD)/$(OWN_NAME)/power/busy.saif \
            IDLE_SAIF=$(OWN_BUILD)/$(OWN_NAME)/power/idle.saif openroad -exit -no_init scripts/idle_power.tcl

own-power-saif: own-power-activity
	for window in busy idle; do \
	  python3 scripts/saif_pins.py $(OWN_NETLIST) $(OWN_BUILD)/$(OWN_NAME)/power/$$window.act \
	    $(OWN_BUILD)/$(OWN_NAME)/power/$$window.saif || exit 1; \
	done

own-power: own-power-saif
	$(OWN_POWER) > $(OWN_BUILD)/$(OWN_NAME)/power/power.log 2>&1; status=$$?; \
	  grep '^layout\|^activity\|^the layout\|^busy\|^idle\|^FIGURE\|^IDLE POWER' $(OWN_BUILD)/$(OWN_NAME)/power/power.log; \
	  grep -q '^IDLE POWER' $(OWN_BUILD)/$(OWN_NAME)/power/power.log || tail -20 $(OWN_BUILD)/$(OWN_NAME)/power/power.log; \
	  exit $$status

own-power-bad: own-power-saif
	$(call own_expect_failure,$(OWN_BUILD)/$(OWN_NAME)/power/bad.log,^IDLE POWER MISS,\
	  BREAK=tests/cases/idle_gates_open.tcl $(OWN_POWER))

# clock skew and insertion delay at SS and FF, one corner a run
OWN_CLOCKS = DEF=$(OWN_LAYOUT).def PARASITICS=$(OWN_PARASITICS) openroad -exit -no_init scripts/clock_report.tcl

own-clocks:
	$(own_layout_present)
	@mkdir -p $(OWN_BUILD)/$(OWN_NAME)/clocks
	@failed=0; for corner in slow fast; do \
	  CORNER=$$corner $(OWN_CLOCKS) > $(OWN_BUILD)/$(OWN_NAME)/clocks/$$corner.log 2>&1 || failed=1; \
	  grep '^layout\|^clk\|^ctl_clk\|^  earliest\|^clock gates\|^FIGURE\|^CLOCK FAIL\|^clock report' $(OWN_BUILD)/$(OWN_NAME)/clocks/$$corner.log \
	    || tail -20 $(OWN_BUILD)/$(OWN_NAME)/clocks/$$corner.log; \
	done; exit $$failed

own-clocks-bad:
	$(own_layout_present)
	$(call own_expect_failure,$(OWN_BUILD)/$(OWN_NAME)/clocks/bad.log,^CLOCK FAIL clk skew,\
	  BREAK=tests/cases/clock_late_leaf.tcl CORNER=slow $(OWN_CLOCKS))

# utilization, SLVT share and gated flops on their broken inputs
own-targets-bad:
	$(call own_expect_failure,$(OWN_BUILD)/targets/slvt.log,^MISS SLVT,\
	  python3 scripts/netlist_figures.py tests/cases/figures_slvt_bad.v --check)
	$(call own_expect_failure,$(OWN_BUILD)/targets/gated.log,^MISS .* behind clock gates,\
	  python3 scripts/netlist_figures.py tests/cases/figures_ungated_bad.v --check)

own-utilization-bad: $(PLACED_DEF)
	$(call own_expect_failure,$(OWN_BUILD)/targets/utilization.log,^FAIL utilization,\
	  DEF=$(PLACED_DEF) BREAK=tests/cases/utilization_bad.tcl openroad -exit -no_init scripts/check_floorplan.tcl)

# media pin order on the routed layout
MEDIA_ORDER := flow/pins/media_east.txt

own-media-pins:
	$(own_layout_present)
	python3 scripts/media_pins.py check --def $(OWN_LAYOUT).def --order $(MEDIA_ORDER)

own-media-pins-bad:
	$(own_layout_present)
	@mkdir -p $(OWN_BUILD)/media_pins
	awk '/^(UNITS|DIEAREA)/ {print} /^PINS/ {pins = 1} pins {print} /^END PINS/ {exit}' $(OWN_LAYOUT).def \
	  | sed -f tests/cases/media_pin_moved.sed > $(OWN_BUILD)/media_pins/moved.def
	$(call own_expect_failure,$(OWN_BUILD)/media_pins/bad.log,^FAIL media-pin-order,\
	  python3 scripts/media_pins.py check --def $(OWN_BUILD)/media_pins/moved.def --order $(MEDIA_ORDER))

# the pin table for the controller team, from the routed layout and its SS timing model
# MEDIA_PINS_LAYOUT names the run and commit of the layout in the table.
MEDIA_PINS_LAYOUT ?= the routed layout of commit $(shell git rev-parse --short HEAD)
MEDIA_PINS_MODEL ?= $(FLOW_BUILD)/handoff/mrx_rx_slow.lib

media-pins:
	$(own_layout_present)
	@test -f $(MEDIA_PINS_MODEL) || { echo "$@: $(MEDIA_PINS_MODEL) is missing, so the table cannot be written"; exit 1; }
	python3 scripts/media_pins.py table --def $(OWN_LAYOUT).def --order $(MEDIA_ORDER) --liberty $(MEDIA_PINS_MODEL) \
	  --layout "$(MEDIA_PINS_LAYOUT)" --out doc/media_pins.rst

# hand-off views read back
# Each view is read by the tool that a chip team would use on it: the GDS by KLayout, the LEF
# and the netlist by the layout tool (tools/handoff_read.mk), the timing models, parasitics and
# constraints by OpenSTA. The views are read where they lie and never rebuilt from here, so
# make handoff comes first.
READ_VIEWS ?= $(FLOW_BUILD)/handoff
READ_OUT ?= $(BUILD)/handoff_read
READ_FILES := mrx_rx.gds mrx_rx.lef mrx_rx.v mrx_rx.spef mrx_rx_slow.lib mrx_rx_fast.lib mrx_rx_func.sdc mrx_rx_shift.sdc
READ_SESSIONS := gds lef netlist $(foreach corner,slow fast,$(foreach read,netlist_func netlist_shift model,$(read)_$(corner)))
READ_TIMER = READ_VIEWS=$(READ_VIEWS) READ_OUT=$(READ_OUT) sta -no_splash -threads 4 -exit scripts/handoff_read_timing.tcl

handoff-read-views:
	@for file in $(READ_FILES); do \
	  test -f $(READ_VIEWS)/$$file || { echo "$@: $(READ_VIEWS)/$$file is missing, so the views cannot be read"; exit 1; }; \
	done
	@rm -rf $(READ_OUT) && mkdir -p $(READ_OUT)

handoff-read-gds: handoff-read-views
	@klayout -zz -rd gds_file=$(READ_VIEWS)/mrx_rx.gds -rd design=mrx_rx -rd out_dir=$(READ_OUT) \
	  -r scripts/handoff_read_gds.py > $(READ_OUT)/gds.log 2>&1; echo $$? > $(READ_OUT)/gds.status; \
	  echo "gds: exit $$(cat $(READ_OUT)/gds.status)"; grep '^FIGURE' $(READ_OUT)/gds.log

# one session for each corner and mode, and one for each corner's timing model
handoff-read-timing: handoff-read-views
	@for corner in slow fast; do \
	  for read in netlist_func netlist_shift model; do \
	    CORNER=$$corner READ=$$read $(READ_TIMER) > $(READ_OUT)/$${read}_$$corner.log 2>&1; \
	    echo $$? > $(READ_OUT)/$${read}_$$corner.status; \
	    echo "$${read}_$$corner: exit $$(cat $(READ_OUT)/$${read}_$$corner.status)"; \
	    grep '^FIGURE' $(READ_OUT)/$${read}_$$corner.log; \
	  done; \
	done

handoff-read: handoff-read-gds handoff-read-layout handoff-read-timing
	@python3 scripts/handoff_read_summary.py $(READ_OUT) $(READ_SESSIONS) > $(READ_OUT)/summary.txt; status=$$?; \
	  cat $(READ_OUT)/summary.txt; exit $$status

# The broken views lack one media pin in the LEF, so the LEF and the netlist disagree.
READ_BAD_VIEWS := $(BUILD)/handoff_bad_views

handoff-read-bad:
	@rm -rf $(READ_BAD_VIEWS) && mkdir -p $(READ_BAD_VIEWS)
	@for file in $(READ_FILES); do \
	  test -f $(READ_VIEWS)/$$file || { echo "$@: $(READ_VIEWS)/$$file is missing, so the check cannot run"; exit 1; }; \
	  ln -s $(abspath $(READ_VIEWS))/$$file $(READ_BAD_VIEWS)/$$file; \
	done
	@rm $(READ_BAD_VIEWS)/mrx_rx.lef
	sed -f tests/cases/handoff_lef_pin_dropped.sed $(READ_VIEWS)/mrx_rx.lef > $(READ_BAD_VIEWS)/mrx_rx.lef
	$(MAKE) --no-print-directory handoff-read-layout READ_VIEWS=$(READ_BAD_VIEWS) READ_OUT=$(BUILD)/handoff_read_bad
	$(call own_expect_failure,$(BUILD)/handoff_read_bad/bad.log,^FAIL pins: netlist differs,\
	  python3 scripts/handoff_read_summary.py $(BUILD)/handoff_read_bad lef netlist)
