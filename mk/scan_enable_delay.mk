# Scan enable delay over both levels

SCAN_DELAY_CORNERS ?= slow typical fast
SCAN_DELAY_SPEFS = $(call flat_spefs,$(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF),$(SCAN_DELAY_CORNERS))

.PHONY: scan-enable-delay scan-enable-delay-broken

# Time scan_en from its pin to every scan flop and clock gate, one corner a session
scan-enable-delay: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(SCAN_DELAY_SPEFS) \
    $(FLAT_SOURCES) scripts/scan_enable_delay.tcl flat-inputs
	$(call flat_run,scripts/scan_enable_delay.tcl,SCAN DELAY,capture,$(SCAN_DELAY_CORNERS),scan_enable_delay,$(FLAT_REPORTS_DIR),\
	  $(FLAT_TOP_NETLIST),$(FLAT_PARTITION_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_SPEF))

# A partition netlist with one scan flop's enable tied low must fail
SCAN_DELAY_BROKEN_DIR := $(FLAT_DIR)/broken/scan_enable_delay
SCAN_DELAY_TIED := bank_drop_q$$_DFF_P_

scan-enable-delay-broken: $(FLAT_PARTITION_NETLIST) tests/cases/scan_enable_delay/tie_enable.py
	@mkdir -p $(SCAN_DELAY_BROKEN_DIR)
	@python3 tests/cases/scan_enable_delay/tie_enable.py --input $(FLAT_PARTITION_NETLIST) \
	  --output $(SCAN_DELAY_BROKEN_DIR)/partition_tied.v --instance '$(SCAN_DELAY_TIED)'
	@! $(MAKE) --no-print-directory scan-enable-delay SCAN_DELAY_CORNERS=slow \
	  FLAT_PARTITION_NETLIST=$(SCAN_DELAY_BROKEN_DIR)/partition_tied.v FLAT_REPORTS_DIR=$(SCAN_DELAY_BROKEN_DIR)
	@grep -q '^SCAN DELAY FAIL capture slow: .*u_part0/bank_drop_q._DFF_P_/SE is not reached from scan_en' \
	  $(SCAN_DELAY_BROKEN_DIR)/logs/scan_enable_delay_capture_slow.log
	@echo "scan-enable-delay-broken: the tied enable failed the check, as it must"
