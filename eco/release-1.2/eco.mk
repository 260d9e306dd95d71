# Functional ECO 1 on the routed top of release 1.1
#
# The frozen sources stay as they are. The ECO's sources are copies in its
# own build folder, patched by eco/aligner.patch (the RTL) and
# eco/bsr_tb.patch (the testbench), and its layout starts from the top's
# routed database of release 1.1, which the rules above build unchanged.

ECO_TOP := $(ECO_BUILD)/bsr_top
ECO_START_SUM := runs/release-1.1-top-def.sha256
ECO_RTL_PATCH := eco/aligner.patch
ECO_TB_PATCH := eco/bsr_tb.patch

# Patched copies of the RTL, the constraints and the testbench; the patch
# must apply exactly, with no offset or fuzz
$(ECO_SRC)/.patched: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(wildcard rtl/*.sv rtl/*/*.sv) tb/bsr_tb.sv tb/sim.f tests/reset/reset.f \
    $(wildcard constraints/*.sdc) designs/bsr_top.json scripts/eco_design.py
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tb
	@cp -r rtl constraints $(ECO_SRC)/
	@cp tb/bsr_tb.sv $(ECO_SRC)/tb/
	@for p in $(ECO_RTL_PATCH) $(ECO_TB_PATCH); do \
	  [ -s $$p ] || { echo "eco: $$p is empty"; exit 1; }; \
	  out=$$(patch -p1 -F0 -N -d $(ECO_SRC) < $$p) || { echo "$$out"; echo "eco: $$p does not apply"; exit 1; }; \
	  if echo "$$out" | grep -qi -e offset -e fuzz -e reject; then echo "$$out"; echo "eco: $$p applies only inexactly"; exit 1; fi; \
	  echo "eco: applied $$p"; \
	done
	@for list in tb/sim.f tests/reset/reset.f; do \
	  sed -e 's|^rtl/top/aligner.sv$$|$(ECO_SRC)/rtl/top/aligner.sv|' -e 's|^tb/bsr_tb.sv$$|$(ECO_SRC)/tb/bsr_tb.sv|' \
	    $$list > $(ECO_SRC)/$$(basename $$list); \
	  grep -qx '$(ECO_SRC)/rtl/top/aligner.sv' $(ECO_SRC)/$$(basename $$list) \
	    || { echo "eco: $$list names no aligner to replace"; exit 1; }; \
	done
	@python3 scripts/eco_design.py --design designs/bsr_top.json --src $(ECO_SRC) --output $(ECO_BUILD)/bsr_top_$(ECO_NAME).json
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.patched

# Start from the top's routed layout of release 1.1
# The rules above rebuild it from the frozen files, and it must be the
# released layout, byte for byte in its DEF.
ECO_START_DEF ?= $(ECO_BASE)/bsr_top/final/final.def

define eco_start_check
	@want=$$(cat $(ECO_START_SUM)); have=$$(sha256sum $(1) | cut -d' ' -f1); \
	if [ -z "$$want" ] || [ "$$want" != "$$have" ]; then \
	  echo "eco: $(1) is not the top's layout of release 1.1 (sha256 $$have, expected $$want)"; exit 1; \
	fi; \
	echo "eco: $(1) is the top's layout of release 1.1 (sha256 $$have)"
endef

# Link what the checks in the ECO's folder read from the frozen build
define eco_links
	@mkdir -p $(ECO_TOP)/logs $(ECO_BUILD)/signoff
	@ln -sfn ../bsr_partition $(ECO_BUILD)/bsr_partition
	@ln -sfn ../../signoff/bsr_partition $(ECO_BUILD)/signoff/bsr_partition
	@ln -sfn ../../signoff/bsr_top_$(ECO_NAME) $(ECO_BUILD)/signoff/bsr_top
	@ln -sfn ../../bsr_top/scan_chains.txt $(ECO_TOP)/scan_chains.txt
	@ln -sfn ../../bsr_top/stitch.odb $(ECO_TOP)/stitch.odb
	@ln -sfn ../synth $(ECO_TOP)/synth
endef

$(ECO_TOP)/start.odb: $(ECO_START_DEF) $(ECO_BASE)/bsr_top/final/final.odb $(ECO_START_SUM)
	$(call eco_start_check,$(ECO_START_DEF))
	$(eco_links)
	cp $(ECO_BASE)/bsr_top/final/final.odb $@

# Seen to fail: a copy of the start DEF with one coordinate changed
.PHONY: eco-start-broken
eco-start-broken: $(ECO_START_DEF)
	@mkdir -p $(ECO_BUILD)/broken
	@awk '!done && /PLACED \( [0-9]+ / { sub(/PLACED \( /, "PLACED ( 1"); done = 1 } { print }' \
	  $(ECO_START_DEF) > $(ECO_BUILD)/broken/final.def
	@cmp -s $(ECO_START_DEF) $(ECO_BUILD)/broken/final.def && { echo "eco-start-broken: the copy is not changed"; exit 1; } || true
	@if $(MAKE) --no-print-directory eco-start-check ECO_START_DEF=$(ECO_BUILD)/broken/final.def; then \
	  echo "eco-start-broken: the check passed a changed DEF"; exit 1; \
	else \
	  echo "eco-start-broken: the check failed on the changed DEF, as it must"; \
	fi

.PHONY: eco-start-check
eco-start-check:
	$(call eco_start_check,$(ECO_START_DEF))

# Apply the ECO to the routed top
ECO_INPUTS := eco/eco1.tcl flow/load_corners.tcl flow/settings.tcl flow/bsr_top.cfg.tcl flow/extract.tcl \
  flow/merge_gds.py $(FLOW_TOOL_HOOKS) $(ECO_BASE)/bsr_partition/final/final.gds \
  $(addprefix $(ECO_BASE)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition,.lef _slow.lib _typical.lib _fast.lib)

$(ECO_TOP)/final/final.def: $(ECO_TOP)/start.odb $(ECO_INPUTS)
	@rm -rf $(ECO_TOP)/final $(ECO_TOP)/reports
	@echo "== bsr_top: $(ECO_NAME), log in $(ECO_TOP)/logs/$(ECO_NAME).log"
	@start=$$SECONDS; \
	LEVEL=bsr_top BUILD_DIR=$(ECO_TOP) $(PNR) eco/$(ECO_NAME).tcl > $(ECO_TOP)/logs/$(ECO_NAME).log 2>&1; \
	status=$$?; \
	grep -E '^(FLOW|\[ERROR|Error)' $(ECO_TOP)/logs/$(ECO_NAME).log | grep -v ' worst '; \
	echo "== bsr_top: $(ECO_NAME) ended with $$status after $$((SECONDS - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^FLOW $(ECO_NAME): done' $(ECO_TOP)/logs/$(ECO_NAME).log; then \
	  rm -f $@; exit 1; \
	fi

$(ECO_TOP)/final/final.odb $(ECO_TOP)/final/final.gds $(ECO_TOP)/final/final.v: $(ECO_TOP)/final/final.def ;

.PHONY: eco
eco: $(ECO_TOP)/final/final.def $(ECO_BUILD)/synth/synth.v $(ECO_SRC)/.patched
	$(eco_links)

# Pictures of the ECO'd top and of the changed region
# Marking the new gates needs the viewer, which runs off screen.
$(ECO_TOP)/final/final.png: $(ECO_TOP)/final/final.def flow/picture_final.tcl
	LEVEL=bsr_top BUILD_DIR=$(ECO_TOP) $(PICTURE) flow/picture_final.tcl > $(ECO_TOP)/logs/picture_final.log 2>&1
	@grep -E '^FLOW' $(ECO_TOP)/logs/picture_final.log

$(ECO_TOP)/final/$(ECO_NAME)_region.png: $(ECO_TOP)/final/final.def eco/picture_$(ECO_NAME).tcl
	LEVEL=bsr_top BUILD_DIR=$(ECO_TOP) $(PICTURE) -gui eco/picture_$(ECO_NAME).tcl > $(ECO_TOP)/logs/picture_$(ECO_NAME).log 2>&1
	@grep -E '^FLOW' $(ECO_TOP)/logs/picture_$(ECO_NAME).log

.PHONY: eco-pictures
eco-pictures: $(ECO_TOP)/final/final.png $(ECO_TOP)/final/$(ECO_NAME)_region.png

# The patched testbench on the RTL of release 1.1
# It must fail, on the counts that the ECO changes.
ECO_OLD_SIM := $(ECO_BUILD)/sim/release-1.1

.PHONY: eco-bench-1.1
eco-bench-1.1: $(ECO_SRC)/.patched
	@mkdir -p $(ECO_OLD_SIM)
	@sed -e 's|^tb/bsr_tb.sv$$|$(ECO_SRC)/tb/bsr_tb.sv|' tb/sim.f > $(ECO_OLD_SIM)/sim.f
	@grep -qx 'rtl/top/aligner.sv' $(ECO_OLD_SIM)/sim.f || { echo "eco-bench-1.1: no aligner of 1.1 in the list"; exit 1; }
	@echo "eco-bench-1.1: building the patched testbench on the RTL of 1.1, log in $(ECO_OLD_SIM)/build.log"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module $(SIM_TOP) \
	  -f $(ECO_OLD_SIM)/sim.f -Mdir $(ECO_OLD_SIM) > $(ECO_OLD_SIM)/build.log 2>&1 || { tail -n 30 $(ECO_OLD_SIM)/build.log; exit 1; }
	@$(ECO_OLD_SIM)/V$(SIM_TOP) +test=ahead_drops +seed=$(SIM_SEED) +period_ns=0.8889 > $(ECO_OLD_SIM)/ahead_drops.log 2>&1; \
	grep -E 'ERROR|BENCH' $(ECO_OLD_SIM)/ahead_drops.log; \
	if grep -q '^BENCH FAIL' $(ECO_OLD_SIM)/ahead_drops.log \
	  && grep -q 'AHEAD_DROPPED 0 is 3 after three banks with partition 0 out, expected 0' $(ECO_OLD_SIM)/ahead_drops.log \
	  && grep -q 'STALE_DROPPED 1 after three stale banks with partition 1 out is 3, expected 0' $(ECO_OLD_SIM)/ahead_drops.log; then \
	  echo "eco-bench-1.1: the patched testbench fails on the RTL of 1.1, as it must"; \
	else \
	  echo "eco-bench-1.1: the patched testbench did not fail as expected on the RTL of 1.1"; exit 1; \
	fi

# Hand-off views of the partition and the ECO'd top
# The scan-inserted netlist comes from the released top's stitching, which
# the ECO does not change; the routed netlists hold the ECO's gates.
.PHONY: eco-handoff
eco-handoff: eco
	$(MAKE) --no-print-directory $(ECO_CHECK_ARGS) handoff

# The ECO's repair under a raised hold margin, in a folder of its own
# With a 40 ps margin the changed registers' hold (32 to 44 ps) misses, and
# the repair must add hold buffers and end with every changed pin above it.
ECO_REPAIR_DIR := $(ECO_BUILD)/planted

.PHONY: eco-repair-planted
eco-repair-planted: $(ECO_TOP)/start.odb
	@rm -rf $(ECO_REPAIR_DIR) && mkdir -p $(ECO_REPAIR_DIR)/bsr_top/logs
	@ln -sfn ../bsr_partition $(ECO_REPAIR_DIR)/bsr_partition
	cp $(ECO_TOP)/start.odb $(ECO_REPAIR_DIR)/bsr_top/
	@ECO_HOLD_MARGIN=40 LEVEL=bsr_top BUILD_DIR=$(ECO_REPAIR_DIR)/bsr_top $(PNR) eco/$(ECO_NAME).tcl \
	  > $(ECO_REPAIR_DIR)/bsr_top/logs/$(ECO_NAME).log 2>&1; \
	status=$$?; \
	grep -E '^FLOW $(ECO_NAME): (round|[0-9]+ repair)|^FLOW-ERROR' $(ECO_REPAIR_DIR)/bsr_top/logs/$(ECO_NAME).log; \
	if [ $$status -eq 0 ] && grep -q '^FLOW $(ECO_NAME): round 1 hold buffer' $(ECO_REPAIR_DIR)/bsr_top/logs/$(ECO_NAME).log \
	  && grep -q '^FLOW $(ECO_NAME): done' $(ECO_REPAIR_DIR)/bsr_top/logs/$(ECO_NAME).log; then \
	  echo "eco-repair-planted: the raised margin was met by hold buffers, as it must"; \
	else \
	  echo "eco-repair-planted: the repair did not meet the raised margin (status $$status)"; exit 1; \
	fi

# Pages generated from the ECO'd top's run: hold-fix area, timing summary
# and pin map. RUN_NAME names the run on each page.
.PHONY: eco-docs
eco-docs:
	@test -n "$(RUN_NAME)" || { echo "eco-docs: set RUN_NAME to the run that the pages come from"; exit 1; }
	$(MAKE) --no-print-directory $(ECO_CHECK_ARGS) RUN_NAME=$(RUN_NAME) hold-fix-report timing-summary pin-map
