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

# The top is timed on the partition's view of each corner
$(HOLD_DIR)/bsr_top.txt: $(addprefix $(BUILD)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition_,slow.lib typical.lib fast.lib)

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

# Hold-fix cells by path class, and the global-route estimate against extraction
# HOLD_PATHS_VIEW=fast times the partitions on their fast view at FF, where
# the flow's loader reads their slow view at both corners.
HOLD_PATHS_DIR ?= $(BUILD)/checks/hold_paths
HOLD_PATHS_VIEW ?= flow
HOLD_PATHS_ENV = HOLD_PATHS_DIR=$(HOLD_PATHS_DIR) HOLD_PATHS_PARTITION_VIEW=$(HOLD_PATHS_VIEW)

.PHONY: hold-paths hold-paths-broken

# Endpoint slacks at FF on the global routes
$(HOLD_PATHS_DIR)/%_estimate.tsv: $(BUILD)/%/route_global.odb scripts/hold_paths.tcl flow/load_corners.tcl flow/%.cfg.tcl
	@mkdir -p $(@D)
	@echo "== $*: hold slack on the global routes, log in $(HOLD_PATHS_DIR)/$*_estimate.log"
	@LEVEL=$* BUILD_DIR=$(BUILD)/$* HOLD_PATHS_ROLE=estimate $(HOLD_PATHS_ENV) $(PNR) scripts/hold_paths.tcl \
	  > $(HOLD_PATHS_DIR)/$*_estimate.log 2>&1; \
	status=$$?; \
	grep -E '^(FLOW|CHECK)' $(HOLD_PATHS_DIR)/$*_estimate.log; \
	if [ $$status -ne 0 ] || ! grep -q '^CHECK PASS estimate:' $(HOLD_PATHS_DIR)/$*_estimate.log; then \
	  echo "== $*: hold slack on the global routes failed with status $$status"; rm -f $@; exit 1; \
	fi

# Hold cells by class on the routed layout
# A run passes only on status 0, every check line passing and the class table.
$(HOLD_PATHS_DIR)/%.txt: $(BUILD)/%/final/final.odb $(HOLD_PATHS_DIR)/%_estimate.tsv scripts/hold_paths.tcl \
    flow/load_corners.tcl flow/%.cfg.tcl
	@echo "== $*: hold cells by path class, log in $(HOLD_PATHS_DIR)/$*.log"
	@start=$$SECONDS; \
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(HOLD_PATHS_ENV) $(PNR) scripts/hold_paths.tcl 2>&1 \
	  | tee $(HOLD_PATHS_DIR)/$*.log | grep --line-buffered -E '^(FLOW|CHECK)'; \
	status=$${PIPESTATUS[0]}; \
	grep -E '^(HOLD|CHECK)' $(HOLD_PATHS_DIR)/$*.log > $@.part; \
	if [ $$status -ne 0 ] || grep -q '^CHECK FAIL' $@.part || ! grep -q '^HOLD: all classes' $@.part; then \
	  echo "== $*: hold cells by path class failed with status $$status"; rm -f $@.part; exit 1; \
	fi; \
	mv $@.part $@; \
	echo "== $*: hold cells by path class in $@ after $$((SECONDS - start)) s"

hold-paths: $(HOLD_PATHS_DIR)/bsr_partition.txt $(HOLD_PATHS_DIR)/bsr_top.txt

# The partition's run on estimates with one unreadable slack must fail
# twice, on the unread line and on the endpoint that it leaves out.
HOLD_PATHS_BROKEN_DIR = $(HOLD_PATHS_DIR)/broken

hold-paths-broken: $(HOLD_PATHS_DIR)/bsr_partition_estimate.tsv
	@mkdir -p $(HOLD_PATHS_BROKEN_DIR)
	@sed '2s/[^\t]*$$/unknown/' $< > $(HOLD_PATHS_BROKEN_DIR)/bsr_partition_estimate.tsv
	@echo "== bsr_partition: hold cells by path class on estimates with an unreadable slack"
	@! LEVEL=bsr_partition BUILD_DIR=$(BUILD)/bsr_partition HOLD_PATHS_DIR=$(HOLD_PATHS_BROKEN_DIR) \
	  $(PNR) scripts/hold_paths.tcl > $(HOLD_PATHS_BROKEN_DIR)/bsr_partition.log 2>&1
	@grep -E '^CHECK' $(HOLD_PATHS_BROKEN_DIR)/bsr_partition.log
	@grep -q '^CHECK FAIL estimate_parse: 1 lines' $(HOLD_PATHS_BROKEN_DIR)/bsr_partition.log
	@grep -q '^CHECK FAIL estimate_match: 1 of' $(HOLD_PATHS_BROKEN_DIR)/bsr_partition.log
	@echo "hold-paths-broken: the unreadable estimate failed the run, as it must"

