# Placed cells by class

CELLS_DIR = $(BUILD)/checks/cells
CELLS_STAGE ?= final/final

.PHONY: cell-classes bsr_partition-cell-classes bsr_top-cell-classes cell-classes-broken

# Count one level's cells on a saved stage
# The count reads whatever database stands and never starts the layout, so
# CELLS_STAGE can name any stage. A count passes only on status 0 and a
# passing class line.
# $(1): level
define cells_run
	@mkdir -p $(CELLS_DIR)
	@echo "== $(1): cells by class on $(CELLS_STAGE).odb, log in $(CELLS_DIR)/$(1).log"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) CELLS_STAGE=$(CELLS_STAGE) $(PNR) scripts/cell_classes.tcl \
	  > $(CELLS_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(CELLS|CHECK)' $(CELLS_DIR)/$(1).log > $(CELLS_DIR)/$(1).txt.part; \
	cat $(CELLS_DIR)/$(1).txt.part; \
	if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS classes:' $(CELLS_DIR)/$(1).txt.part; then \
	  echo "== $(1): cells by class failed with status $$status"; rm -f $(CELLS_DIR)/$(1).txt.part; exit 1; \
	fi; \
	mv $(CELLS_DIR)/$(1).txt.part $(CELLS_DIR)/$(1).txt
endef

bsr_partition-cell-classes:
	$(call cells_run,bsr_partition)

bsr_top-cell-classes:
	$(call cells_run,bsr_top)

cell-classes: bsr_partition-cell-classes bsr_top-cell-classes

# Check that the count fails on two faulty copies of the routed partition
CELLS_BROKEN_DIR = $(CELLS_DIR)/broken
cell-classes-broken: tests/cases/cells/add_unknown_cell.tcl tests/cases/cells/mystery.lef
	@test -f $(BUILD)/bsr_partition/final/final.odb || { echo "cell-classes-broken: no routed partition"; exit 1; }
	@rm -rf $(CELLS_BROKEN_DIR) && mkdir -p $(CELLS_BROKEN_DIR)/cut/bsr_partition/final
	@echo "== bsr_partition: cells by class on a database cut short"
	@head -c 2000000 $(BUILD)/bsr_partition/final/final.odb > $(CELLS_BROKEN_DIR)/cut/bsr_partition/final/final.odb
	@! LEVEL=bsr_partition BUILD_DIR=$(CELLS_BROKEN_DIR)/cut/bsr_partition \
	  CELLS_NETLIST=$(BUILD)/bsr_partition/synth/synth.v $(PNR) scripts/cell_classes.tcl \
	  > $(CELLS_BROKEN_DIR)/cut.log 2>&1
	@grep -E '^CHECK' $(CELLS_BROKEN_DIR)/cut.log
	@grep -q '^CHECK FAIL input:' $(CELLS_BROKEN_DIR)/cut.log
	@echo "== bsr_partition: cells by class with a cell of an unknown kind"
	@LAYOUT_INPUT=$(BUILD)/bsr_partition/final/final.odb \
	  LAYOUT_OUTPUT=$(CELLS_BROKEN_DIR)/unknown/bsr_partition/final/final.odb \
	  $(PNR) tests/cases/cells/add_unknown_cell.tcl > $(CELLS_BROKEN_DIR)/add_unknown_cell.log 2>&1
	@grep -E '^CASE' $(CELLS_BROKEN_DIR)/add_unknown_cell.log
	@! LEVEL=bsr_partition BUILD_DIR=$(CELLS_BROKEN_DIR)/unknown/bsr_partition \
	  CELLS_NETLIST=$(BUILD)/bsr_partition/synth/synth.v $(PNR) scripts/cell_classes.tcl \
	  > $(CELLS_BROKEN_DIR)/unknown.log 2>&1
	@grep -E '^CHECK|no class' $(CELLS_BROKEN_DIR)/unknown.log
	@grep -q '^CHECK FAIL classes:' $(CELLS_BROKEN_DIR)/unknown.log
	@echo "cell-classes-broken: the count failed on both faulty copies, as it must"

# Count the synthesized cells of each level by unit
# The largest units are counted by their own sub-units.
UNITS_SPLIT_bsr_partition = u_mac_array
UNITS_SPLIT_bsr_top = u_beam_path

.PHONY: cells-by-unit cells-by-unit-broken
cells-by-unit: scripts/cells_by_unit.py
	@mkdir -p $(CELLS_DIR)
	@for level in $(LEVELS); do \
	  echo "== $$level: synthesized cells by unit"; \
	  split=$(UNITS_SPLIT_bsr_partition); [ $$level = bsr_top ] && split=$(UNITS_SPLIT_bsr_top); \
	  python3 scripts/cells_by_unit.py $(BUILD)/$$level/synth/synth.v --split $$split \
	    > $(CELLS_DIR)/$${level}_units.txt.part; status=$$?; \
	  cat $(CELLS_DIR)/$${level}_units.txt.part; \
	  if [ $$status -ne 0 ] || ! grep -q '^UNITS PASS' $(CELLS_DIR)/$${level}_units.txt.part; then \
	    echo "== $$level: cells by unit failed with status $$status"; exit 1; \
	  fi; \
	  mv $(CELLS_DIR)/$${level}_units.txt.part $(CELLS_DIR)/$${level}_units.txt; \
	done

# Check that the count by unit fails on a netlist with a cell of an unknown kind
cells-by-unit-broken: scripts/cells_by_unit.py tests/cases/cells/unknown_cell.v
	@echo "== cells by unit on a netlist with a cell of an unknown kind"
	@! python3 scripts/cells_by_unit.py tests/cases/cells/unknown_cell.v > $(CELLS_DIR)/unknown_cell_units.txt 2>&1
	@cat $(CELLS_DIR)/unknown_cell_units.txt
	@grep -q '^UNITS FAIL: no output pin known' $(CELLS_DIR)/unknown_cell_units.txt
	@echo "cells-by-unit-broken: the count failed, as it must"
