# Flat timing and clock latency across both levels

FLAT_DIR ?= $(BUILD)/checks/flat
FLAT_REPORTS_DIR ?= $(FLAT_DIR)
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow typical fast
CLOCK_CORNERS ?= slow typical fast

# FLAT_TOP_STAGE=cts times the top's clock tree stage with wires estimated
# from its placement, as a development run that never passes
FLAT_TOP_STAGE ?= final
FLAT_PARTITION_NETLIST ?= $(BUILD)/bsr_partition/final/final.v
FLAT_PARTITION_DATABASE ?= $(BUILD)/bsr_partition/final/final.odb
ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST ?= $(BUILD)/bsr_top/final/final.v
FLAT_TOP_DATABASE ?= $(BUILD)/bsr_top/final/final.odb
FLAT_DEVELOPMENT := 0
else
FLAT_TOP_NETLIST ?= $(BUILD)/bsr_top/$(FLAT_TOP_STAGE).v
FLAT_TOP_DATABASE ?= $(BUILD)/bsr_top/$(FLAT_TOP_STAGE).odb
FLAT_TOP_SPEF ?= $(FLAT_DIR)/parasitics/bsr_top_$(FLAT_TOP_STAGE)_estimate.spef
FLAT_DEVELOPMENT := 1
endif

# Parasitics: sign-off's extraction of each level (FLAT_SPEF=signoff), or
# an extraction of the routed databases here (FLAT_SPEF=extract). CODE
# stands for the corner (SS, TT or FF).
FLAT_SPEF ?= signoff
ifeq ($(FLAT_SPEF),signoff)
FLAT_PARTITION_SPEF ?= $(BUILD)/signoff/bsr_partition/parasitics/CODE.spef
FLAT_TOP_SPEF ?= $(BUILD)/signoff/bsr_top/parasitics/CODE.spef
else
FLAT_PARTITION_SPEF ?= $(FLAT_DIR)/parasitics/bsr_partition.spef
FLAT_TOP_SPEF ?= $(FLAT_DIR)/parasitics/bsr_top.spef
endif

flat_code = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
flat_spefs = $(sort $(foreach corner,$(2),$(subst CODE,$(call flat_code,$(corner)),$(1))))
FLAT_SOURCES := scripts/flat_load.tcl flow/settings.tcl flow/bsr_top.cfg.tcl $(wildcard constraints/bsr_top_*.sdc)

$(BUILD)/%/final/final.v: $(BUILD)/%/final/final.def ;
$(BUILD)/%/final/final.odb: $(BUILD)/%/final/final.def ;

# Sign-off writes these when it runs on a level
$(BUILD)/signoff/%.spef:
	@echo "FLAT FAIL: $@ is missing; run sign-off on that level or use FLAT_SPEF=extract"
	@exit 1

$(FLAT_DIR)/parasitics/bsr_partition.spef: $(FLAT_PARTITION_DATABASE) scripts/flat_parasitics.tcl
	@mkdir -p $(@D)
	@echo "flat: extracting bsr_partition, log in $@.log"
	@LEVEL=bsr_partition BUILD_DIR=$(BUILD)/bsr_partition DATABASE=$< SPEF_OUT=$@ PARASITICS=extract \
	  $(PNR) scripts/flat_parasitics.tcl > $@.log 2>&1 || { grep -E "FLAT-ERROR|ERROR" $@.log; exit 1; }

$(FLAT_DIR)/parasitics/bsr_top.spef: $(FLAT_TOP_DATABASE) scripts/flat_parasitics.tcl
	@mkdir -p $(@D)
	@echo "flat: extracting bsr_top, log in $@.log"
	@LEVEL=bsr_top BUILD_DIR=$(BUILD)/bsr_top DATABASE=$< SPEF_OUT=$@ PARASITICS=extract \
	  $(PNR) scripts/flat_parasitics.tcl > $@.log 2>&1 || { grep -E "FLAT-ERROR|ERROR" $@.log; exit 1; }

