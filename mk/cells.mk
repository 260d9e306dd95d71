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
