# Extra benches of the slice

EXTRA_DIR ?= $(BUILD)/tests-extra
EXTRA_THREADS ?= 4
EXTRA_SEEDS ?= 1 2
EXTRA_TIMEOUT ?= 300

# A run is a list of plusargs joined by colons

# Slice testbench with synchronizers that settle at random
SETTLE_TOP := settle_tb
SETTLE_BENCH := tests/cdc/bsr_sync_settle.sv tests/cdc/bank_return_check.sv tests/cdc/settle_tb.sv
SETTLE_RUNS := $(foreach seed,$(EXTRA_SEEDS),$(foreach test,$(SIM_TESTS),test=$(test):seed=$(seed)))

# Partition alone with synchronizers that settle at random, under port and
# core resets at chosen and random times
PARTITION_SETTLE_TOP := partition_settle_tb
PARTITION_SETTLE_BENCH := tests/cdc/bsr_sync_settle.sv tests/cdc/bank_return_check.sv tests/cdc/partition_settle_tb.sv
PARTITION_SETTLE_RUNS := $(foreach seed,1 2 3 4 5 6 7 8,seed=$(seed))

# Reset release in test mode against functional mode, with the idle clock
# pins held low and then high in test mode
TEST_RESET_TOP := test_reset_tb
TEST_RESET_BENCH := tests/test_mode/test_reset_tb.sv
TEST_RESET_RUNS := seed=1 seed=1:idle_clocks=high

# Slice testbench with the top and the partitions leaving the core reset a
# cycle apart
RESET_ORDER_TOP := reset_order_tb
RESET_ORDER_BENCH := tests/reset_order/reset_order_tb.sv
RESET_ORDER_TESTS ?= workload reset_core reset_port review_align mixed
RESET_ORDER_RUNS := $(foreach order,partitions_first top_first split,\
  $(foreach test,$(RESET_ORDER_TESTS),test=$(test):order=$(order):seed=1))

# Slice with ahead banks dropped on every port and counted through the
# register port
AHEAD_DROP_TOP := ahead_drop_tb
AHEAD_DROP_BENCH := tests/registers/ahead_drop_tb.sv
AHEAD_DROP_RUNS := seed=1

EXTRA_BENCHES := settle partition_settle test_reset reset_order ahead_drop
EXTRA_SOURCES := $(shell sed -e 's/\#.*//' tb/sim.f)

# File lists from the testbench's own
# The settle benches swap the RTL synchronizer for the settling one, and
# test_reset and ahead_drop take the RTL and cells alone.
$(EXTRA_DIR)/settle/files.f: tb/sim.f mk/tests_extra.mk
	@mkdir -p $(@D)
	@grep -vx 'rtl/common/bsr_sync.sv' tb/sim.f > $@
	@printf '%s\n' $(SETTLE_BENCH) >> $@

$(EXTRA_DIR)/partition_settle/files.f: tb/sim.f mk/tests_extra.mk
	@mkdir -p $(@D)
	@grep -vx -e 'rtl/common/bsr_sync.sv' -e 'tb/bsr_tb.sv' tb/sim.f > $@
	@printf '%s\n' $(PARTITION_SETTLE_BENCH) >> $@

$(EXTRA_DIR)/test_reset/files.f: tb/sim.f mk/tests_extra.mk
	@mkdir -p $(@D)
	@grep -E '^(rtl|tb/cells)/' tb/sim.f > $@
	@printf '%s\n' $(TEST_RESET_BENCH) >> $@

$(EXTRA_DIR)/reset_order/files.f: tb/sim.f mk/tests_extra.mk
	@mkdir -p $(@D)
	@cp tb/sim.f $@
	@printf '%s\n' $(RESET_ORDER_BENCH) >> $@

$(EXTRA_DIR)/ahead_drop/files.f: tb/sim.f mk/tests_extra.mk
	@mkdir -p $(@D)
	@grep -E '^(rtl|tb/cells)/' tb/sim.f > $@
	@printf '%s\n' $(AHEAD_DROP_BENCH) >> $@

# Build a bench with Verilator
# $(1): folder, $(2): file list, $(3): top
define extra_verilate
	@mkdir -p $(1)
	@echo "tests-extra: building $(3) with Verilator, log in $(1)/build.log"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(EXTRA_THREADS) \
	  --top-module $(3) -f $(2) -Mdir $(1) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; echo "tests-extra: FAIL, $(3) did not build"; exit 1; }
endef

