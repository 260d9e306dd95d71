# Stand-alone constraints for the hand-off, their read-back and the timing summary

HANDOFF ?= $(BUILD)/handoff
SDC_MODES := func shift capture
SDC_CORNERS := SS TT FF
SDC_CHECK_DIR := $(HANDOFF)/checks/sdc_readback
SDC_CHECK_TABLE := $(HANDOFF)/checks/sdc_readback.tsv
SDC_LOGS := $(HANDOFF)/logs

# The constraints are written from a session that reads the layout as
# sign-off reads it (the open timer on the DEF, with the parasitics that
# sign-off extracts), because the port budgets take the register nearest the
# mean clock arrival of that very session.
# The read-back runs in the plain timer on the netlist, as an integrator would.
SDC_WRITER ?= openroad -no_init -no_splash -threads 1 -exit
SDC_READER ?= sta -no_init -no_splash -exit

sdc_corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Read-back inputs: the hand-off's routed netlist and parasitics, and at the
# top the hand-off's partition view of the corner
sdc_check_netlist = $(HANDOFF)/$(1)/$(1).v
sdc_check_spef = $(HANDOFF)/$(1)/$(1).spef
sdc_partition_lib = $(HANDOFF)/bsr_partition/bsr_partition_$(1).lib

# The kit's sequential libraries, with the clock gates' arcs from CLK to GCLK
# free of their enable condition, as sign-off times them: under a test mode's
# case analysis on the scan enable the condition would change which clock
# paths the timer takes through the gates
UNGATED_LIBS := $(BUILD)/ungated_libs
UNGATED_NAMES := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(SDC_CORNERS),asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(UNGATED_LIBS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/ungated_liberty.py
	@mkdir -p $(@D)
	@python3 scripts/ungated_liberty.py $< $@.part && mv $@.part $@

SDC_COMMON := scripts/handoff_sdc.tcl flow/settings.tcl $(addprefix $(UNGATED_LIBS)/,$(UNGATED_NAMES))
SDC_TOP_VIEWS := $(BUILD)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition.lef

# Write one level, mode and corner
# $(1): level, $(2): mode, $(3): corner, $(4): SDC, $(5): log
define sdc_write
	@mkdir -p $(dir $(4)) $(dir $(5))
	@echo "handoff-sdc: $(1) $(2) $(3), log in $(5)"
	@start=$$SECONDS; \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MODE=$(2) CORNER=$(call sdc_corner_name,$(3)) UNGATED_LIBS=$(UNGATED_LIBS) \
	  SDC_DEF=$(BUILD)/$(1)/final/final.def SDC_SPEF=$(BUILD)/$(1)/final/final.spef SDC_OUT=$(4).part \
	  $(SDC_WRITER) scripts/handoff_sdc.tcl > $(5) 2>&1; \
	status=$$?; \
	grep -E '^(sdc:|SDC-ERROR)' $(5); \
	echo "handoff-sdc: $(1) $(2) $(3) ended with $$status after $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && [ -s $(4).part ] && mv $(4).part $(4)
endef

# Read one SDC back in a fresh session
# $(1): level, $(2): mode, $(3): corner, $(4): SDC, $(5): result, $(6): log
define sdc_readback
	@mkdir -p $(dir $(5)) $(dir $(6))
	@echo "handoff-sdc-check: $(1) $(2) $(3), log in $(6)"
	@start=$$SECONDS; \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) MODE=$(2) CORNER=$(call sdc_corner_name,$(3)) UNGATED_LIBS=$(UNGATED_LIBS) \
	  CHECK_SDC=$(4) CHECK_NETLIST=$(call sdc_check_netlist,$(1)) CHECK_SPEF=$(call sdc_check_spef,$(1),$(3)) \
	  CHECK_PARTITION_LIB=$(if $(filter bsr_top,$(1)),$(call sdc_partition_lib,$(3))) CHECK_RESULT=$(5) \
	  $(SDC_READER) scripts/sdc_readback.tcl > $(6) 2>&1; \
	status=$$?; \
	grep -E '^(sdc readback:|SDC READBACK)' $(6); \
	echo "handoff-sdc-check: $(1) $(2) $(3) ended with $$status after $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] && [ -s $(5) ]
endef

# Rules of one level, mode and corner
# $(1): level, $(2): mode, $(3): corner
define handoff_sdc_run
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final/final.def $(BUILD)/$(1)/final/final.spef \
    constraints/$(1)_$(2).sdc constraints/$(1)_common.sdc $(CORE_CLOCK_FILE) flow/$(1).cfg.tcl $(SDC_COMMON) \
    $(if $(filter bsr_top,$(1)),$(SDC_TOP_VIEWS) $(BUILD)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition_$(call sdc_corner_name,$(3)).lib)
	$$(call sdc_write,$(1),$(2),$(3),$$@,$(SDC_LOGS)/sdc_$(1)_$(2)_$(3).log)

$(SDC_CHECK_DIR)/$(1)_$(2)_$(3).tsv: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc scripts/sdc_readback.tcl \
    $(addprefix $(UNGATED_LIBS)/,$(UNGATED_NAMES)) \
    flow/settings.tcl flow/$(1).cfg.tcl $(call sdc_check_netlist,$(1)) $(call sdc_check_spef,$(1),$(3)) \
    $(if $(filter bsr_top,$(1)),$(call sdc_partition_lib,$(3)))
	$$(call sdc_readback,$(1),$(2),$(3),$$<,$$@,$(SDC_LOGS)/readback_$(1)_$(2)_$(3).log)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call handoff_sdc_run,$(level),$(mode),$(corner))))))

