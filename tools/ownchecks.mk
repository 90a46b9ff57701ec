# the simulator's runs of the project's own checks, included by the root Makefile
# File lists, the other steps and the variables used here come from scripts/ownchecks.mk.

OWN_SIM = poppy sim --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 4

.PHONY: own-scan own-scan-bad own-xcheck own-xcheck-bad own-power-activity

own-checks: own-scan own-scan-bad own-xcheck own-xcheck-bad

# scan shift on the layout's netlist with the kit's cell models
own-scan: own-scan-trace
	$(OWN_SIM) -nospecify -f $(OWN_BUILD)/$(OWN_NAME)/scan/files.f --top scan_shift_tb \
	  > $(OWN_BUILD)/$(OWN_NAME)/scan/shift.log 2>&1; status=$$?; \
	  grep '^chain\|^SCAN SHIFT' $(OWN_BUILD)/$(OWN_NAME)/scan/shift.log || tail -20 $(OWN_BUILD)/$(OWN_NAME)/scan/shift.log; \
	  exit $$status

own-scan-bad: own-scan-bad-trace
	$(call own_expect_failure,$(OWN_BUILD)/scan_bad/shift.log,^SCAN SHIFT FAIL,\
	  $(OWN_SIM) -nospecify -f $(OWN_BUILD)/scan_bad/files.f --top scan_shift_tb)

# four states from an unknown start, on the RTL and on the synthesized netlist
own-xcheck: own-xcheck-files
	@failed=0; for design in rtl synth; do \
	  $(OWN_SIM) -nospecify -f $(OWN_BUILD)/xcheck/$$design.f --top xcheck_tb > $(OWN_BUILD)/xcheck/$$design.log 2>&1 \
	    || failed=1; \
	  echo "$$design:"; grep -v 'warning' $(OWN_BUILD)/xcheck/$$design.log | grep '^[a-zA-Z]' | grep -v '^ *Time:'; \
	done; exit $$failed

own-xcheck-bad: own-xcheck-files
	$(call own_expect_failure,$(OWN_BUILD)/xcheck/bad.log,^cpl_valid *unknown,\
	  $(OWN_SIM) -f $(OWN_BUILD)/xcheck/bad.f --top xcheck_tb)

# workload activity of the sustained and idle windows
# The first run gives the windows. Each window is then run again with activity recorded from
# its start, and the run is cut off at its end, which the simulator reports as exit 1.
own-power-activity: own-power-files
	$(OWN_SIM) -nospecify -f $(OWN_BUILD)/$(OWN_NAME)/power/files.f --top mrx_tb +test=workload +period_ns=0.8333 \
	  > $(OWN_BUILD)/$(OWN_NAME)/power/workload.log 2>&1 || { tail -20 $(OWN_BUILD)/$(OWN_NAME)/power/workload.log; exit 1; }
	@grep -qx 'BENCH PASS' $(OWN_BUILD)/$(OWN_NAME)/power/workload.log || { echo "the workload failed on the netlist"; exit 1; }
	@for window in busy idle; do \
	  from=$$(awk "/^FIGURE $${window}_start_ns/ {printf \"%d\", \$$3 * 1000}" $(OWN_BUILD)/$(OWN_NAME)/power/workload.log); \
	  to=$$(awk "/^FIGURE $${window}_end_ns/ {printf \"%d\", \$$3 * 1000}" $(OWN_BUILD)/$(OWN_NAME)/power/workload.log); \
	  test -n "$$from" -a -n "$$to" || { echo "the workload printed no $$window window"; exit 1; }; \
	  echo "$$window window $$from to $$to ps"; \
	  rm -f $(OWN_BUILD)/$(OWN_NAME)/power/$$window.act; \
	  $(OWN_SIM) -nospecify -f $(OWN_BUILD)/$(OWN_NAME)/power/files.f --top mrx_tb +test=workload +period_ns=0.8333 \
	    --activity $(OWN_BUILD)/$(OWN_NAME)/power/$$window.act --activity-scope mrx_tb.dut --activity-from $$from \
	    -timeout $$to > $(OWN_BUILD)/$(OWN_NAME)/power/$$window.log 2>&1; \
	  if grep -q 'error\|ERROR\|FATAL\|BENCH FAIL' $(OWN_BUILD)/$(OWN_NAME)/power/$$window.log \
	    || ! grep -q "^(DURATION $$((to - from)))" $(OWN_BUILD)/$(OWN_NAME)/power/$$window.act; then \
	    echo "no activity for the $$window window"; tail -20 $(OWN_BUILD)/$(OWN_NAME)/power/$$window.log; exit 1; \
	  fi; \
	done
