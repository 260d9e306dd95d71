# Worst setup and hold paths of each level from sign-off's reports

PATHS_DIR = $(BUILD)/checks/paths
PATHS_COUNT ?= 3

.PHONY: worst-paths worst-paths-broken

$(PATHS_DIR)/%.txt: scripts/worst_paths.py
	@mkdir -p $(@D)
	python3 scripts/worst_paths.py $(BUILD)/signoff/$*/timing --count $(PATHS_COUNT) > $@.part || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@grep -E '^PATHS' $@

worst-paths: $(PATHS_DIR)/bsr_partition.txt $(PATHS_DIR)/bsr_top.txt

# A copy of the partition's reports with the slack lines of one taken out
# must fail
worst-paths-broken: scripts/worst_paths.py
	@rm -rf $(PATHS_DIR)/broken && mkdir -p $(PATHS_DIR)/broken
	@cp -r $(BUILD)/signoff/bsr_partition/timing $(PATHS_DIR)/broken/
	@sed -i '/slack (/d' $(PATHS_DIR)/broken/timing/func/FF/hold.rpt
	@! python3 scripts/worst_paths.py $(PATHS_DIR)/broken/timing > $(PATHS_DIR)/broken/paths.txt
	@grep '^PATHS FAIL' $(PATHS_DIR)/broken/paths.txt
	@echo "worst-paths-broken: the report failed on a path without slack, as it must"
