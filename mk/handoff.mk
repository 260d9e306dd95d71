# Hand-off views of both levels

HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-views handoff-views-bsr_partition handoff-views-bsr_top

handoff: handoff-views handoff-sdc handoff-sdc-check handoff-scan
	@echo "handoff: views of both levels in $(HANDOFF)"

# Copy a built file into the hand-off folder
define copy_view
	@mkdir -p $(@D)
	cp $< $@
	@echo "handoff: $@ from $<"
endef

# Views that both levels build alike
# $(1): level
define handoff_level
# GDS with fillers, merged with the cell layouts and, at the top, the partition's
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final/final.gds
	$$(copy_view)

# Parasitics of the routed layout
$(HANDOFF)/$(1)/$(1).spef: $(BUILD)/$(1)/final/final.spef
	$$(copy_view)

# Netlists: scan-inserted, and routed with and without the physical cells
$(HANDOFF)/$(1)/$(1)_scan.v: $(BUILD)/$(1)/stitch.odb flow/handoff_netlists.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$$(@D) HANDOFF_NETLIST=scan \
	  $$(PNR) flow/handoff_netlists.tcl > $(HANDOFF)/logs/$(1)_netlist_scan.log 2>&1
	@grep -E '^FLOW' $(HANDOFF)/logs/$(1)_netlist_scan.log

$(HANDOFF)/$(1)/$(1)_physical.v: $(BUILD)/$(1)/final/final.odb flow/handoff_netlists.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$$(@D) HANDOFF_NETLIST=final \
	  $$(PNR) flow/handoff_netlists.tcl > $(HANDOFF)/logs/$(1)_netlist_final.log 2>&1
	@grep -E '^FLOW' $(HANDOFF)/logs/$(1)_netlist_final.log

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/$(1)_physical.v ;

# Abstract and timing views
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/views_routed/$(1).lef
	$$(copy_view)

$(HANDOFF)/$(1)/$(1)_SS.lib: $(BUILD)/$(1)/views_routed/$(1)_slow.lib
	$$(copy_view)

$(HANDOFF)/$(1)/$(1)_TT.lib: $(BUILD)/$(1)/views_routed/$(1)_typical.lib
	$$(copy_view)

$(HANDOFF)/$(1)/$(1)_FF.lib: $(BUILD)/$(1)/views_routed/$(1)_fast.lib
	$$(copy_view)

handoff-views-$(1): $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .spef _scan.v .v _physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

handoff-views: $(addprefix handoff-views-,$(LEVELS))

# Top abstract and timing views, one corner a session
# The partition's are the routed views that the top was built with.
TOP_VIEWS := $(BUILD)/bsr_top/views_routed
TOP_VIEW_INPUTS := $(BUILD)/bsr_top/final/final.def $(BUILD)/bsr_top/final/final.spef flow/abstract_routed.tcl \
  $(foreach corner,slow typical fast,$(BUILD)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition_$(corner).lib)

$(TOP_VIEWS)/bsr_top.lef: $(TOP_VIEW_INPUTS)
	$(call run_stage,bsr_top,abstract_routed)

$(TOP_VIEWS)/bsr_top_slow.lib: $(TOP_VIEWS)/bsr_top.lef ;

$(TOP_VIEWS)/bsr_top_typical.lib: export CORNER = typical
$(TOP_VIEWS)/bsr_top_typical.lib: $(TOP_VIEW_INPUTS)
	$(call run_stage,bsr_top,abstract_routed_typical,flow/abstract_routed.tcl)

$(TOP_VIEWS)/bsr_top_fast.lib: export CORNER = fast
$(TOP_VIEWS)/bsr_top_fast.lib: $(TOP_VIEW_INPUTS)
	$(call run_stage,bsr_top,abstract_routed_fast,flow/abstract_routed.tcl)

# Views rebuilt from a clean checkout against an earlier build's
# HANDOFF_REFERENCE names the earlier hand-off folder.
.PHONY: handoff-compare handoff-compare-broken

handoff-compare:
	@test -n "$(HANDOFF_REFERENCE)" || { echo "handoff-compare: set HANDOFF_REFERENCE to the earlier hand-off folder"; exit 1; }
	$(PYTHON_EXE) scripts/compare_handoff.py $(HANDOFF_REFERENCE) $(HANDOFF)

# A copy of the partition's views with a Liberty value 3% off and a netlist
# line missing must fail on exactly those two views
HANDOFF_BROKEN := $(BUILD)/checks/broken/handoff

handoff-compare-broken: handoff-views-bsr_partition
	python3 tests/cases/handoff/alter_views.py $(HANDOFF)/bsr_partition $(HANDOFF_BROKEN)/bsr_partition
	@! $(PYTHON_EXE) scripts/compare_handoff.py $(HANDOFF)/bsr_partition $(HANDOFF_BROKEN)/bsr_partition \
	  > $(HANDOFF_BROKEN)/compare.log 2>&1
	@grep -E '^COMPARE (FAIL|PASS)|views' $(HANDOFF_BROKEN)/compare.log | grep -v 'PASS'
	@grep -q '^COMPARE FAIL bsr_partition_SS.lib: line' $(HANDOFF_BROKEN)/compare.log
	@grep -q '^COMPARE FAIL bsr_partition.v:' $(HANDOFF_BROKEN)/compare.log
	@grep -q '^COMPARE: [0-9]* views, 2 failed' $(HANDOFF_BROKEN)/compare.log
	@echo "handoff-compare-broken: the comparison failed on both planted faults, as it must"

# The partition's slow view written on a SPEF cut after its first net must
# stop, since its clock tree paths would then lack their wires
VIEWS_BROKEN := $(BUILD)/checks/broken/bare_spef/bsr_partition

.PHONY: views-spef-broken
views-spef-broken: $(BUILD)/bsr_partition/final/final.spef $(BUILD)/bsr_partition/final/final.odb
	@rm -rf $(VIEWS_BROKEN) && mkdir -p $(VIEWS_BROKEN)/final $(VIEWS_BROKEN)/logs
	cp $(BUILD)/bsr_partition/final/final.odb $(VIEWS_BROKEN)/final/
	awk '/^\*D_NET/ { nets++ } nets < 2' $(BUILD)/bsr_partition/final/final.spef > $(VIEWS_BROKEN)/final/final.spef
	@! LEVEL=bsr_partition BUILD_DIR=$(VIEWS_BROKEN) $(PNR) flow/abstract_routed.tcl > $(VIEWS_BROKEN)/logs/abstract_routed.log 2>&1
	@grep -E '^FLOW' $(VIEWS_BROKEN)/logs/abstract_routed.log
	@grep -q '^FLOW-ERROR abstract_routed: more than 1% of the drivers have no parasitics' $(VIEWS_BROKEN)/logs/abstract_routed.log
	@echo "views-spef-broken: the view stopped on the parasitics of one net, as it must"