ifneq ($(FLAT_TOP_STAGE),final)
$(FLAT_DIR)/parasitics/bsr_top_$(FLAT_TOP_STAGE)_estimate.spef: $(FLAT_TOP_DATABASE) scripts/flat_parasitics.tcl
	@mkdir -p $(@D)
	@echo "flat: estimating bsr_top at $(FLAT_TOP_STAGE) from its placement, log in $@.log"
	@LEVEL=bsr_top BUILD_DIR=$(BUILD)/bsr_top DATABASE=$< SPEF_OUT=$@ PARASITICS=estimate \
	  $(PNR) scripts/flat_parasitics.tcl > $@.log 2>&1 || { grep -E "FLAT-ERROR|ERROR" $@.log; exit 1; }
endif

# Run one check in one session a mode and corner
# $(1): script, $(2): result prefix, $(3): modes, $(4): corners, $(5): log name
# $(6): reports folder, $(7): top netlist, $(8): partition netlist,
# $(9): top SPEF, $(10): partition SPEF
# A session that ends without its own result line counts as failed. The
# result lines of every session are gathered in $(6)/$(5).txt.
define flat_run
	@mkdir -p $(6)/logs
	@: > $(6)/$(5).txt
	@failed=0; \
	for mode in $(3); do \
	  for corner in $(4); do \
	    code=$$(case $$corner in slow) echo SS;; typical) echo TT;; *) echo FF;; esac); \
	    log=$(6)/logs/$(5)_$${mode}_$$corner.log; \
	    echo "flat: $(5) $$mode at $$corner, log in $$log"; \
	    start=$$SECONDS; \
	    LEVEL=bsr_top BUILD_DIR=$(BUILD)/bsr_top FLAT_REPORTS=$(6) MODE=$$mode CORNER=$$corner \
	      FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) TOP_NETLIST=$(strip $(7)) PARTITION_NETLIST=$(strip $(8)) \
	      TOP_SPEF=$(subst CODE,$$code,$(strip $(9))) PARTITION_SPEF=$(subst CODE,$$code,$(strip $(10))) \
	      $(PNR) $(1) > $$log 2>&1; \
	    status=$$?; \
	    grep -E "^(FLAT-ERROR|$(2) |flat: (setup|hold|DEVELOPMENT))" $$log; \
	    grep "^$(2) " $$log >> $(6)/$(5).txt; \
	    if [ $$status -ne 0 ] || ! grep -q "^$(2) PASS $$mode $$corner:" $$log; then \
	      failed=1; \
	      grep -q "^$(2) FAIL $$mode $$corner" $$log \
	        || echo "$(2) FAIL $$mode $$corner: session ended with $$status and no result line"; \
	    fi; \
	    echo "flat: $(5) $$mode at $$corner ended with $$status after $$((SECONDS - start)) s"; \
	  done; \
	done; \
	exit $$failed
endef

FLAT_TIMING_SPEFS = $(call flat_spefs,$(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF),$(FLAT_CORNERS))
CLOCK_LATENCY_SPEFS = $(call flat_spefs,$(FLAT_TOP_SPEF) $(FLAT_PARTITION_SPEF),$(CLOCK_CORNERS))

.PHONY: flat-timing clock-latency flat-inputs flat-timing-broken clock-latency-broken

