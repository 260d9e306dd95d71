# Power breakdown of each level

# The reports go to POWER_OUT, so that a build folder that must stay as it
# is (BUILD=<another build>) is only read
POWER_OUT ?= $(BUILD)/reports
POWER_RUN ?=
POWER_TRANSITION ?= 20
POWER_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(POWER_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
POWER_LIBS_bsr_partition = $(POWER_SEQ_LIBS) $(POWER_LIB_DIR)/fakeregfile_128x64.lib $(POWER_LIB_DIR)/fakeram7_128x64.lib
POWER_LIBS_bsr_top = $(POWER_SEQ_LIBS) $(POWER_LIB_DIR)/fakeram_256x64.lib $(POWER_LIB_DIR)/fakeram_256x128.lib \
  $(POWER_LIB_DIR)/fakeram_32x46.lib
POWER_BLOCKS_bsr_top = --block bsr_partition=$(BUILD)/signoff/bsr_partition/report.json

# $(1): level, $(2): sign-off folder, $(3): text report, $(4): JSON report
power_breakdown = python3 scripts/power_breakdown.py --level $(1) --signoff $(2) \
  --limits signoff/$(1).limits.toml --netlist $(BUILD)/$(1)/final/final.v $(POWER_BLOCKS_$(1)) \
  $(addprefix --liberty ,$(POWER_LIBS_$(1))) --clock-transition $(POWER_TRANSITION) \
  $(if $(POWER_RUN),--run $(POWER_RUN)) --text $(3) --json $(4)

.PHONY: power-breakdown bsr_partition-power-breakdown bsr_top-power-breakdown power-breakdown-broken

# Split one level's sign-off power into its parts
# A run passes only on status 0 and its passing line.
# $(1): level
define power_run
	@mkdir -p $(POWER_OUT)
	@echo "== $(1): power breakdown from $(BUILD)/signoff/$(1), log in $(POWER_OUT)/power_$(1).log"
	@$(call power_breakdown,$(1),$(BUILD)/signoff/$(1),$(POWER_OUT)/power_$(1).txt,$(POWER_OUT)/power_$(1).json) 2>&1 \
	  | tee $(POWER_OUT)/power_$(1).log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || ! grep -q '^POWER BREAKDOWN PASS' $(POWER_OUT)/power_$(1).log; then \
	  echo "== $(1): power breakdown failed with status $$status"; exit 1; \
	fi
endef

bsr_partition-power-breakdown: scripts/power_breakdown.py
	$(call power_run,bsr_partition)

bsr_top-power-breakdown: scripts/power_breakdown.py
	$(call power_run,bsr_top)

power-breakdown: bsr_partition-power-breakdown bsr_top-power-breakdown

# Broken copies of the partition's sign-off folder, each of which must fail
# Only the damaged files are copied; the others are linked.
POWER_BROKEN_DIR = $(POWER_OUT)/broken
POWER_BREAK = python3 tests/cases/power/break_signoff.py --input $(BUILD)/signoff/bsr_partition
POWER_CASES = no_activity cut unknown_cell no_figure sum shift_leakage

power-breakdown-broken: scripts/power_breakdown.py tests/cases/power/break_signoff.py
	@rm -rf $(POWER_BROKEN_DIR) && mkdir -p $(POWER_BROKEN_DIR)
	@$(POWER_BREAK) --output $(POWER_BROKEN_DIR)/no_activity --remove activity/activity.tcl
	@$(POWER_BREAK) --output $(POWER_BROKEN_DIR)/cut --cut-table 1000000
	@$(POWER_BREAK) --output $(POWER_BROKEN_DIR)/unknown_cell --swap-cell 'u_mac_array.u_datapath_gate.u_icg=MYSTERYx1_ASAP7_75t_R'
	@$(POWER_BREAK) --output $(POWER_BROKEN_DIR)/no_figure --drop-figure clock_power_mw
	@$(POWER_BREAK) --output $(POWER_BROKEN_DIR)/sum --add-figure power_mw=0.5
	@$(POWER_BREAK) --output $(POWER_BROKEN_DIR)/shift_leakage --shift-leakage 0.5
	@for case in $(POWER_CASES); do \
	  echo "power-breakdown-broken: $$case"; \
	  ! $(call power_breakdown,bsr_partition,$(POWER_BROKEN_DIR)/$$case,$(POWER_BROKEN_DIR)/$$case.txt,$(POWER_BROKEN_DIR)/$$case.json) \
	    > $(POWER_BROKEN_DIR)/$$case.log 2>&1 || { echo "power-breakdown-broken: the $$case copy passed"; exit 1; }; \
	  grep "^POWER BREAKDOWN FAIL" $(POWER_BROKEN_DIR)/$$case.log; \
	done
	@grep -q "^POWER BREAKDOWN FAIL: .*activity file .* is missing" $(POWER_BROKEN_DIR)/no_activity.log
	@grep -q "^POWER BREAKDOWN FAIL: .*instances.tsv:[0-9]*: unparsed row" $(POWER_BROKEN_DIR)/cut.log
	@grep -q "^POWER BREAKDOWN FAIL: .*MYSTERYx1_ASAP7_75t_R, a cell of an unknown kind" $(POWER_BROKEN_DIR)/unknown_cell.log
	@grep -q "^POWER BREAKDOWN FAIL: .*has no figure clock_power_mw" $(POWER_BROKEN_DIR)/no_figure.log
	@grep -q "^POWER BREAKDOWN FAIL: .*total: the parts give" $(POWER_BROKEN_DIR)/sum.log
	@grep -q "^POWER BREAKDOWN FAIL: .*other logic by unit: the units give" $(POWER_BROKEN_DIR)/shift_leakage.log
	@echo "power-breakdown-broken: every broken copy failed the breakdown, as it must"

# Power of the whole block from both breakdowns
# POWER_BEFORE=<earlier summary> adds a before-and-after table.
POWER_COMMIT ?=
POWER_BEFORE ?=
POWER_SUMMARY ?= $(POWER_OUT)/power_summary.json
# POWER_DESIGN_SET="MW PERCENT" bounds the design-set power
POWER_DESIGN_SET ?=
# Energy per resource block is held within 5% of release 1.2's, with
# rb_cycles from the top's sign-off report
POWER_ENERGY_BEFORE ?= runs/release-1.2-energy.json
POWER_ENERGY_WITHIN ?= 5
POWER_ENERGY_REPORT ?= $(BUILD)/signoff/bsr_top/report.json
power_energy = --energy-before $(POWER_ENERGY_BEFORE) --energy-report $(POWER_ENERGY_REPORT) \
  --period-ns $(CORE_PERIOD_NS) --energy-within $(1)
power_summary = python3 scripts/power_summary.py --partition $(1) --top $(2) \
  $(if $(POWER_RUN),--run $(POWER_RUN)) $(if $(POWER_COMMIT),--commit $(POWER_COMMIT)) \
  $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) $(if $(strip $(POWER_DESIGN_SET)),--design-set-within $(POWER_DESIGN_SET)) \
  $(if $(POWER_ENERGY_BEFORE),$(call power_energy,$(POWER_ENERGY_WITHIN))) --json $(3) --text $(4)

