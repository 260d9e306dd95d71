# Clock insertion at the partition's clock pins

CLOCK_PINS_VIEWS ?= $(BUILD)/bsr_partition/views_routed
CLOCK_PINS_TRANSITION ?= 10
CLOCK_PINS_OUTPUT ?= $(BUILD)/checks/clock_pins.rst
CLOCK_PINS = python3 scripts/clock_pins.py --cell bsr_partition --pins core_clk port_clk \
  --transition $(CLOCK_PINS_TRANSITION)

.PHONY: clock-pins clock-pins-broken

# Write the table from the routed views, which must already exist
clock-pins:
	@rm -f $(CLOCK_PINS_OUTPUT)
	@$(CLOCK_PINS) --views $(CLOCK_PINS_VIEWS) --output $(CLOCK_PINS_OUTPUT)

# Broken views, each of which must fail the table
# Each case folder holds the three views, one of them damaged or left out.
CLOCK_PINS_BROKEN_DIR := $(BUILD)/checks/broken/clock_pins
CLOCK_PINS_BREAK := python3 tests/cases/clock_pins/break_view.py

clock-pins-broken:
	@rm -rf $(CLOCK_PINS_BROKEN_DIR)
	@for case in renamed garbled missing; do \
	  mkdir -p $(CLOCK_PINS_BROKEN_DIR)/$$case; \
	  cp $(CLOCK_PINS_VIEWS)/bsr_partition_{slow,typical,fast}.lib $(CLOCK_PINS_BROKEN_DIR)/$$case/; \
	done
	@$(CLOCK_PINS_BREAK) --input $(CLOCK_PINS_VIEWS)/bsr_partition_slow.lib \
	  --output $(CLOCK_PINS_BROKEN_DIR)/renamed/bsr_partition_slow.lib --rename-pin port_clk
	@$(CLOCK_PINS_BREAK) --input $(CLOCK_PINS_VIEWS)/bsr_partition_typical.lib \
	  --output $(CLOCK_PINS_BROKEN_DIR)/garbled/bsr_partition_typical.lib --garble-pin core_clk
	@rm $(CLOCK_PINS_BROKEN_DIR)/missing/bsr_partition_fast.lib
	@for case in renamed garbled missing; do \
	  echo "clock-pins-broken: $$case view"; \
	  ! $(CLOCK_PINS) --views $(CLOCK_PINS_BROKEN_DIR)/$$case > $(CLOCK_PINS_BROKEN_DIR)/$$case.log 2>&1 \
	    || { echo "clock-pins-broken: the $$case view passed"; exit 1; }; \
	  grep "^CLOCK PINS FAIL" $(CLOCK_PINS_BROKEN_DIR)/$$case.log; \
	done
	@grep -q "^CLOCK PINS FAIL: .*clock pin port_clk is missing" $(CLOCK_PINS_BROKEN_DIR)/renamed.log
	@grep -q "^CLOCK PINS FAIL: .*values is not a list of numbers" $(CLOCK_PINS_BROKEN_DIR)/garbled.log
	@grep -q "^CLOCK PINS FAIL: .*bsr_partition_fast.lib is missing" $(CLOCK_PINS_BROKEN_DIR)/missing.log
	@echo "clock-pins-broken: every broken view failed the table, as it must"
