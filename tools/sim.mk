# Simulation rules

BUILD ?= build

SIM_TOP := bsr_tb
SIM_FILES := tb/sim.f
SIM_TESTS ?= workload reset_core reset_port review_data review_timing review_align review_queue mixed
# Runs of the testbench that the benches beside it do not repeat
SIM_OWN_TESTS ?= ahead_drops test_mode_low test_mode_high codebook_reset register_reset codebook_and_register_reset
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_SOURCES := $(shell sed -e 's/\#.*//' $(SIM_FILES))

VERILATOR_DIR := $(BUILD)/sim/verilator
VERILATOR_EXE := $(VERILATOR_DIR)/V$(SIM_TOP)
POPPY_DIR := $(BUILD)/sim/poppy

# Fail when an RTL file is missing from the file list
.PHONY: sim-files
sim-files:
	@missing=0; \
	for f in rtl/*.sv rtl/*/*.sv; do \
	  grep -qx "$$f" $(SIM_FILES) || { echo "sim: $$f is not in $(SIM_FILES)"; missing=1; }; \
	done; \
	exit $$missing

# Build the testbench with Verilator
$(VERILATOR_EXE): $(SIM_FILES) $(SIM_SOURCES)
	@mkdir -p $(VERILATOR_DIR)
	@echo "sim: building $(SIM_TOP) with Verilator, log in $(VERILATOR_DIR)/build.log"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module $(SIM_TOP) -f $(SIM_FILES) -Mdir $(VERILATOR_DIR) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(VERILATOR_DIR)/build.log; exit 1; }

# Run every test in Verilator; a run passes only on a last line of BENCH PASS
.PHONY: sim-verilator
sim-verilator: sim-files $(VERILATOR_EXE)
	@failed=0; \
	for t in $(SIM_TESTS) $(SIM_OWN_TESTS); do \
	  log=$(VERILATOR_DIR)/$$t.log; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_EXE) +test=$$t +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(tail -n 1 $$log); \
	  grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	    && result=PASS || { result=FAIL; failed=1; }; \
	  printf "sim: verilator %-14s %s %6.1f s\n" $$t $$result $$(echo "$$end - $$start" | bc); \
	  grep -h "^FIGURE" $$log || true; \
	done; \
	exit $$failed

# Run every test in Poppy, four-state; its exit code and the last line must both pass
.PHONY: sim-poppy
sim-poppy: sim-files
	@mkdir -p $(POPPY_DIR)
	@failed=0; \
	for t in $(SIM_TESTS) $(SIM_OWN_TESTS); do \
	  log=$(POPPY_DIR)/$$t.log; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    --cache $(POPPY_DIR)/cache +test=$$t +seed=$(SIM_SEED) +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  rc=$$?; \
	  end=$$(date +%s.%N); \
	  [ $$rc -eq 0 ] && grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log \
	    && result=PASS || { result=FAIL; failed=1; }; \
	  printf "sim: poppy     %-14s %s %6.1f s\n" $$t $$result $$(echo "$$end - $$start" | bc); \
	  grep -h "^FIGURE" $$log || true; \
	done; \
	exit $$failed

.PHONY: sim
sim: sim-verilator sim-poppy

# Four-state reset check: no control output unknown after reset
RESET_FILES := tests/reset/reset.f
RESET_SOURCES := $(shell sed -e 's/\#.*//' $(RESET_FILES))

.PHONY: reset-check
reset-check: $(RESET_FILES) $(RESET_SOURCES)
	@mkdir -p $(BUILD)/sim/reset
	@echo "sim: four-state reset check, log in $(BUILD)/sim/reset/reset.log"
	@poppy sim -f $(RESET_FILES) --top reset_known_tb --seed $(SIM_SEED) \
	  --cache $(BUILD)/sim/reset/cache > $(BUILD)/sim/reset/reset.log 2>&1; \
	rc=$$?; \
	grep -h "^RESET CHECK" $(BUILD)/sim/reset/reset.log; \
	[ $$rc -eq 0 ] && grep -q "^RESET CHECK PASS" $(BUILD)/sim/reset/reset.log

# Scan flush of the stitched partition netlist, four-state from X
SCAN_NETLIST ?= $(BUILD)/bsr_partition/final/final.v
SCAN_CHAINS ?= $(BUILD)/bsr_partition/scan_chains.txt
SCAN_DIR ?= $(BUILD)/sim/scan
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(SCAN_CELL_DIR)/empty.v
SCAN_MACROS := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram7_128x64.sv

# The kit models the RVT cells only, so the netlist copy names its LVT and SLVT
# cells, which have the same function, as RVT
.PHONY: scan-flush
# The layout is no prerequisite, so that a flush never rebuilds it
scan-flush: scripts/scan_chain_params.py tests/scan/scan_flush_tb.sv
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  [ -f "$$file" ] || { echo "scan-flush: missing input $$file"; echo "SCAN FLUSH FAIL"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)
	@python3 scripts/scan_chain_params.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --params $(SCAN_DIR)/scan_chain_params.svh
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(SCAN_NETLIST) > $(SCAN_DIR)/netlist_rvt.v
	@echo "scan-flush: $(SCAN_NETLIST) in poppy, log in $(SCAN_DIR)/scan_flush.log"
	@start=$$SECONDS; \
	poppy sim $(SCAN_CELLS) $(SCAN_MACROS) $(SCAN_DIR)/netlist_rvt.v tests/scan/scan_flush_tb.sv \
	  -nospecify +incdir+$(SCAN_DIR) --top scan_flush_tb --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	  --cache $(SCAN_DIR)/cache > $(SCAN_DIR)/scan_flush.log 2>&1; \
	rc=$$?; \
	grep -h -e "^scan flush: chain .* compared" -e "^SCAN FLUSH" $(SCAN_DIR)/scan_flush.log; \
	echo "scan-flush: poppy ended with $$rc after $$((SECONDS - start)) s"; \
	[ $$rc -eq 0 ] && grep -q "^SCAN FLUSH PASS$$" $(SCAN_DIR)/scan_flush.log \
	  && ! grep -q "SCAN FLUSH FAIL" $(SCAN_DIR)/scan_flush.log

# Flush a copy with two scan inputs swapped; passes only when the flush fails
.PHONY: scan-flush-broken
scan-flush-broken: tests/scan/swap_scan_inputs.py
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do \
	  [ -f "$$file" ] || { echo "scan-flush-broken: missing input $$file"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)/broken
	@python3 tests/scan/swap_scan_inputs.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --output $(SCAN_DIR)/broken/final.v
	@! $(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(SCAN_DIR)/broken/final.v \
	  SCAN_DIR=$(SCAN_DIR)/broken \
	  && grep -q "^SCAN FLUSH FAIL" $(SCAN_DIR)/broken/scan_flush.log \
	  && echo "scan-flush-broken: the flush failed on the broken copy, as it must"
