# testbench runs in Poppy (sim) and in Verilator (sim-verilator), included by the root Makefile

SIM_DIR := $(BUILD)/tb
SIM_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
SIM_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS := $(sort $(wildcard tb/models/*.v))
SIM_FILES := $(RTL_FILES) $(SIM_MODELS) $(SIM_BENCH)
SIM_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_RUNS ?= $(shell python3 -c 'import json; print(",".join(json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_SEED ?= 1
SIM_THREADS := 4

# a run passes when its last line, figures and the simulator's own closing lines aside, is BENCH PASS
define sim_verdict
grep -v '^FIGURE \|^- \|^[[:space:]]*$$' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log
endef

# each run's log is build/tb/SIMULATOR/NAME.log, NAME being its plusargs without the plus signs
define sim_runs
@fail=0; pass=0; runs='$(SIM_RUNS)'; IFS=','; for run in $$runs; do \
  unset IFS; name=$$(echo $$run | sed 's/+//g; s/ /,/g'); log=$(SIM_DIR)/$(1)/$$name.log; \
  start=$$(date +%s.%N); $(2) $$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  if $(sim_verdict); then pass=$$((pass + 1)); verdict=pass; else fail=$$((fail + 1)); verdict=FAIL; fi; \
  printf '%-28s %-5s %6.1f s  %s\n' "$$name" $$verdict $$seconds "$$(grep -m1 'MISMATCH' $$log | cut -c1-150)"; \
  IFS=','; \
done; unset IFS; echo "$(1): $$pass passed, $$fail failed"; test $$fail -eq 0
endef

.PHONY: sim sim-verilator

# the file lists are rewritten only when they change, so that a new list rebuilds the bench
$(SIM_DIR)/poppy/files.f $(SIM_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

sim: $(SIM_DIR)/poppy/files.f
	$(call sim_runs,poppy,poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS))

$(SIM_DIR)/verilator/obj/bench: $(SIM_FILES) $(SIM_DIR)/files.f
	@rm -rf $(SIM_DIR)/verilator && mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --x-initial unique --x-assign unique --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/verilator/obj -o bench \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" $(SIM_FILES) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { grep -A3 '%Error' $(SIM_DIR)/verilator/build.log | head -40; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/obj/bench
	$(call sim_runs,verilator,$(SIM_DIR)/verilator/obj/bench +verilator+seed+$(SIM_SEED))