.PHONY: power-summary power-summary-broken

power-summary: power-breakdown scripts/power_summary.py
	@echo "== power of the block from $(POWER_OUT)/power_bsr_partition.json and $(POWER_OUT)/power_bsr_top.json"
	@$(call power_summary,$(POWER_OUT)/power_bsr_partition.json,$(POWER_OUT)/power_bsr_top.json,$(POWER_SUMMARY),$(POWER_OUT)/power_summary.txt)

# The top's breakdown beside a partition breakdown of another run, or beside
# a damaged copy of the partition's own, must fail
# It reads the breakdowns that power-breakdown left in POWER_OUT.
power-summary-broken: scripts/power_summary.py tests/cases/power/partition_other_run.json \
  tests/cases/power/break_breakdown.py
	@for level in bsr_partition bsr_top; do \
	  test -f $(POWER_OUT)/power_$$level.json || { echo "power-summary-broken: run make power-breakdown first"; exit 1; }; \
	done
	@mkdir -p $(POWER_BROKEN_DIR)
	@echo "power-summary-broken: partition breakdown of another run"
	@! $(call power_summary,tests/cases/power/partition_other_run.json,$(POWER_OUT)/power_bsr_top.json,$(POWER_BROKEN_DIR)/summary.json,$(POWER_BROKEN_DIR)/summary.txt) \
	  > $(POWER_BROKEN_DIR)/summary.log 2>&1 || { echo "power-summary-broken: the summary passed"; exit 1; }
	@grep "^POWER SUMMARY FAIL" $(POWER_BROKEN_DIR)/summary.log
	@grep -q "^POWER SUMMARY FAIL: the top counted bsr_partition at .* different runs" $(POWER_BROKEN_DIR)/summary.log
	@python3 tests/cases/power/break_breakdown.py --input $(POWER_OUT)/power_bsr_partition.json \
	  --output $(POWER_BROKEN_DIR)/partition_unit_raised.json --raise-unit 0.005
	@python3 tests/cases/power/break_breakdown.py --input $(POWER_OUT)/power_bsr_partition.json \
	  --output $(POWER_BROKEN_DIR)/partition_unit_spoiled.json --spoil-unit
	@for case in unit_raised unit_spoiled; do \
	  echo "power-summary-broken: partition breakdown with its other logic $$case"; \
	  ! $(call power_summary,$(POWER_BROKEN_DIR)/partition_$$case.json,$(POWER_OUT)/power_bsr_top.json,$(POWER_BROKEN_DIR)/summary_$$case.json,$(POWER_BROKEN_DIR)/summary_$$case.txt) \
	    > $(POWER_BROKEN_DIR)/summary_$$case.log 2>&1 || { echo "power-summary-broken: the summary of $$case passed"; exit 1; }; \
	  grep "^POWER SUMMARY FAIL" $(POWER_BROKEN_DIR)/summary_$$case.log; \
	done
	@grep -q "^POWER SUMMARY FAIL: the block's other logic by unit adds up to" $(POWER_BROKEN_DIR)/summary_unit_raised.log
	@grep -q "^POWER SUMMARY FAIL: .*unparsed row 1 of the other logic by unit" $(POWER_BROKEN_DIR)/summary_unit_spoiled.log
	@echo "power-summary-broken: design-set power held to 1% of half its value"
	@! python3 scripts/power_summary.py --partition $(POWER_OUT)/power_bsr_partition.json --top $(POWER_OUT)/power_bsr_top.json \
	  --design-set-within $$(python3 -c "import json; print(json.load(open('$(POWER_SUMMARY)'))['block_mw']['design_set_mw'] / 2)") 1 \
	  --json $(POWER_BROKEN_DIR)/summary_bound.json --text $(POWER_BROKEN_DIR)/summary_bound.txt \
	  > $(POWER_BROKEN_DIR)/summary_bound.log 2>&1 || { echo "power-summary-broken: the bounded summary passed"; exit 1; }
	@grep "^POWER SUMMARY FAIL" $(POWER_BROKEN_DIR)/summary_bound.log
	@grep -q "^POWER SUMMARY FAIL: design-set power .* is not within 1% of" $(POWER_BROKEN_DIR)/summary_bound.log
	@echo "power-summary-broken: energy per resource block held to 0.0001% of release 1.2's"
	@! python3 scripts/power_summary.py --partition $(POWER_OUT)/power_bsr_partition.json --top $(POWER_OUT)/power_bsr_top.json \
	  $(call power_energy,0.0001) --json $(POWER_BROKEN_DIR)/summary_energy.json --text $(POWER_BROKEN_DIR)/summary_energy.txt \
	  > $(POWER_BROKEN_DIR)/summary_energy.log 2>&1 || { echo "power-summary-broken: the bounded energy passed"; exit 1; }
	@grep -q "^POWER SUMMARY FAIL: energy per resource block .* is not within 0.0001% of" $(POWER_BROKEN_DIR)/summary_energy.log
	@echo "power-summary-broken: energy baseline without its clock tree"
	@python3 -c "import json; d = json.load(open('$(POWER_ENERGY_BEFORE)')); del d['design_set_mw']['clock_tree']; \
	  json.dump(d, open('$(POWER_BROKEN_DIR)/energy_no_tree.json', 'w'))"
	@! python3 scripts/power_summary.py --partition $(POWER_OUT)/power_bsr_partition.json --top $(POWER_OUT)/power_bsr_top.json \
	  --energy-before $(POWER_BROKEN_DIR)/energy_no_tree.json --energy-report $(POWER_ENERGY_REPORT) --period-ns $(CORE_PERIOD_NS) \
	  --energy-within 5 --json $(POWER_BROKEN_DIR)/summary_no_tree.json --text $(POWER_BROKEN_DIR)/summary_no_tree.txt \
	  > $(POWER_BROKEN_DIR)/summary_no_tree.log 2>&1 || { echo "power-summary-broken: the baseline without a component passed"; exit 1; }
	@grep -q "^POWER SUMMARY FAIL: the energy baseline has no component clock_tree" $(POWER_BROKEN_DIR)/summary_no_tree.log
	@echo "power-summary-broken: sign-off report without rb_cycles"
	@python3 -c "import json; d = json.load(open('$(POWER_ENERGY_REPORT)')); del d['figures']['bench_rb_cycles']; \
	  json.dump(d, open('$(POWER_BROKEN_DIR)/report_no_cycles.json', 'w'))"
	@! python3 scripts/power_summary.py --partition $(POWER_OUT)/power_bsr_partition.json --top $(POWER_OUT)/power_bsr_top.json \
	  --energy-before $(POWER_ENERGY_BEFORE) --energy-report $(POWER_BROKEN_DIR)/report_no_cycles.json --period-ns $(CORE_PERIOD_NS) \
	  --energy-within 5 --json $(POWER_BROKEN_DIR)/summary_no_cycles.json --text $(POWER_BROKEN_DIR)/summary_no_cycles.txt \
	  > $(POWER_BROKEN_DIR)/summary_no_cycles.log 2>&1 || { echo "power-summary-broken: the report without rb_cycles passed"; exit 1; }
	@grep -q "^POWER SUMMARY FAIL: .* gives no figure bench_rb_cycles" $(POWER_BROKEN_DIR)/summary_no_cycles.log
	@echo "power-summary-broken: the summary failed on the partition of another run, on both damaged copies, out of its bounds, on a baseline without a component and on a report without rb_cycles, as it must"
