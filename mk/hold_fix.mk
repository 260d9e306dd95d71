# Hold-fix area and routed layout checks

HOLD_DIR = $(BUILD)/checks/hold
BROKEN_DIR = $(BUILD)/checks/broken
HOLD_STAGE ?= final/final

.PHONY: hold-fix-area check-final hold-fix-area-broken check-final-broken

# The routed database is written with the final DEF
$(BUILD)/%/final/final.odb: $(BUILD)/%/final/final.def ;

# Hold-fix cells of a level by mode and corner, against the area limit
# A run passes only on status 0 and a passing area line.
$(HOLD_DIR)/%.txt: $(BUILD)/%/$(HOLD_STAGE).odb scripts/hold_fix_area.tcl flow/load_corners.tcl flow/%.cfg.tcl
	@mkdir -p $(@D)
	@echo "== $*: hold-fix area on $(HOLD_STAGE).odb, log in $(HOLD_DIR)/$*.log"
	@LEVEL=$* BUILD_DIR=$(BUILD)/$* HOLD_STAGE=$(HOLD_STAGE) $(PNR) scripts/hold_fix_area.tcl 2>&1 \
	  | tee $(HOLD_DIR)/$*.log | grep --line-buffered -E '^(FLOW|HOLD|CHECK)'; \
	status=$${PIPESTATUS[0]}; \
	grep -E '^(HOLD|CHECK)' $(HOLD_DIR)/$*.log > $@.part; \
	if [ $$status -ne 0 ] || grep -q '^CHECK FAIL' $@.part || ! grep -q '^CHECK PASS hold_area:' $@.part; then \
	  echo "== $*: hold-fix area failed with status $$status"; rm -f $@.part; exit 1; \
	fi; \
	mv $@.part $@

hold-fix-area: $(HOLD_DIR)/bsr_partition.txt $(HOLD_DIR)/bsr_top.txt

# Check the routed layouts against the floorplan and scan targets
# The partition's report must judge its utilization and the top's its channels.
CHECK_FINAL_NEEDS_bsr_partition = utilization
CHECK_FINAL_NEEDS_bsr_top = channels

$(BUILD)/%/reports/check_final.txt: export STAGE = final
$(BUILD)/%/reports/check_final.txt: $(BUILD)/%/final/final.odb scripts/check_layout.tcl \
    scripts/check_channels.tcl scripts/check_scan.tcl
	$(call run_stage,$*,check_final,scripts/check_layout.tcl)
	@for name in $(CHECK_FINAL_NEEDS_$(notdir $*)); do \
	  grep -q "^CHECK PASS $$name:" $(BUILD)/$*/logs/check_final.log \
	    || { echo "== $*: no passing $$name line in the check"; exit 1; }; \
	done
	@mkdir -p $(@D) && grep -E '^CHECK' $(BUILD)/$*/logs/check_final.log > $@

check-final: $(BUILD)/bsr_partition/reports/check_final.txt $(BUILD)/bsr_top/reports/check_final.txt

# Copies of the routed layouts with a fault in each
# The partition gets hold buffers worth 5% of its core, which must fail both
# the hold-fix limit and the utilization band. The top gets a channel of 22 um.
$(BROKEN_DIR)/bsr_partition/final/final.odb: $(BUILD)/bsr_partition/final/final.odb tests/cases/hold/add_hold_cells.tcl
	@mkdir -p $(BROKEN_DIR)
	LAYOUT_INPUT=$< LAYOUT_OUTPUT=$@ $(PNR) tests/cases/hold/add_hold_cells.tcl > $(BROKEN_DIR)/add_hold_cells.log 2>&1
	@grep -E '^CASE' $(BROKEN_DIR)/add_hold_cells.log

$(BROKEN_DIR)/bsr_top/final/final.odb: $(BUILD)/bsr_top/final/final.odb tests/cases/hold/widen_channel.tcl
	@mkdir -p $(BROKEN_DIR)
	LAYOUT_INPUT=$< LAYOUT_OUTPUT=$@ $(PNR) tests/cases/hold/widen_channel.tcl > $(BROKEN_DIR)/widen_channel.log 2>&1
	@grep -E '^CASE' $(BROKEN_DIR)/widen_channel.log

# Each passes only when its check fails on the faulty copy for the planted reason
hold-fix-area-broken: $(BROKEN_DIR)/bsr_partition/final/final.odb
	@echo "== bsr_partition: hold-fix area on the copy with extra hold cells"
	@! LEVEL=bsr_partition BUILD_DIR=$(BROKEN_DIR)/bsr_partition $(PNR) scripts/hold_fix_area.tcl \
	  > $(BROKEN_DIR)/hold_fix_area.log 2>&1
	@grep -E '^CHECK' $(BROKEN_DIR)/hold_fix_area.log
	@grep -q '^CHECK FAIL hold_area:' $(BROKEN_DIR)/hold_fix_area.log
	@echo "hold-fix-area-broken: the check failed on the copy with extra hold cells, as it must"

check-final-broken: export STAGE = final
check-final-broken: $(BROKEN_DIR)/bsr_partition/final/final.odb $(BROKEN_DIR)/bsr_top/final/final.odb
	@echo "== bsr_partition: routed layout check on the copy with extra hold cells"
	@! LEVEL=bsr_partition BUILD_DIR=$(BROKEN_DIR)/bsr_partition $(PNR) scripts/check_layout.tcl \
	  > $(BROKEN_DIR)/check_final_partition.log 2>&1
	@grep -E '^CHECK (FAIL|PASS) utilization' $(BROKEN_DIR)/check_final_partition.log
	@grep -q '^CHECK FAIL utilization:' $(BROKEN_DIR)/check_final_partition.log
	@echo "== bsr_top: routed layout check on the copy with a wide channel"
	@rm -rf $(BROKEN_DIR)/bsr_partition/$(PARTITION_VIEWS)
	@cp -r $(BUILD)/bsr_partition/$(PARTITION_VIEWS) $(BROKEN_DIR)/bsr_partition/
	@! LEVEL=bsr_top BUILD_DIR=$(BROKEN_DIR)/bsr_top $(PNR) scripts/check_layout.tcl \
	  > $(BROKEN_DIR)/check_final_top.log 2>&1
	@grep -E '^CHECK (FAIL|PASS) channels' $(BROKEN_DIR)/check_final_top.log
	@grep -q '^CHECK FAIL channels:' $(BROKEN_DIR)/check_final_top.log
	@echo "check-final-broken: the check failed on both faulty copies, as it must"