# Run every run of a bench and judge each from its exit code and log
# $(1): simulator, $(2): bench, $(3): folder, $(4): runs, $(5): command before the plusargs
define extra_runs
	@mkdir -p $(3)
	@failed=0; \
	for run in $(4); do \
	  args="+$${run//:/ +}"; \
	  log=$(3)/$${run//[:=]/_}.log; \
	  start=$$(date +%s.%N); \
	  timeout $(EXTRA_TIMEOUT) $(5) $$args > $$log 2>&1; \
	  rc=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log \
	    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    result=PASS; reason=""; \
	  else \
	    result=FAIL; failed=1; \
	    if [ $$rc -eq 124 ]; then reason="(timed out)"; \
	    elif grep -q 'BENCH FAIL' $$log; then reason="(FAIL line)"; \
	    else reason="(no FAIL line, exit $$rc)"; fi; \
	  fi; \
	  printf "tests-extra: %-10s %-16s %-44s %s %5.1f s %s\n" $(1) $(2) $$run $$result \
	    $$(echo "$$end - $$start" | bc) "$$reason"; \
	  [ $$result = PASS ] || grep -h -m 5 -e 'ERROR' -e 'BENCH FAIL' $$log | sed 's/^/  /'; \
	done; \
	exit $$failed
endef

# Targets of one bench
# $(1): bench, $(2): top, $(3): runs, $(4): bench sources
define extra_bench_rules
$(EXTRA_DIR)/$(1)/verilator/V$(2): $(EXTRA_DIR)/$(1)/files.f $(EXTRA_SOURCES) $(4)
	$$(call extra_verilate,$(EXTRA_DIR)/$(1)/verilator,$(EXTRA_DIR)/$(1)/files.f,$(2))

.PHONY: tests-extra-$(1) tests-extra-$(1)-verilator tests-extra-$(1)-four-state
tests-extra-$(1)-verilator: $(EXTRA_DIR)/$(1)/verilator/V$(2)
	$$(call extra_runs,verilator,$(1),$(EXTRA_DIR)/$(1)/verilator,$(3),$(EXTRA_DIR)/$(1)/verilator/V$(2) +period_ns=$(CORE_PERIOD_NS))

tests-extra-$(1)-four-state: $(EXTRA_DIR)/$(1)/files.f $(EXTRA_SOURCES) $(4)
	$$(call extra_runs,four-state,$(1),$(EXTRA_DIR)/$(1)/four-state,$(3),\
	  $$(call extra_four_state,$(EXTRA_DIR)/$(1)/files.f,$(2),$(EXTRA_DIR)/$(1)/four-state/cache) +period_ns=$(CORE_PERIOD_NS))

tests-extra-$(1): tests-extra-$(1)-verilator tests-extra-$(1)-four-state
endef

$(eval $(call extra_bench_rules,settle,$(SETTLE_TOP),$(SETTLE_RUNS),$(SETTLE_BENCH)))
$(eval $(call extra_bench_rules,partition_settle,$(PARTITION_SETTLE_TOP),$(PARTITION_SETTLE_RUNS),$(PARTITION_SETTLE_BENCH)))
$(eval $(call extra_bench_rules,test_reset,$(TEST_RESET_TOP),$(TEST_RESET_RUNS),$(TEST_RESET_BENCH)))
$(eval $(call extra_bench_rules,reset_order,$(RESET_ORDER_TOP),$(RESET_ORDER_RUNS),$(RESET_ORDER_BENCH)))
$(eval $(call extra_bench_rules,ahead_drop,$(AHEAD_DROP_TOP),$(AHEAD_DROP_RUNS),$(AHEAD_DROP_BENCH)))

# Every bench in both simulators; every bench runs even after a failure
.PHONY: tests-extra
tests-extra:
	@failed=""; \
	for target in $(foreach bench,$(EXTRA_BENCHES),tests-extra-$(bench)-verilator tests-extra-$(bench)-four-state); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	[ -z "$$failed" ] && echo "tests-extra: PASS" || { echo "tests-extra: FAIL:$$failed"; exit 1; }

# Mutants, each applied to a copy of the RTL by tests/cases/mutants and run
# in Verilator: mutant, bench, instance (the script's when empty), and
# whether the bench must catch it or it stays listed as a survivor that no
# test sees
EXTRA_MUTANTS ?= \
  port_reset_bypass_off:test_reset::caught \
  port_wait_skipped:settle::caught \
  partition_reset_early:reset_order::caught \
  port_wait_skipped:partition_settle:u_grid_banks.u_port_control:caught \
  port_wait_done:settle::listed \
  port_wait_done:settle:u_part2.u_grid_banks.u_port_control:listed \
  port_wait_done:partition_settle:u_grid_banks.u_port_control:listed \
  grid_write_clock_inverted:settle::listed \
  grid_write_clock_inverted:partition_settle:u_grid_banks:listed \
  ahead_increment_bit14:ahead_drop::caught \
  ahead_gate_no_increment:ahead_drop::caught \
  cfg_mux_select_high:test_reset::caught \
  port_mux_select_high:test_reset::caught \
  grid_read_gate_open:settle::listed \
  grid_read_gate_open:partition_settle:u_grid_banks.g_bank[1].u_regfile.u_read_gate:listed \
  grid_read_gate_closed:partition_settle:u_grid_banks.g_bank[1].u_regfile.u_read_gate:caught \
  queue_enable_reset_lost:settle::listed

MUTANT_RUNS_settle := $(foreach seed,1 2 3,$(foreach test,reset_port reset_core workload,test=$(test):seed=$(seed)))
MUTANT_RUNS_partition_settle := $(PARTITION_SETTLE_RUNS)
MUTANT_RUNS_test_reset := $(TEST_RESET_RUNS)
MUTANT_RUNS_reset_order := test=workload:order=top_first:seed=1
MUTANT_RUNS_ahead_drop := $(AHEAD_DROP_RUNS)
MUTANT_SCRIPT := tests/cases/mutants/apply_mutant.py

.PHONY: tests-extra-mutants tests-extra-broken
tests-extra-mutants: $(foreach bench,$(EXTRA_BENCHES),$(EXTRA_DIR)/$(bench)/files.f)
	@failed=""; \
	for entry in $(EXTRA_MUTANTS); do \
	  IFS=: read -r mutant bench instance expected <<< "$$entry"; \
	  $(MAKE) --no-print-directory tests-extra-mutant MUTANT=$$mutant MUTANT_BENCH=$$bench \
	    MUTANT_INSTANCE="$$instance" MUTANT_EXPECTED=$$expected || failed="$$failed $$mutant@$${instance:-sign-off}"; \
	done; \
	[ -z "$$failed" ] && echo "tests-extra-mutants: PASS" || { echo "tests-extra-mutants: FAIL:$$failed"; exit 1; }

tests-extra-broken: tests-extra-mutants

# One mutant on one bench, whose design is the slice unless the bench
# holds the partition alone
MUTANT_TOP = $($(shell echo $(MUTANT_BENCH) | tr a-z A-Z)_TOP)
MUTANT_DESIGN = $(if $(filter partition_settle,$(MUTANT_BENCH)),bsr_partition,bsr_top)
MUTANT_DIR = $(EXTRA_DIR)/mutants/$(MUTANT_BENCH)-$(MUTANT)$(if $(MUTANT_INSTANCE),-$(firstword $(subst ., ,$(MUTANT_INSTANCE))))

.PHONY: tests-extra-mutant
tests-extra-mutant: $(EXTRA_DIR)/$(MUTANT_BENCH)/files.f $(MUTANT_SCRIPT)
	@python3 $(MUTANT_SCRIPT) --mutant $(MUTANT) --files $< --output $(MUTANT_DIR) --top $(MUTANT_DESIGN) \
	  $(if $(MUTANT_INSTANCE),--instance '$(MUTANT_INSTANCE)')
	$(call extra_verilate,$(MUTANT_DIR)/verilator,$(MUTANT_DIR)/files.f,$(MUTANT_TOP))
	@$(MAKE) --no-print-directory tests-extra-mutant-runs > $(MUTANT_DIR)/runs.txt 2>&1; \
	grep -e '^tests-extra:' -e '^  ' $(MUTANT_DIR)/runs.txt | sed 's/^/  /'; \
	caught=$$(grep -c -e ' FAIL .*(FAIL line)' -e ' FAIL .*(timed out)' $(MUTANT_DIR)/runs.txt); \
	broken=$$(grep -c ' FAIL .*(no FAIL line' $(MUTANT_DIR)/runs.txt); \
	name="$(MUTANT)$(if $(MUTANT_INSTANCE), in $(MUTANT_INSTANCE)) on $(MUTANT_BENCH)"; \
	if [ $$broken -gt 0 ] || ! grep -q '^tests-extra: verilator' $(MUTANT_DIR)/runs.txt; then \
	  echo "tests-extra-mutant: FAIL, $$name ended a run without a verdict"; exit 1; \
	elif [ $$caught -gt 0 ] && [ "$(MUTANT_EXPECTED)" = caught ]; then \
	  echo "tests-extra-mutant: PASS, $$name caught by $$caught of $(words $(MUTANT_RUNS_$(MUTANT_BENCH))) runs"; \
	elif [ $$caught -eq 0 ] && [ "$(MUTANT_EXPECTED)" = listed ]; then \
	  echo "tests-extra-mutant: PASS, $$name survives every run, as the verification page lists"; \
	elif [ $$caught -eq 0 ]; then \
	  echo "tests-extra-mutant: FAIL, $$name survives every run"; exit 1; \
	else \
	  echo "tests-extra-mutant: FAIL, $$name is caught but listed as a survivor"; exit 1; \
	fi

.PHONY: tests-extra-mutant-runs
tests-extra-mutant-runs:
	$(call extra_runs,verilator,$(MUTANT_BENCH),$(MUTANT_DIR)/verilator,$(MUTANT_RUNS_$(MUTANT_BENCH)),\
	  $(MUTANT_DIR)/verilator/V$(MUTANT_TOP) +period_ns=$(CORE_PERIOD_NS))