# A routed partition with one scan enable pin behind a single inverter must
# fail the scan enable item of the layout check
$(BROKEN_DIR)/inverted_enable/bsr_partition/final/final.odb: $(BUILD)/bsr_partition/final/final.odb tests/cases/scan/invert_enable.tcl
	@mkdir -p $(@D)
	LAYOUT_INPUT=$< LAYOUT_OUTPUT=$@ $(PNR) tests/cases/scan/invert_enable.tcl > $(BROKEN_DIR)/invert_enable.log 2>&1
	@grep -E '^CASE' $(BROKEN_DIR)/invert_enable.log

.PHONY: scan-enable-broken
scan-enable-broken: export STAGE = final
scan-enable-broken: $(BROKEN_DIR)/inverted_enable/bsr_partition/final/final.odb
	@cp $(BUILD)/bsr_partition/scan_chains.txt $(BROKEN_DIR)/inverted_enable/bsr_partition/
	@! LEVEL=bsr_partition BUILD_DIR=$(BROKEN_DIR)/inverted_enable/bsr_partition $(PNR) scripts/check_layout.tcl \
	  > $(BROKEN_DIR)/check_inverted_enable.log 2>&1
	@grep -E '^CHECK (FAIL|PASS) scan_enable' $(BROKEN_DIR)/check_inverted_enable.log
	@grep -q '^CHECK FAIL scan_enable:.* 1 driven through an odd count of inverters' $(BROKEN_DIR)/check_inverted_enable.log
	@echo "scan-enable-broken: the check failed on the inverted enable, as it must"

# Hold-fix area page from both levels' reports, for the run named RUN_NAME
RUN_NAME ?=

.PHONY: hold-fix-report
# The top's hold cells by class and clock branch join the page, with the
# causes of each class after the tables
HOLD_CAUSES = doc/hold_fix_causes.txt

hold-fix-report: $(HOLD_DIR)/bsr_partition.txt $(HOLD_DIR)/bsr_top.txt $(HOLD_PATHS_DIR)/bsr_top.txt \
    scripts/hold_fix_doc.py $(HOLD_CAUSES)
	@[ -n "$(RUN_NAME)" ] || { echo "hold-fix-report: name the run with RUN_NAME=<run>"; exit 1; }
	python3 scripts/hold_fix_doc.py --run $(RUN_NAME) --output doc/hold_fix.rst \
	  --report bsr_partition=$(HOLD_DIR)/bsr_partition.txt --report bsr_top=$(HOLD_DIR)/bsr_top.txt \
	  --classes bsr_top=$(HOLD_PATHS_DIR)/bsr_top.txt --causes $(HOLD_CAUSES)

# The page must refuse a partition report that lacks the shift row at TT
.PHONY: hold-fix-report-broken
hold-fix-report-broken: $(HOLD_DIR)/bsr_partition.txt $(HOLD_DIR)/bsr_top.txt $(HOLD_PATHS_DIR)/bsr_top.txt \
    scripts/hold_fix_doc.py
	@mkdir -p $(BROKEN_DIR)
	@grep -v -E '^HOLD: shift +TT ' $(HOLD_DIR)/bsr_partition.txt > $(BROKEN_DIR)/hold_report_partition.txt
	@! python3 scripts/hold_fix_doc.py --run broken --output $(BROKEN_DIR)/hold_fix.rst \
	  --report bsr_partition=$(BROKEN_DIR)/hold_report_partition.txt --report bsr_top=$(HOLD_DIR)/bsr_top.txt \
	  > $(BROKEN_DIR)/hold_fix_doc.log 2>&1
	@grep -E '^HOLD REPORT FAIL' $(BROKEN_DIR)/hold_fix_doc.log
	@grep -q '^HOLD REPORT FAIL: .*no row for shift at TT' $(BROKEN_DIR)/hold_fix_doc.log
	@echo "hold-fix-report-broken: the page was refused on the report without its shift row at TT, as it must"
	@awk '/clock branches and the scene/ {skip = 3} skip && /scan shift/ {skip--; next} {print}' \
	  $(HOLD_PATHS_DIR)/bsr_top.txt > $(BROKEN_DIR)/hold_paths_top.txt
	@! python3 scripts/hold_fix_doc.py --run broken --output $(BROKEN_DIR)/hold_fix.rst \
	  --report bsr_partition=$(HOLD_DIR)/bsr_partition.txt --report bsr_top=$(HOLD_DIR)/bsr_top.txt \
	  --classes bsr_top=$(BROKEN_DIR)/hold_paths_top.txt > $(BROKEN_DIR)/hold_fix_doc_classes.log 2>&1
	@grep -E '^HOLD REPORT FAIL' $(BROKEN_DIR)/hold_fix_doc_classes.log
	@grep -q '^HOLD REPORT FAIL: .*the branch table holds' $(BROKEN_DIR)/hold_fix_doc_classes.log
	@echo "hold-fix-report-broken: the page was refused on a class report short of its scan shift rows, as it must"
