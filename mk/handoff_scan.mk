# Scan description for ATPG

HANDOFF ?= $(BUILD)/handoff
SCAN_TRACE_DIR ?= $(BUILD)/checks/scan_trace

.PHONY: handoff-scan handoff-scan-broken

# Trace the chains of a routed level, with each flop's clocks in every mode
# The top is loaded with the partition's timing views.
$(SCAN_TRACE_DIR)/bsr_top_trace.tsv: $(BUILD)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition_slow.lib \
  $(BUILD)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition_fast.lib

$(SCAN_TRACE_DIR)/%_trace.tsv: $(BUILD)/%/final/final.odb scripts/scan_trace.tcl flow/load_corners.tcl \
    flow/settings.tcl flow/%.cfg.tcl constraints/%_func.sdc constraints/%_shift.sdc constraints/%_capture.sdc
	@mkdir -p $(@D)
	@echo "== $*: scan trace of final/final.odb, log in $(SCAN_TRACE_DIR)/$*_trace.log"
	@rm -f $@
	@LEVEL=$* BUILD_DIR=$(BUILD)/$* SCAN_TRACE=$@ $(PNR) scripts/scan_trace.tcl > $(SCAN_TRACE_DIR)/$*_trace.log 2>&1; \
	status=$$?; \
	grep -E '^TRACE' $(SCAN_TRACE_DIR)/$*_trace.log; \
	if [ $$status -ne 0 ] || [ ! -f $@ ]; then \
	  echo "== $*: scan trace failed with status $$status"; rm -f $@; exit 1; \
	fi

# Describe a level from its trace, and check it against the stitch lists and
# against the chain lengths that the flush simulation takes from them
SCAN_DESCRIBE = python3 scripts/scan_description.py

$(HANDOFF)/bsr_partition/bsr_partition_scan_chains.txt: $(SCAN_TRACE_DIR)/bsr_partition_trace.tsv \
    $(SCAN_CHAINS) $(SCAN_NETLIST) scripts/scan_description.py scripts/scan_chain_params.py
	@echo "== bsr_partition: scan description"
	@python3 scripts/scan_chain_params.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --params $(SCAN_TRACE_DIR)/bsr_partition_flush.svh > $(SCAN_TRACE_DIR)/bsr_partition_flush.log 2>&1 \
	  || { cat $(SCAN_TRACE_DIR)/bsr_partition_flush.log; exit 1; }
	$(SCAN_DESCRIBE) --level bsr_partition --trace $< --stitch $(SCAN_CHAINS) \
	  --flush-params $(SCAN_TRACE_DIR)/bsr_partition_flush.svh --output $@ --json $(@:.txt=.json)

$(HANDOFF)/bsr_top/bsr_top_scan_chains.txt: $(SCAN_TRACE_DIR)/bsr_top_trace.tsv $(SCAN_TRACE_DIR)/bsr_partition_trace.tsv \
    $(SCAN_TOP_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_BLOCK_CHAINS) $(SCAN_BLOCK_NETLIST) \
    scripts/scan_description.py scripts/scan_chain_params.py
	@echo "== bsr_top: scan description"
	@python3 scripts/scan_chain_params.py --chains $(SCAN_TOP_CHAINS) --netlist $(SCAN_TOP_NETLIST) \
	  --block-chains $(SCAN_BLOCK_CHAINS) --block-netlist $(SCAN_BLOCK_NETLIST) \
	  --params $(SCAN_TRACE_DIR)/bsr_top_flush.svh > $(SCAN_TRACE_DIR)/bsr_top_flush.log 2>&1 \
	  || { cat $(SCAN_TRACE_DIR)/bsr_top_flush.log; exit 1; }
	$(SCAN_DESCRIBE) --level bsr_top --trace $< --stitch $(SCAN_TOP_CHAINS) \
	  --block-trace $(SCAN_TRACE_DIR)/bsr_partition_trace.tsv --block-stitch $(SCAN_BLOCK_CHAINS) \
	  --flush-params $(SCAN_TRACE_DIR)/bsr_top_flush.svh --output $@ --json $(@:.txt=.json)

handoff-scan: $(HANDOFF)/bsr_partition/bsr_partition_scan_chains.txt $(HANDOFF)/bsr_top/bsr_top_scan_chains.txt

# Copies of the routed partition with two flops of chain 2 in swapped order
# and with chain 1 cut at its 200th flop; passes only when the description
# refuses both
SCAN_BROKEN_DIR = $(SCAN_TRACE_DIR)/broken
SCAN_BROKEN_CASES = swap cut

handoff-scan-broken: $(BUILD)/bsr_partition/final/final.odb $(SCAN_CHAINS) $(SCAN_NETLIST) \
    tests/cases/scan/break_chain.tcl scripts/scan_trace.tcl scripts/scan_description.py scripts/scan_chain_params.py
	@mkdir -p $(SCAN_BROKEN_DIR)
	@python3 scripts/scan_chain_params.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --params $(SCAN_BROKEN_DIR)/flush.svh > $(SCAN_BROKEN_DIR)/flush.log 2>&1 \
	  || { cat $(SCAN_BROKEN_DIR)/flush.log; exit 1; }
	@for case in $(SCAN_BROKEN_CASES); do \
	  copy=$(SCAN_BROKEN_DIR)/$$case/bsr_partition; \
	  rm -rf $$copy && mkdir -p $$copy/final; \
	  LAYOUT_INPUT=$(BUILD)/bsr_partition/final/final.odb LAYOUT_OUTPUT=$$copy/final/final.odb \
	    CASE_KIND=$$case CASE_CHAINS=$(SCAN_CHAINS) $(PNR) tests/cases/scan/break_chain.tcl \
	    > $(SCAN_BROKEN_DIR)/$$case.log 2>&1 \
	    || { grep -E '^CASE' $(SCAN_BROKEN_DIR)/$$case.log; echo "$@: the $$case copy was not made"; exit 1; }; \
	  grep -E '^CASE' $(SCAN_BROKEN_DIR)/$$case.log; \
	  LEVEL=bsr_partition BUILD_DIR=$$copy SCAN_TRACE=$(SCAN_BROKEN_DIR)/$$case/trace.tsv $(PNR) scripts/scan_trace.tcl \
	    > $(SCAN_BROKEN_DIR)/$$case/trace.log 2>&1 \
	    || { echo "$@: the trace of the $$case copy did not run"; exit 1; }; \
	  if $(SCAN_DESCRIBE) --level bsr_partition --trace $(SCAN_BROKEN_DIR)/$$case/trace.tsv --stitch $(SCAN_CHAINS) \
	      --flush-params $(SCAN_BROKEN_DIR)/flush.svh --output $(SCAN_BROKEN_DIR)/$$case/scan_chains.txt \
	      > $(SCAN_BROKEN_DIR)/$$case/description.log 2>&1; then \
	    echo "$@: the description passed on the $$case copy"; echo "$@: FAIL"; exit 1; \
	  fi; \
	  grep -E '^SCAN DESCRIPTION FAIL' $(SCAN_BROKEN_DIR)/$$case/description.log; \
	  case $$case in swap) reason="differs from the stitch list|stitch list [0-9]+";; *) reason="scan successors";; esac; \
	  grep -Eq "^SCAN DESCRIPTION FAIL.*($$reason)" $(SCAN_BROKEN_DIR)/$$case/description.log \
	    || { echo "$@: the $$case copy failed for another reason"; echo "$@: FAIL"; exit 1; }; \
	  echo "$@: the description refused the $$case copy, as it must"; \
	done; \
	echo "$@: PASS"
