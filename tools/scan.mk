# Netlist simulation rules

# Cell and macro models
# The kit models the RVT cells only, so every netlist copy names its LVT and
# SLVT cells, which have the same function, as RVT.
NETLIST_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_CELLS := $(wildcard $(NETLIST_CELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(NETLIST_CELL_DIR)/empty.v
NETLIST_MACROS := $(sort $(wildcard rtl/models/*.sv))
NETLIST_TO_RVT := sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'
NETLIST_SEED ?= 1
NETLIST_THREADS ?= 4

# Last layout netlist of a level in flow order
# $(1): level
NETLIST_LAYOUT_STAGES ?= final/final.v cts.v place_detail.v
layout_netlist = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,$(NETLIST_LAYOUT_STAGES))))

# Name every layout netlist written after the one taken, which may then be stale
# $(1): netlist taken, $(2): level
define stale_note
	@for file in $(wildcard $(addprefix $(BUILD)/$(2)/,$(NETLIST_LAYOUT_STAGES))); do \
	  [ -f "$(1)" ] && [ "$$file" -nt "$(1)" ] && echo "$@: note: $$file was written after $(1)"; \
	done; true
endef

# Fail unless every named file exists
# $(1): files
define require_files
	@for file in $(1); do \
	  [ -f "$$file" ] || { echo "$@: missing input $$file"; echo "$@: FAIL"; exit 1; }; \
	done
endef

# Simulate a netlist testbench and keep its log
# $(1): folder, $(2): files, $(3): top, $(4): log name, $(5): options
define netlist_sim
	@start=$$SECONDS; \
	poppy sim $(NETLIST_CELLS) $(NETLIST_MACROS) $(2) -nospecify $(5) --top $(3) \
	  --seed $(NETLIST_SEED) --threads $(NETLIST_THREADS) --cache $(1)/cache > $(1)/$(4) 2>&1; \
	echo $$? > $(1)/$(4).rc; \
	echo "$@: poppy ended with $$(cat $(1)/$(4).rc) after $$((SECONDS - start)) s, log in $(1)/$(4)"
endef

# Join two netlists that define one helper module each under the same name
# The simulator takes a module defined twice without a word and gives both
# levels the same one, so the raw pair must fail and the joined pair pass.
JOIN_CASE := tests/cases/netlist_join
JOIN_DIR ?= $(BUILD)/sim/netlist_join

.PHONY: netlist-join-check
netlist-join-check:
	@mkdir -p $(JOIN_DIR)
	@python3 scripts/join_netlists.py --netlist $(JOIN_CASE)/top.v --block-netlist $(JOIN_CASE)/block.v \
	  --output $(JOIN_DIR)/block.v
	$(call netlist_sim,$(JOIN_DIR),$(JOIN_CASE)/top.v $(JOIN_DIR)/block.v tests/scan/netlist_join_tb.sv,netlist_join_tb,joined.log)
	$(call netlist_sim,$(JOIN_DIR),$(JOIN_CASE)/top.v $(JOIN_CASE)/block.v tests/scan/netlist_join_tb.sv,netlist_join_tb,raw.log)
	@grep -h "^NETLIST JOIN" $(JOIN_DIR)/joined.log | sed 's/^/joined: /'; \
	grep -h "^NETLIST JOIN" $(JOIN_DIR)/raw.log | sed 's/^/raw: /'; \
	[ "$$(cat $(JOIN_DIR)/joined.log.rc)" = 0 ] && grep -q "^NETLIST JOIN PASS$$" $(JOIN_DIR)/joined.log \
	  && [ "$$(cat $(JOIN_DIR)/raw.log.rc)" != 0 ] && grep -q "^NETLIST JOIN FAIL" $(JOIN_DIR)/raw.log \
	  && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Scan flush of the top with the partition netlist in its four places
SCAN_TOP_NETLIST ?= $(or $(call layout_netlist,bsr_top),$(BUILD)/bsr_top/final/final.v)
SCAN_TOP_CHAINS ?= $(BUILD)/bsr_top/scan_chains.txt
SCAN_BLOCK_NETLIST ?= $(or $(call layout_netlist,bsr_partition),$(BUILD)/bsr_partition/final/final.v)
SCAN_BLOCK_CHAINS ?= $(BUILD)/bsr_partition/scan_chains.txt
SCAN_TOP_DIR ?= $(BUILD)/sim/scan_top

.PHONY: scan-flush-top
scan-flush-top:
	$(call require_files,$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_BLOCK_NETLIST) $(SCAN_BLOCK_CHAINS) $(NETLIST_CELLS))
	@mkdir -p $(SCAN_TOP_DIR)
	@echo "$@: top $(SCAN_TOP_NETLIST), partition $(SCAN_BLOCK_NETLIST)"
	$(call stale_note,$(SCAN_TOP_NETLIST),bsr_top)
	$(call stale_note,$(SCAN_BLOCK_NETLIST),bsr_partition)
	@python3 scripts/scan_chain_params.py --chains $(SCAN_TOP_CHAINS) --netlist $(SCAN_TOP_NETLIST) \
	  --block-chains $(SCAN_BLOCK_CHAINS) --block-netlist $(SCAN_BLOCK_NETLIST) \
	  --params $(SCAN_TOP_DIR)/scan_chain_params.svh
	@python3 scripts/join_netlists.py --netlist $(SCAN_TOP_NETLIST) --block-netlist $(SCAN_BLOCK_NETLIST) \
	  --library $(NETLIST_CELLS) $(NETLIST_MACROS) --output $(SCAN_TOP_DIR)/block.v
	@$(NETLIST_TO_RVT) $(SCAN_TOP_NETLIST) > $(SCAN_TOP_DIR)/top_rvt.v
	@$(NETLIST_TO_RVT) $(SCAN_TOP_DIR)/block.v > $(SCAN_TOP_DIR)/block_rvt.v
	$(call netlist_sim,$(SCAN_TOP_DIR),$(SCAN_TOP_DIR)/top_rvt.v $(SCAN_TOP_DIR)/block_rvt.v \
	  tests/scan/scan_flush_top_tb.sv,scan_flush_top_tb,scan_flush.log,+incdir+$(SCAN_TOP_DIR))
	@grep -h -e "^scan flush: chain .* compared" -e "^SCAN FLUSH" $(SCAN_TOP_DIR)/scan_flush.log; \
	[ "$$(cat $(SCAN_TOP_DIR)/scan_flush.log.rc)" = 0 ] && grep -q "^SCAN FLUSH PASS$$" $(SCAN_TOP_DIR)/scan_flush.log \
	  && ! grep -q "SCAN FLUSH FAIL" $(SCAN_TOP_DIR)/scan_flush.log \
	  && echo "$@: PASS" || { echo "$@: FAIL"; exit 1; }

# Flush copies with two scan inputs swapped, one inside a top chain and one
# pair of partition chains crossed at the top; passes only when both fail
SCAN_TOP_BROKEN_DIR := $(SCAN_TOP_DIR)/broken

.PHONY: scan-flush-top-broken
scan-flush-top-broken:
	$(call require_files,$(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS))
	@mkdir -p $(SCAN_TOP_BROKEN_DIR)/chain $(SCAN_TOP_BROKEN_DIR)/crossed
	@python3 tests/scan/swap_scan_inputs.py --chains $(SCAN_TOP_CHAINS) --netlist $(SCAN_TOP_NETLIST) \
	  --chain 17 --first 100 --second 1000 --output $(SCAN_TOP_BROKEN_DIR)/chain/top.v
	@python3 tests/scan/cross_block_chains.py --netlist $(SCAN_TOP_NETLIST) --instance u_part1 \
	  --first 1 --second 2 --output $(SCAN_TOP_BROKEN_DIR)/crossed/top.v
	@for case in chain crossed; do \
	  $(MAKE) --no-print-directory scan-flush-top SCAN_TOP_NETLIST=$(SCAN_TOP_BROKEN_DIR)/$$case/top.v \
	    SCAN_BLOCK_NETLIST=$(SCAN_BLOCK_NETLIST) SCAN_TOP_DIR=$(SCAN_TOP_BROKEN_DIR)/$$case \
	    && { echo "$@: the flush passed on the $$case copy"; echo "$@: FAIL"; exit 1; }; \
	  grep -q "^SCAN FLUSH FAIL" $(SCAN_TOP_BROKEN_DIR)/$$case/scan_flush.log \
	    || { echo "$@: the flush of the $$case copy ended without its FAIL line"; echo "$@: FAIL"; exit 1; }; \
	  echo "$@: the flush failed on the $$case copy, as it must"; \
	done; \
	echo "$@: PASS"

# Four-state reset check of the synthesized and the laid-out netlists
# The name of each layout run gives the stage that was taken.
RESET_NETLIST_DIR ?= $(BUILD)/sim/reset_netlist
RESET_PARTITION_SYNTH ?= $(BUILD)/bsr_partition/synth/synth.v
RESET_TOP_SYNTH ?= $(BUILD)/bsr_top/synth/synth.v
RESET_PARTITION_LAYOUT ?= $(or $(call layout_netlist,bsr_partition),$(BUILD)/bsr_partition/final/final.v)
RESET_TOP_LAYOUT ?= $(or $(call layout_netlist,bsr_top),$(BUILD)/bsr_top/final/final.v)
stage_name = $(basename $(notdir $(1)))

# One reset check run
# $(1): run, $(2): level netlist, $(3): partition netlist for the top or empty,
# $(4): testbench, $(5): testbench top
define reset_netlist_run
.PHONY: reset-check-netlist-$(1)
reset-check-netlist-$(1):
	$$(call require_files,$(2) $(3) $(4) $$(NETLIST_CELLS))
	@mkdir -p $$(RESET_NETLIST_DIR)/$(1)
	@echo "$$@: $(2) $(3)"
	$(if $(3),@python3 scripts/join_netlists.py --netlist $(2) --block-netlist $(3) \
	  --library $$(NETLIST_CELLS) $$(NETLIST_MACROS) --output $$(RESET_NETLIST_DIR)/$(1)/block.v)
	$(if $(3),@$$(NETLIST_TO_RVT) $$(RESET_NETLIST_DIR)/$(1)/block.v > $$(RESET_NETLIST_DIR)/$(1)/block_rvt.v)
	@$$(NETLIST_TO_RVT) $(2) > $$(RESET_NETLIST_DIR)/$(1)/netlist_rvt.v
	$$(call netlist_sim,$$(RESET_NETLIST_DIR)/$(1),$$(RESET_NETLIST_DIR)/$(1)/netlist_rvt.v \
	  $(if $(3),$$(RESET_NETLIST_DIR)/$(1)/block_rvt.v) $(4),$(5),reset.log)
	@grep -h "^RESET CHECK" $$(RESET_NETLIST_DIR)/$(1)/reset.log | sed 's/^/$(1): /'; \
	[ "$$$$(cat $$(RESET_NETLIST_DIR)/$(1)/reset.log.rc)" = 0 ] \
	  && grep -q "^RESET CHECK PASS" $$(RESET_NETLIST_DIR)/$(1)/reset.log \
	  && ! grep -q "RESET CHECK FAIL" $$(RESET_NETLIST_DIR)/$(1)/reset.log \
	  && echo "$$@: PASS" || { echo "$$@: FAIL"; exit 1; }
endef

RESET_NETLIST_RUNS := partition-synth partition-$(call stage_name,$(RESET_PARTITION_LAYOUT)) \
  top-synth top-$(call stage_name,$(RESET_TOP_LAYOUT))

$(eval $(call reset_netlist_run,partition-synth,$(RESET_PARTITION_SYNTH),,tests/reset/reset_partition_tb.sv,reset_partition_tb))
$(eval $(call reset_netlist_run,partition-$(call stage_name,$(RESET_PARTITION_LAYOUT)),$(RESET_PARTITION_LAYOUT),,tests/reset/reset_partition_tb.sv,reset_partition_tb))
$(eval $(call reset_netlist_run,top-synth,$(RESET_TOP_SYNTH),$(RESET_PARTITION_SYNTH),tests/reset/reset_known_tb.sv,reset_known_tb))
$(eval $(call reset_netlist_run,top-$(call stage_name,$(RESET_TOP_LAYOUT)),$(RESET_TOP_LAYOUT),$(RESET_PARTITION_LAYOUT),tests/reset/reset_known_tb.sv,reset_known_tb))

# Run every check even after a failure, then give one result
.PHONY: reset-check-netlist
reset-check-netlist:
	$(call stale_note,$(RESET_PARTITION_LAYOUT),bsr_partition)
	$(call stale_note,$(RESET_TOP_LAYOUT),bsr_top)
	@failed=""; \
	for run in $(RESET_NETLIST_RUNS); do \
	  $(MAKE) --no-print-directory reset-check-netlist-$$run || failed="$$failed $$run"; \
	done; \
	[ -z "$$failed" ] && echo "RESET CHECK NETLIST PASS: $(RESET_NETLIST_RUNS)" \
	  || { echo "RESET CHECK NETLIST FAIL:$$failed"; exit 1; }

# Check copies with a core reset synchronizer held off in the partition and an
# unknown egress valid at the top; passes only when both checks fail
RESET_BROKEN_DIR := $(RESET_NETLIST_DIR)/broken

.PHONY: reset-check-netlist-broken
reset-check-netlist-broken:
	$(call require_files,$(RESET_PARTITION_SYNTH) $(RESET_TOP_SYNTH))
	@mkdir -p $(RESET_BROKEN_DIR)
	@python3 tests/reset/break_netlist.py --netlist $(RESET_PARTITION_SYNTH) --tie-reset 'u_core_reset.stage*' \
	  --output $(RESET_BROKEN_DIR)/partition.v
	@python3 tests/reset/break_netlist.py --netlist $(RESET_TOP_SYNTH) --unknown-output tx_tvalid \
	  --output $(RESET_BROKEN_DIR)/top.v
	@for run in partition-synth top-synth; do \
	  case $$run in \
	    partition-synth) broken="RESET_PARTITION_SYNTH=$(RESET_BROKEN_DIR)/partition.v";; \
	    top-synth) broken="RESET_TOP_SYNTH=$(RESET_BROKEN_DIR)/top.v";; \
	  esac; \
	  $(MAKE) --no-print-directory reset-check-netlist-$$run RESET_NETLIST_DIR=$(RESET_BROKEN_DIR) $$broken \
	    && { echo "$@: the check passed on the broken $$run copy"; echo "$@: FAIL"; exit 1; }; \
	  grep -q "RESET CHECK FAIL" $(RESET_BROKEN_DIR)/$$run/reset.log \
	    || { echo "$@: the $$run check ended without its FAIL line"; echo "$@: FAIL"; exit 1; }; \
	  echo "$@: the check failed on the broken $$run copy, as it must"; \
	done; \
	echo "$@: PASS"
