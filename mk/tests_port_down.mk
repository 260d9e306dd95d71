# Aligner port-down check on the slice testbench


PORT_DOWN_TOP := port_down_tb
PORT_DOWN_BENCH := tests/aligner/port_down_check.sv tests/aligner/port_down_tb.sv
PORT_DOWN_RUNS := $(foreach test,reset_port reset_core review_align ahead_drops,test=$(test):seed=1)
SETTLE_PORT_DOWN_RUNS := $(foreach seed,1 2 3,$(foreach test,reset_port reset_core,test=$(test):seed=$(seed)))

# The Makefile includes mk/ in sorted order, so this file comes after
# tests_extra.mk and can extend its list of benches
EXTRA_BENCHES += port_down settle_port_down

# File lists from the testbench's own, the settle one with the settling
# synchronizer and its bench
$(EXTRA_DIR)/port_down/files.f: tb/sim.f mk/tests_port_down.mk
	@mkdir -p $(@D)
	@cp tb/sim.f $@
	@printf '%s\n' $(PORT_DOWN_BENCH) >> $@

$(EXTRA_DIR)/settle_port_down/files.f: tb/sim.f mk/tests_port_down.mk
	@mkdir -p $(@D)
	@grep -vx 'rtl/common/bsr_sync.sv' tb/sim.f > $@
	@printf '%s\n' +define+PORT_DOWN_SETTLE $(SETTLE_BENCH) $(PORT_DOWN_BENCH) >> $@

# Targets of one bench at the core period
# $(1): bench, $(2): runs, $(3): bench sources
define port_down_rules
$(EXTRA_DIR)/$(1)/verilator/V$(PORT_DOWN_TOP): $(EXTRA_DIR)/$(1)/files.f $(EXTRA_SOURCES) $(3)
	$$(call extra_verilate,$(EXTRA_DIR)/$(1)/verilator,$(EXTRA_DIR)/$(1)/files.f,$(PORT_DOWN_TOP))

.PHONY: tests-extra-$(1) tests-extra-$(1)-verilator tests-extra-$(1)-four-state
tests-extra-$(1)-verilator: $(EXTRA_DIR)/$(1)/verilator/V$(PORT_DOWN_TOP)
	$$(call extra_runs,verilator,$(1),$(EXTRA_DIR)/$(1)/verilator,$(2),\
	  $(EXTRA_DIR)/$(1)/verilator/V$(PORT_DOWN_TOP) +period_ns=$$(CORE_PERIOD_NS))
	@missing=0; \
	for run in $(2); do \
	  printf 'tests-extra: %-10s %-16s %-44s ' verilator $(1) $$$$run; \
	  grep -h '^port-down cycles' $(EXTRA_DIR)/$(1)/verilator/$$$${run//[:=]/_}.log \
	    || { echo 'FAIL, no port-down line'; missing=1; }; \
	done; \
	exit $$$$missing

tests-extra-$(1)-four-state: $(EXTRA_DIR)/$(1)/files.f $(EXTRA_SOURCES) $(3)
	$$(call extra_runs,four-state,$(1),$(EXTRA_DIR)/$(1)/four-state,$(2),\
	  $$(call extra_four_state,$(EXTRA_DIR)/$(1)/files.f,$(PORT_DOWN_TOP),$(EXTRA_DIR)/$(1)/four-state/cache) \
	  +period_ns=$$(CORE_PERIOD_NS))
	@missing=0; \
	for run in $(2); do \
	  printf 'tests-extra: %-10s %-16s %-44s ' four-state $(1) $$$$run; \
	  grep -h '^port-down cycles' $(EXTRA_DIR)/$(1)/four-state/$$$${run//[:=]/_}.log \
	    || { echo 'FAIL, no port-down line'; missing=1; }; \
	done; \
	exit $$$$missing

tests-extra-$(1): tests-extra-$(1)-verilator tests-extra-$(1)-four-state
endef

$(eval $(call port_down_rules,port_down,$(PORT_DOWN_RUNS),$(PORT_DOWN_BENCH)))
$(eval $(call port_down_rules,settle_port_down,$(SETTLE_PORT_DOWN_RUNS),$(SETTLE_BENCH) $(PORT_DOWN_BENCH)))
