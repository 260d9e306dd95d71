# Synthesis rules

BUILD ?= build

# Threshold flavours, RVT first; SLVT only where timing needs it
SYNTH_VTS ?= RVT LVT
export SYNTH_VTS

SYNTH_SHARED_RTL := rtl/bsr_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/mem/*.sv)
SYNTH_PARTITION_RTL := $(SYNTH_SHARED_RTL) $(wildcard rtl/partition/*.sv)
SYNTH_TOP_RTL := $(SYNTH_PARTITION_RTL) $(wildcard rtl/top/*.sv)

# The top takes the partition's slow view, so the partition is laid out first
# Named as a prerequisite, the view orders a clean build: as a wildcard it
# was empty when make read the rules, and the top was then synthesized with
# the partition as an untimed black box.
PARTITION_SLOW_VIEW ?= $(BUILD)/bsr_partition/$(or $(PARTITION_VIEWS),views_routed)/bsr_partition_slow.lib
SYNTH_PARTITION_VIEW = $(PARTITION_SLOW_VIEW)

# Run the synthesis script and print its summary
# $(1): level, $(2): extra arguments
define synth_run
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis: $(1), log in $(BUILD)/$(1)/synth/synth.log"
	@gatesyn tools/synth.tcl $(1) $(BUILD)/$(1)/synth $(2) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|^synth: worst" $(BUILD)/$(1)/synth/synth.log
endef

.PHONY: synth
synth: $(BUILD)/bsr_partition/synth/synth.v $(BUILD)/bsr_top/synth/synth.v

$(BUILD)/bsr_partition/synth/synth.v: tools/synth.tcl $(SYNTH_PARTITION_RTL) \
    constraints/bsr_partition_func.sdc constraints/bsr_partition_common.sdc $(CORE_CLOCK_FILE)
	$(call synth_run,bsr_partition)

$(BUILD)/bsr_top/synth/synth.v: tools/synth.tcl $(SYNTH_TOP_RTL) $(SYNTH_PARTITION_VIEW) \
    constraints/bsr_top_func.sdc constraints/bsr_top_common.sdc $(CORE_CLOCK_FILE)
	$(call synth_run,bsr_top,$(SYNTH_PARTITION_VIEW))