# Hold sign-off's parasitics to the layouts they came from
flat-inputs:
	@stale=0; \
	for pair in "$(FLAT_TOP_SPEF) $(BUILD)/bsr_top/final/final.def" \
	            "$(FLAT_PARTITION_SPEF) $(BUILD)/bsr_partition/final/final.def"; do \
	  set -- $$pair; \
	  case $$1 in $(BUILD)/signoff/*) ;; *) continue;; esac; \
	  [ "$(FLAT_DEVELOPMENT)" = 1 ] && case $$1 in *bsr_top*) continue;; esac; \
	  for spef in $$(for code in SS TT FF; do echo $${1/CODE/$$code}; done); do \
	    if [ -f "$$spef" ] && [ "$$2" -nt "$$spef" ]; then \
	      echo "FLAT FAIL: $$spef is older than $$2"; stale=1; \
	    fi; \
	  done; \
	done; \
	exit $$stale

flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_TIMING_SPEFS) \
    $(FLAT_SOURCES) scripts/flat_timing.tcl flat-inputs
	$(call flat_run,scripts/flat_timing.tcl,FLAT TIMING,$(FLAT_MODES),$(FLAT_CORNERS),timing,$(FLAT_REPORTS_DIR),\
	  $(FLAT_TOP_NETLIST),$(FLAT_PARTITION_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_SPEF))

clock-latency: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(CLOCK_LATENCY_SPEFS) \
    $(FLAT_SOURCES) scripts/clock_latency.tcl flat-inputs
	$(call flat_run,scripts/clock_latency.tcl,CLOCK LATENCY,func,$(CLOCK_CORNERS),latency,$(FLAT_REPORTS_DIR),\
	  $(FLAT_TOP_NETLIST),$(FLAT_PARTITION_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_SPEF))

# Broken inputs, each of which must fail its check
# The partition's core_clk root buffer becomes a delay cell, which makes the
# partitions' registers late against the top's, and the parasitics of that
# buffer's net are removed from a copy of the slow corner's SPEF.
FLAT_BROKEN_DIR := $(FLAT_DIR)/broken
FLAT_BREAK := python3 tests/cases/flat/break_flat_inputs.py
FLAT_SLOW_CORNER_SPEF := $(subst CODE,SS,$(FLAT_PARTITION_SPEF))

ifndef FLAT_BROKEN_RUN
$(FLAT_BROKEN_DIR)/partition_slow_root.v: $(FLAT_PARTITION_NETLIST) tests/cases/flat/break_flat_inputs.py
	@mkdir -p $(@D)
	@$(FLAT_BREAK) --input $< --output $@ --instance clkbuf_0_core_clk --cell HB4xp67_ASAP7_75t_R

$(FLAT_BROKEN_DIR)/partition_no_root_net.spef: $(FLAT_SLOW_CORNER_SPEF) tests/cases/flat/break_flat_inputs.py
	@mkdir -p $(@D)
	@$(FLAT_BREAK) --input $< --output $@ --net clknet_0_core_clk
endif

flat-timing-broken: $(FLAT_BROKEN_DIR)/partition_slow_root.v $(FLAT_BROKEN_DIR)/partition_no_root_net.spef
	@! $(MAKE) --no-print-directory flat-timing FLAT_BROKEN_RUN=1 FLAT_MODES=func FLAT_CORNERS=fast \
	  FLAT_PARTITION_NETLIST=$(FLAT_BROKEN_DIR)/partition_slow_root.v FLAT_REPORTS_DIR=$(FLAT_BROKEN_DIR)/slow_root
	@grep -q "^FLAT TIMING FAIL func fast: .*hold WNS -" $(FLAT_BROKEN_DIR)/slow_root/logs/timing_func_fast.log
	@echo "flat-timing-broken: hold failed with the slow root buffer, as it must"
	@! $(MAKE) --no-print-directory flat-timing FLAT_BROKEN_RUN=1 FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_PARTITION_SPEF=$(FLAT_BROKEN_DIR)/partition_no_root_net.spef FLAT_REPORTS_DIR=$(FLAT_BROKEN_DIR)/no_root_net
	@grep -q "^FLAT-ERROR net of u_part0/clkbuf_0_core_clk/Y .* has no parasitics" \
	  $(FLAT_BROKEN_DIR)/no_root_net/logs/timing_func_slow.log
	@grep -q "^FLAT TIMING FAIL func slow: " $(FLAT_BROKEN_DIR)/no_root_net/logs/timing_func_slow.log
	@echo "flat-timing-broken: the missing parasitics failed the check, as they must"

clock-latency-broken: $(FLAT_BROKEN_DIR)/partition_slow_root.v
	@! $(MAKE) --no-print-directory clock-latency FLAT_BROKEN_RUN=1 CLOCK_CORNERS=slow \
	  FLAT_PARTITION_NETLIST=$(FLAT_BROKEN_DIR)/partition_slow_root.v FLAT_REPORTS_DIR=$(FLAT_BROKEN_DIR)/slow_root
	@grep -q "^CLOCK LATENCY FAIL func slow core_clk skew: " $(FLAT_BROKEN_DIR)/slow_root/logs/latency_func_slow.log
	@grep -q "^CLOCK LATENCY FAIL func slow: " $(FLAT_BROKEN_DIR)/slow_root/logs/latency_func_slow.log
	@echo "clock-latency-broken: core_clk skew failed with the slow root buffer, as it must"
