# Core clock period

# The constraints define the period; make reads the same line
CORE_CLOCK_FILE := constraints/core_clock.tcl
CORE_PERIOD_PS := $(shell sed -n 's/^set core_clk_period \([0-9][0-9.]*\)$$/\1/p' $(CORE_CLOCK_FILE))
ifneq ($(words $(CORE_PERIOD_PS)),1)
$(error $(CORE_CLOCK_FILE) must hold exactly one "set core_clk_period PS" line)
endif
CORE_PERIOD_NS := $(shell awk 'BEGIN { printf "%.4g", $(CORE_PERIOD_PS) / 1000 }')

# Design files for sign-off, with the core clock's period filled in
DESIGN_DIR := build/designs
DESIGN_FILES := $(addprefix $(DESIGN_DIR)/,bsr_partition.json bsr_top.json)

.PHONY: design-files design-file-broken
design-files: $(DESIGN_FILES)

$(DESIGN_DIR)/%.json: designs/%.json $(CORE_CLOCK_FILE) scripts/design_file.py
	@mkdir -p $(@D)
	python3 scripts/design_file.py --period-ns $(CORE_PERIOD_NS) $< $@

# The script must refuse a design file that already states the core period
design-file-broken: scripts/design_file.py
	@mkdir -p $(DESIGN_DIR)/broken
	@sed 's/"port": "core_clk"/"port": "core_clk", "period_ns": 0.8889/' designs/bsr_top.json > $(DESIGN_DIR)/broken/bsr_top.json
	@if python3 scripts/design_file.py --period-ns $(CORE_PERIOD_NS) $(DESIGN_DIR)/broken/bsr_top.json \
	    $(DESIGN_DIR)/broken/out.json; then \
	  echo "design-file-broken: a stated core period was accepted"; exit 1; \
	else \
	  echo "design-file-broken: a stated core period was refused, as it must be"; \
	fi
