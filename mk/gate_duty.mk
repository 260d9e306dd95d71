# Clock gate duty in the workload

DUTY_DIR = $(BUILD)/sim/duty
DUTY_EXE = $(DUTY_DIR)/V$(SIM_TOP)
DUTY_PROBE = tests/activity/gate_duty_probe.sv
DUTY_TEST ?= workload

.PHONY: gate-duty gate-duty-broken

# Build the testbench with a probe bound into every clock gate
$(DUTY_EXE): $(SIM_FILES) $(SIM_SOURCES) $(DUTY_PROBE)
	@mkdir -p $(DUTY_DIR)
	@echo "gate-duty: building $(SIM_TOP) with the gate probe, log in $(DUTY_DIR)/build.log"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module $(SIM_TOP) -f $(SIM_FILES) $(DUTY_PROBE) -Mdir $(DUTY_DIR) > $(DUTY_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(DUTY_DIR)/build.log; exit 1; }

# Run one test and report each gate's share of open cycles
gate-duty: $(DUTY_EXE) scripts/gate_duty.py
	@echo "gate-duty: running $(DUTY_TEST), log in $(DUTY_DIR)/$(DUTY_TEST).log"
	@$(DUTY_EXE) +test=$(DUTY_TEST) +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD_NS) > $(DUTY_DIR)/$(DUTY_TEST).log 2>&1 \
	  || { tail -n 20 $(DUTY_DIR)/$(DUTY_TEST).log; exit 1; }
	@python3 scripts/gate_duty.py $(DUTY_DIR)/$(DUTY_TEST).log > $(DUTY_DIR)/$(DUTY_TEST).txt.part; status=$$?; \
	cat $(DUTY_DIR)/$(DUTY_TEST).txt.part; \
	[ $$status -eq 0 ] && grep -q '^GATE DUTY PASS' $(DUTY_DIR)/$(DUTY_TEST).txt.part || exit 1; \
	mv $(DUTY_DIR)/$(DUTY_TEST).txt.part $(DUTY_DIR)/$(DUTY_TEST).txt

# Check that the report fails on a run cut short and on a line it can't read
gate-duty-broken: scripts/gate_duty.py tests/cases/gate_duty/cut_run.log tests/cases/gate_duty/bad_line.log
	@mkdir -p $(DUTY_DIR)/broken
	@for case in cut_run bad_line; do \
	  echo "gate-duty-broken: report on tests/cases/gate_duty/$$case.log"; \
	  ! python3 scripts/gate_duty.py tests/cases/gate_duty/$$case.log > $(DUTY_DIR)/broken/$$case.txt 2>&1 || exit 1; \
	  cat $(DUTY_DIR)/broken/$$case.txt; \
	  grep -q '^GATE DUTY FAIL' $(DUTY_DIR)/broken/$$case.txt || exit 1; \
	done
	@echo "gate-duty-broken: the report failed on both broken runs, as it must"
