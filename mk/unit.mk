# Unit testbenches

UNIT_TESTS_DIR ?= tests/unit
UNIT_DIR ?= $(BUILD)/unit

UNIT_BENCHES ?= top_control_tb mac_array_tb partition_tb beam_path_tb beam_sum_scale_tb

# The design's files from the testbench's list, without the testbench
UNIT_RTL := $(filter-out tb/bsr_tb% model/%,$(shell sed -e 's/\#.*//' tb/sim.f))

# Summary line of each testbench, and its form when the testbench passes
UNIT_SUMMARY_top_control_tb := ^[0-9]+ passed, [0-9]+ failed$$
UNIT_PASS_top_control_tb := ^[0-9]+ passed, 0 failed$$
UNIT_SUMMARY_mac_array_tb := ^mac_array_tb: (PASS|FAIL)
UNIT_PASS_mac_array_tb := ^mac_array_tb: PASS
UNIT_SUMMARY_partition_tb := ^(PASS|FAIL) partition_tb
UNIT_PASS_partition_tb := ^PASS partition_tb$$
UNIT_SUMMARY_beam_path_tb := ^(PASS|FAIL) beam_path_tb
UNIT_PASS_beam_path_tb := ^PASS beam_path_tb: 
UNIT_SUMMARY_beam_sum_scale_tb := ^(PASS|FAIL) beam_sum_scale_tb
UNIT_PASS_beam_sum_scale_tb := ^PASS beam_sum_scale_tb: 

# Build and run one testbench, and judge its log. A run passes only with
# exit code 0, its summary line in the pass form and no line starting FAIL.
# $(1): two_state or four_state, $(2): testbench
unit_bench = \
  dir=$(UNIT_DIR)/$(subst _,-,$(1))/$(2); mkdir -p $$dir; rm -f $$dir/run.log; \
  start=$$(date +%s.%N); summary=""; \
  if ! $(call unit_$(1)_build,$(2),$$dir) > $$dir/build.log 2>&1; then \
    built=$$(date +%s.%N); verdict="FAIL, build failed, see $$dir/build.log"; \
  else \
    built=$$(date +%s.%N); \
    $(call unit_$(1)_run,$(2),$$dir) > $$dir/run.log 2>&1; rc=$$?; \
    summary=$$(grep -E '$(UNIT_SUMMARY_$(2))' $$dir/run.log | tail -n 1); \
    if [ -z '$(UNIT_SUMMARY_$(2))' ]; then verdict="FAIL, no summary form known for $(2)"; \
    elif [ -z "$$summary" ]; then verdict="FAIL, no summary line in $$dir/run.log"; \
    elif [ $$rc -ne 0 ]; then verdict="FAIL, exit code $$rc"; \
    elif grep -q '^FAIL' $$dir/run.log; then verdict="FAIL, see $$dir/run.log"; \
    elif ! grep -qE '$(UNIT_PASS_$(2))' <<< "$$summary"; then verdict=FAIL; \
    else verdict=PASS; fi; \
  fi; \
  end=$$(date +%s.%N); \
  printf "unit: %-10s %-15s %s | %s | build %.1f s, run %.1f s\n" $(subst _,-,$(1)) $(2) "$$verdict" "$$summary" \
    $$(echo "$$built - $$start" | bc) $$(echo "$$end - $$built" | bc); \
  if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;

# Run every testbench in one simulator; a missing simulator fails the target
# $(1): two_state or four_state
unit_runs = \
  command -v $(unit_$(1)_tool) > /dev/null || { echo "unit: $(unit_$(1)_tool) not found"; exit 1; }; \
  passed=0; failed=0; \
  $(foreach bench,$(UNIT_BENCHES),$(call unit_bench,$(1),$(bench))) \
  echo "unit-$(subst _,-,$(1)): $$passed passed, $$failed failed"; \
  [ $$failed -eq 0 ] && [ $$passed -ne 0 ]

.PHONY: unit unit-two-state unit-four-state

unit-two-state:
	@$(call unit_runs,two_state)

unit-four-state:
	@$(call unit_runs,four_state)

# Run both, and fail at the end if either failed
unit:
	@status=0; \
	$(MAKE) --no-print-directory unit-two-state || status=1; \
	$(MAKE) --no-print-directory unit-four-state || status=1; \
	exit $$status