SDC_FILES := $(foreach level,$(LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
SDC_RESULTS := $(foreach level,$(LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(SDC_CHECK_DIR)/$(level)_$(mode)_$(corner).tsv)))
SDC_COMPARE = python3 scripts/sdc_readback.py --levels $(LEVELS) --modes $(SDC_MODES) --corners $(SDC_CORNERS)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-broken timing-summary

handoff-sdc: $(SDC_FILES)

# Every session runs, and the comparison reports each one, so that a
# missing or failed session shows as a failed line
# The sessions run in a make of their own, which must start only once the
# files that it shares with the views and constraints are built: two makes
# that build the same SPEF at once spoil it.
handoff-sdc-check: handoff-views handoff-sdc
	@status=0; \
	$(MAKE) --no-print-directory -k $(SDC_RESULTS) || status=1; \
	$(SDC_COMPARE) --results $(SDC_CHECK_DIR) --signoff $(BUILD)/signoff --output $(SDC_CHECK_TABLE) || status=1; \
	exit $$status

# Broken inputs, each of which must fail the check
# The output that ends the top's worst output path of the functional mode at
# SS, as sign-off names it, is given 5 ps more output delay in a copy of its
# constraints. A copy of the partition's sign-off report gets a hold figure
# 1 ps better.
SDC_BROKEN_DIR := $(HANDOFF)/checks/broken/sdc
SDC_BROKEN_RUN := bsr_top_func_SS
SDC_BROKEN_SDC := $(SDC_BROKEN_DIR)/$(SDC_BROKEN_RUN).sdc

handoff-sdc-broken: $(HANDOFF)/bsr_top/$(SDC_BROKEN_RUN).sdc $(SDC_CHECK_DIR)/bsr_partition_func_FF.tsv \
    tests/cases/handoff_sdc/break_inputs.py scripts/sdc_readback.tcl scripts/sdc_readback.py
	@rm -rf $(SDC_BROKEN_DIR) && mkdir -p $(SDC_BROKEN_DIR)/shifted $(SDC_BROKEN_DIR)/figure/signoff/bsr_partition
	@python3 tests/cases/handoff_sdc/break_inputs.py --input $< --output $(SDC_BROKEN_SDC) \
	  --report $(BUILD)/signoff/bsr_top/report.json --item output_setup/func/SS --side max --shift 5
	$(call sdc_readback,bsr_top,func,SS,$(SDC_BROKEN_SDC),$(SDC_BROKEN_DIR)/shifted/$(SDC_BROKEN_RUN).tsv,$(SDC_BROKEN_DIR)/shifted.log)
	@! $(SDC_COMPARE) --levels bsr_top --modes func --corners SS --results $(SDC_BROKEN_DIR)/shifted \
	  --signoff $(BUILD)/signoff --output $(SDC_BROKEN_DIR)/shifted.tsv > $(SDC_BROKEN_DIR)/shifted.txt
	@cat $(SDC_BROKEN_DIR)/shifted.txt
	@grep -q "^SDC READBACK bsr_top func SS setup: .* FAIL (.*output WNS differs by -5" $(SDC_BROKEN_DIR)/shifted.txt
	@echo "handoff-sdc-broken: the shifted output delay failed the check, as it must"
	@python3 tests/cases/handoff_sdc/break_inputs.py --input $(BUILD)/signoff/bsr_partition/report.json \
	  --output $(SDC_BROKEN_DIR)/figure/signoff/bsr_partition/report.json --figure hold_slack_func_FF_ns --shift 1
	@! $(SDC_COMPARE) --levels bsr_partition --modes func --corners FF --results $(SDC_CHECK_DIR) \
	  --signoff $(SDC_BROKEN_DIR)/figure/signoff --output $(SDC_BROKEN_DIR)/figure.tsv > $(SDC_BROKEN_DIR)/figure.txt
	@cat $(SDC_BROKEN_DIR)/figure.txt
	@grep -q "^SDC READBACK bsr_partition func FF hold: .* FAIL (WNS differs by -1" $(SDC_BROKEN_DIR)/figure.txt
	@echo "handoff-sdc-broken: the changed sign-off figure failed the check, as it must"

# Timing summary of the read-back for the documents
# RUN_NAME names the run whose layout the table comes from.
RUN_NAME ?=
timing-summary:
	@test -n "$(RUN_NAME)" || { echo "timing-summary: give RUN_NAME, the run that built the layout"; exit 1; }
	python3 scripts/timing_summary.py --table $(SDC_CHECK_TABLE) --run $(RUN_NAME) --output doc/timing_summary.rst

# A library without clock gates must stop the copy, so that a renamed or
# changed kit file can't pass with its conditions still in
.PHONY: ungated-liberty-broken
ungated-liberty-broken: scripts/ungated_liberty.py
	@mkdir -p $(BUILD)/checks/broken/ungated
	@! python3 scripts/ungated_liberty.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib \
	  $(BUILD)/checks/broken/ungated/fakeram7_128x64.lib > $(BUILD)/checks/broken/ungated/copy.log 2>&1
	@cat $(BUILD)/checks/broken/ungated/copy.log
	@grep -q '^UNGATED LIBERTY FAIL: .* holds no clock gate condition' $(BUILD)/checks/broken/ungated/copy.log
	@echo "ungated-liberty-broken: the copy stopped on a library without clock gates, as it must"
