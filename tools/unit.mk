# Unit testbench runs in both simulators

UNIT_THREADS ?= 4
UNIT_SEED ?= 1

# Two-state runs in Verilator, built once a testbench and run at once
# $(1): testbench, $(2): its folder
unit_two_state_tool := verilator
unit_two_state_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(UNIT_THREADS) \
  --top-module $(1) $(UNIT_RTL) $(UNIT_TESTS_DIR)/$(1).sv -Mdir $(2)/model
unit_two_state_run = $(2)/model/V$(1) +verilator+seed+$(UNIT_SEED) +seed=$(UNIT_SEED) \
  +period_ns=$(CORE_PERIOD_NS)

# Four-state runs in poppy, which compiles and runs in one command
unit_four_state_tool := poppy
unit_four_state_build = true
unit_four_state_run = poppy sim $(UNIT_RTL) $(UNIT_TESTS_DIR)/$(1).sv --top $(1) --seed $(UNIT_SEED) \
  --threads $(UNIT_THREADS) --cache $(2)/cache +seed=$(UNIT_SEED) +period_ns=$(CORE_PERIOD_NS)
