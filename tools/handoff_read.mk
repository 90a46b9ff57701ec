# hand-off views read back by laypnr, for handoff-read in scripts/ownchecks.mk
# Each session's exit status is kept beside its log, and the summary fails on any but 0.

READ_LAYOUT = READ_VIEWS=$(READ_VIEWS) READ_OUT=$(READ_OUT) $(PNR) -exit -threads 4 scripts/handoff_read_layout.tcl

.PHONY: handoff-read-layout

handoff-read-layout: handoff-read-views
	@for read in lef netlist; do \
	  READ=$$read $(READ_LAYOUT) > $(READ_OUT)/$$read.log 2>&1; echo $$? > $(READ_OUT)/$$read.status; \
	  echo "$$read: exit $$(cat $(READ_OUT)/$$read.status)"; grep '^FIGURE' $(READ_OUT)/$$read.log; \
	done
