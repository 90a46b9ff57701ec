# synthesis and equivalence rules, included by the root Makefile

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
              $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
              $(ASAP7_LIB_DIR)/fakeram_256x128.lib \
              $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# layout repairs with RVT cells too
EQ_LIBS := $(SYNTH_LIBS) $(filter-out $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib, \
                             $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)))

# taps, fill and decaps carry no logic and have no Liberty view
ASAP7_CELL_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
PHYSICAL_CELLS := $(shell grep -h '^MACRO \(TAPCELL\|FILLER\|DECAP\)' $(ASAP7_CELL_LEFS) | cut -d' ' -f2)

SYNTH_DIR := $(BUILD)/synth
SYNTH_RUN := $(SYNTH_DIR)/run
SYNTH_NETLIST := $(SYNTH_DIR)/mrx_rx.v
SYNTH_SDC := $(SYNTH_DIR)/mrx_rx.sdc

# synthesis
$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(SYNTH_RUN)/mrx_rx.v: $(STAMPS)/synth.sha
	@rm -rf $(SYNTH_RUN) && mkdir -p $(SYNTH_RUN)
	gatesyn tools/synth.tcl $(SYNTH_RUN) mrx_rx $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_RUN)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_RUN)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_RUN)/synth.log

# The netlist and constraints are replaced only when their content changes, so later stages keep their dates.
$(SYNTH_NETLIST) $(SYNTH_SDC) &: $(SYNTH_RUN)/mrx_rx.v
	@cmp -s $(SYNTH_RUN)/mrx_rx.v $(SYNTH_NETLIST) || cp $(SYNTH_RUN)/mrx_rx.v $(SYNTH_NETLIST)
	@cmp -s $(SYNTH_RUN)/mrx_rx.sdc $(SYNTH_SDC) || cp $(SYNTH_RUN)/mrx_rx.sdc $(SYNTH_SDC)

# trial counts by unit: the same build with each module kept, optimised across its borders
synth-units: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)/units
	SYNTH_KEEP_UNITS=1 gatesyn tools/synth.tcl $(SYNTH_DIR)/units mrx_rx $(FUNC_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/units/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/units/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/units/units.txt

# equivalence
# The checker refuses paths through a link and inputs in its working folder, so each job runs in the real folder
# with its inputs in in/. The scan outputs are taken off both sides, and scan_en is held at 0. Where the reference
# holds an x (a read past the end of an array, say), the netlist may take any value there. The keys that the
# hints ask for (clock gates as enables) are added to the job.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_DIR = $(realpath $(BUILD))/eq/$(EQ_NAME)
EQ_HINTS ?= $(SYNTH_RUN)/hints

$(STAMPS)/eq_$(EQ_NAME).sha: $(EQ_NETLIST) FORCE
	$(call content_stamp,$(RTL_FILES) $(EQ_NETLIST) tools/remove_ports.py tools/tools.mk)

$(BUILD)/eq/$(EQ_NAME)/passed: $(STAMPS)/eq_$(EQ_NAME).sha
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top mrx_rx $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(abspath $(RTL_FILES)) > $(EQ_DIR)/ref.log 2>&1 \
	  || { cat $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/remove_ports.py mrx_rx $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mrx_rx'"; \
	  echo "verilog_design2_top: 'mrx_rx'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(EQ_DIR)/in/ref.found; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  sed -n 's/^# the job needs //p' $(EQ_DIR)/in/hints/hints.lec; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ctl_clk']"; \
	  echo "hints: ['in/hints']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [$(subst $(space),$(comma) ,$(foreach cell,$(PHYSICAL_CELLS),'$(cell)'))]"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(EQ_NETLIST): exit $$status, not proved"; exit 1; fi
	touch $@

# a placed or routed database as a netlist for the checker
$(BUILD)/flow/%.v: $(BUILD)/flow/%.odb tools/write_netlist.tcl
	ODB=$< NETLIST_OUT=$@ laypnr -exit tools/write_netlist.tcl > $(@:.v=.netlist.log) 2>&1 || { cat $(@:.v=.netlist.log); exit 1; }

equivalence: $(BUILD)/eq/$(EQ_NAME)/passed
	@echo "equivalence of $(EQ_NETLIST) to the RTL proved"

# the tools that no package brings
tools-present:
	@for tool in signoff gatesyn laypnr eqcheck openroad; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "FLOW_HOME has no asap7 platform"; exit 1; }

.PHONY: synth-units equivalence tools-present
