# hesdin-bsr build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
# The GDS merge needs a Python with the KLayout module
export PYTHON_EXE ?= python3
LEVEL ?= bsr_partition
BUILD ?= build
LEVELS := bsr_partition bsr_top

STAGES := floorplan pdn scan place_global stitch place_detail

# The top reads the routed partition's views unless PARTITION_VIEWS=views
export PARTITION_VIEWS ?= views_routed

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

# Pictures come from the open tool, which reads the DEF, and so do the
# post-route stage's parasitics, which sign-off extracts with it too
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
export EXTRACT_EXE ?= openroad

.PHONY: all $(STAGES) report picture abstract check ci-flow clean-layout \
  $(foreach level,$(LEVELS),$(addprefix $(level)-,synth $(STAGES) report picture abstract check))

all: $(addsuffix -report,$(LEVELS)) $(addsuffix -picture,$(LEVELS))

# Stages of LEVEL; synth itself comes from the synthesis rules
$(STAGES) report picture abstract check: %: $(LEVEL)-%

# Run one stage of a level and keep its log
# $(1): level, $(2): script
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1): $(2)"
	@start=$$SECONDS; \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) $(or $(3),flow/$(2).tcl) > $(BUILD)/$(1)/logs/$(2).log 2>&1; \
	status=$$?; \
	grep -E '^(FLOW|CHECK|\[ERROR|Error)' $(BUILD)/$(1)/logs/$(2).log; \
	echo "== $(1): $(2) ended with $$status after $$((SECONDS - start)) s"; \
	exit $$status
endef

FLOW_COMMON := flow/settings.tcl flow/%.cfg.tcl $(FLOW_TOOL_HOOKS)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth/synth.v constraints/%_func.sdc $(CORE_CLOCK_FILE) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/place_macros.tcl flow/place_pins.tcl
	$(call run_stage,$*,floorplan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/floorplan.odb flow/pdn.tcl
	$(call run_stage,$*,pdn)

$(BUILD)/%/scan.odb: $(BUILD)/%/pdn.odb flow/scan_swap.tcl scripts/check_scan_twins.py
	python3 scripts/check_scan_twins.py
	$(call run_stage,$*,scan_swap)

$(BUILD)/%/place_global.odb: $(BUILD)/%/scan.odb flow/place_global.tcl flow/load.tcl
	$(call run_stage,$*,place_global)

$(BUILD)/%/stitch.odb: $(BUILD)/%/place_global.odb flow/scan_stitch.tcl
	$(call run_stage,$*,scan_stitch)

$(BUILD)/%/place_detail.odb: $(BUILD)/%/stitch.odb flow/place_detail.tcl flow/load.tcl
	$(call run_stage,$*,place_detail)

$(BUILD)/%/place_detail.def: $(BUILD)/%/place_detail.odb ;
$(BUILD)/%/place_detail.v: $(BUILD)/%/place_detail.odb ;

$(BUILD)/%/reports/place_detail.metrics: $(BUILD)/%/place_detail.odb flow/report_placed.tcl
	$(call run_stage,$*,report_placed)

$(BUILD)/%/place_detail.png: $(BUILD)/%/place_detail.def flow/picture.tcl
	@echo "== $*: picture"
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(PICTURE) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	@grep -E '^FLOW' $(BUILD)/$*/logs/picture.log

# The top places the partition as a block from its abstract and timing view
# Each corner's view is written in a session of its own
$(BUILD)/bsr_partition/views/bsr_partition.lef: $(BUILD)/bsr_partition/place_detail.odb flow/abstract.tcl
	$(call run_stage,bsr_partition,abstract)

$(BUILD)/bsr_partition/views/bsr_partition_typical.lib: export CORNER = typical
$(BUILD)/bsr_partition/views/bsr_partition_typical.lib: $(BUILD)/bsr_partition/views/bsr_partition.lef
	$(call run_stage,bsr_partition,abstract_typical,flow/abstract.tcl)

$(BUILD)/bsr_partition/views/bsr_partition_fast.lib: export CORNER = fast
$(BUILD)/bsr_partition/views/bsr_partition_fast.lib: $(BUILD)/bsr_partition/views/bsr_partition.lef
	$(call run_stage,bsr_partition,abstract_fast,flow/abstract.tcl)


# Check a stage against the floorplan and scan targets
$(BUILD)/%/reports/check_place_detail.txt: export STAGE = place_detail
$(BUILD)/%/reports/check_place_detail.txt: $(BUILD)/%/place_detail.odb scripts/check_layout.tcl
	$(call run_stage,$*,check_place_detail,scripts/check_layout.tcl)
	@mkdir -p $(@D) && grep -E '^CHECK' $(BUILD)/$*/logs/check_place_detail.log > $@

$(BUILD)/%/reports/check_place_global.txt: export STAGE = place_global
$(BUILD)/%/reports/check_place_global.txt: $(BUILD)/%/place_global.odb scripts/check_layout.tcl
	$(call run_stage,$*,check_place_global,scripts/check_layout.tcl)
	@mkdir -p $(@D) && grep -E '^CHECK' $(BUILD)/$*/logs/check_place_global.log > $@

# Targets by level and stage
define level_targets
$(1)-synth: $(BUILD)/$(1)/synth/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-scan: $(BUILD)/$(1)/scan.odb
$(1)-place_global: $(BUILD)/$(1)/place_global.odb
$(1)-stitch: $(BUILD)/$(1)/stitch.odb
$(1)-place_detail: $(BUILD)/$(1)/place_detail.odb
$(1)-report: $(BUILD)/$(1)/reports/place_detail.metrics
$(1)-picture: $(BUILD)/$(1)/place_detail.png
$(1)-check: $(BUILD)/$(1)/reports/check_place_detail.txt
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))
bsr_partition-abstract: $(BUILD)/bsr_partition/views/bsr_partition.lef \
  $(BUILD)/bsr_partition/views/bsr_partition_typical.lib $(BUILD)/bsr_partition/views/bsr_partition_fast.lib

# Partition through global placement, with its checks
ci-flow: $(BUILD)/bsr_partition/reports/check_place_global.txt

clean-layout:
	rm -f $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) scan_swap scan_stitch cts route_global route_detail eco,$(BUILD)/$(level)/$(stage).odb))
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/final)

# Continuous integration: the README's test command
CI_OUT := $(BUILD)/ci
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CI_PARTITION_CHECKS := lock,design
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 3

.PHONY: ci ci-bench ci-bench-partition ci-bench-top ci-equiv ci-early ci-early-partition ci-early-top

# Run the steps side by side. Each stage writes files of its own, and every
# sign-off run has its own output folder. The steps are listed longest chain
# first, so that make starts the partition's views before the shorter checks.
CI_STEPS := ci-bench ci-early-top ci-flow ci-equiv ci-early-partition ci-unit
ci-unit: ; $(MAKE) unit

ci: design-files design-file-broken
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_STEPS) || { echo "ci: FAILED after $$((SECONDS - start)) s"; exit 1; }; \
	echo "ci: every step passed in $$((SECONDS - start)) s"

# Run the sign-off command with its lines named by step, since steps interleave
# $(1): step, $(2): configuration and options
define ci_signoff
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(2) --out $(CI_OUT)/$(1) 2>&1 | sed -u 's/^/$(1): /'
endef

# Sign-off's own checks of the sources and the testbench
ci-bench: ci-bench-partition ci-bench-top

ci-bench-partition:
	$(call ci_signoff,partition-design,signoff/bsr_partition.toml --only $(CI_PARTITION_CHECKS))

ci-bench-top:
	$(call ci_signoff,top-bench,signoff/bsr_top.toml --only $(CI_BENCH_CHECKS))

# The netlist after global placement against the RTL
ci-equiv: ci-flow bsr_partition-equiv-layout

# Constraints of both levels, the partition on its placed layout and the top
# on its netlist. The top is synthesized against the placed partition's
# views, which are ready long before the routed ones. That netlist goes to a
# build folder of its own, so that the top's layout never starts from it.
ci-early: ci-early-partition ci-early-top

ci-early-partition: ci-flow
	$(call ci_signoff,partition-early,signoff/bsr_partition.toml --early $(BUILD)/bsr_partition/place_global.def)

CI_TOP_BUILD := $(CI_OUT)/placed-views

ci-early-top: bsr_partition-abstract
	@test -f $(BUILD)/bsr_partition/views/bsr_partition_slow.lib || { echo "ci: no slow view of the placed partition"; exit 1; }
	$(MAKE) --no-print-directory BUILD=$(CI_TOP_BUILD) PARTITION_SLOW_VIEW=$(BUILD)/bsr_partition/views/bsr_partition_slow.lib \
	  $(CI_TOP_BUILD)/bsr_top/synth/synth.v
	$(call ci_signoff,top-early,signoff/bsr_top.toml -D partition_views=views --early $(CI_TOP_BUILD)/bsr_top/synth/synth.v)

# Small copies of the placed layouts for the documents
CONVERT ?= /usr/bin/convert

doc/pictures/bsr_partition_placed.png: $(BUILD)/bsr_partition/place_detail.png
	$(CONVERT) $< -resize 480x -colors 64 $@

doc/pictures/bsr_top_placed.png: $(BUILD)/bsr_top/place_detail.png
	$(CONVERT) $< -resize 800x -colors 64 $@

doc/pictures/bsr_partition_routed.png: $(BUILD)/bsr_partition/final/final.png
	$(CONVERT) $< -resize 480x -colors 64 $@

doc/pictures/bsr_top_routed.png: $(BUILD)/bsr_top/final/final.png
	$(CONVERT) $< -resize 800x -colors 64 $@

.PHONY: pictures
pictures: doc/pictures/bsr_partition_placed.png doc/pictures/bsr_top_placed.png doc/pictures/bsr_partition_routed.png \
  doc/pictures/bsr_top_routed.png

# Clock tree, routing and final views of the partition
ROUTE_COMMON := $(FLOW_COMMON) flow/load_corners.tcl flow/clock_report.tcl

$(BUILD)/%/cts.odb: $(BUILD)/%/place_detail.odb flow/cts.tcl $(ROUTE_COMMON)
	$(call run_stage,$*,cts)

$(BUILD)/%/route_global.odb: $(BUILD)/%/cts.odb flow/route_global.tcl $(ROUTE_COMMON)
	$(call run_stage,$*,route_global)

$(BUILD)/%/route_detail.odb: $(BUILD)/%/route_global.odb flow/route_detail.tcl $(ROUTE_COMMON)
	$(call run_stage,$*,route_detail)

$(BUILD)/%/eco.odb: $(BUILD)/%/route_detail.odb flow/eco.tcl flow/extract.tcl $(ROUTE_COMMON)
	$(call run_stage,$*,eco)

$(BUILD)/%/final/final.def: $(BUILD)/%/eco.odb flow/finish.tcl flow/merge_gds.py $(ROUTE_COMMON)
	$(call run_stage,$*,finish)

$(BUILD)/%/final/final.gds: $(BUILD)/%/final/final.def ;

$(BUILD)/%/final/final.png: $(BUILD)/%/final/final.def flow/picture_final.tcl
	@echo "== $*: final picture"
	LEVEL=$* BUILD_DIR=$(BUILD)/$* $(PICTURE) flow/picture_final.tcl > $(BUILD)/$*/logs/picture_final.log 2>&1
	@grep -E '^FLOW' $(BUILD)/$*/logs/picture_final.log

.PHONY: bsr_partition-cts bsr_partition-route_global bsr_partition-route_detail bsr_partition-eco bsr_partition-final
bsr_partition-cts: $(BUILD)/bsr_partition/cts.odb
bsr_partition-route_global: $(BUILD)/bsr_partition/route_global.odb
bsr_partition-route_detail: $(BUILD)/bsr_partition/route_detail.odb
bsr_partition-eco: $(BUILD)/bsr_partition/eco.odb
bsr_partition-final: $(BUILD)/bsr_partition/final/final.gds $(BUILD)/bsr_partition/final/final.png

# Repair after routing, on short scan paths planted in a copy of the routed
# partition. The copy must fail hold before the repair and pass after it.
ECO_PLANTED := $(BUILD)/eco-planted
PLANT_COUNT ?= 4

.PHONY: eco-planted
eco-planted: $(BUILD)/bsr_partition/route_detail.odb tests/cases/eco/plant_hold.tcl scripts/check_eco.py
	rm -rf $(ECO_PLANTED)/bsr_partition
	mkdir -p $(ECO_PLANTED)/bsr_partition/logs
	cp $(BUILD)/bsr_partition/route_detail.odb $(ECO_PLANTED)/bsr_partition/
	LEVEL=bsr_partition BUILD_DIR=$(ECO_PLANTED)/bsr_partition PLANT_COUNT=$(PLANT_COUNT) $(PNR) tests/cases/eco/plant_hold.tcl \
	  > $(ECO_PLANTED)/bsr_partition/logs/plant_hold.log 2>&1; \
	status=$$?; grep -E '^(FLOW|\[ERROR|Error)' $(ECO_PLANTED)/bsr_partition/logs/plant_hold.log; exit $$status
	$(MAKE) --no-print-directory BUILD=$(ECO_PLANTED) -o $(ECO_PLANTED)/bsr_partition/route_detail.odb \
	  $(ECO_PLANTED)/bsr_partition/eco.odb
	python3 scripts/check_eco.py $(ECO_PLANTED)/bsr_partition/reports/eco.metrics

# Wires of the routed layout, extracted as sign-off extracts them
# The kit's extraction rules hold one process corner, so the one SPEF serves
# SS, TT and FF.
$(BUILD)/%/final/final.spef: $(BUILD)/%/final/final.def flow/extract.tcl
	@echo "== $*: extraction, log in $(BUILD)/$*/logs/extract_final.log"
	@LEVEL=$* BUILD_DIR=$(BUILD)/$* EXTRACT_DEF=$< EXTRACT_SPEF=$@.part \
	  $(EXTRACT_EXE) -no_init -exit flow/extract.tcl > $(BUILD)/$*/logs/extract_final.log 2>&1; \
	status=$$?; grep -E '^FLOW' $(BUILD)/$*/logs/extract_final.log; \
	if [ $$status -ne 0 ] || ! grep -q '^FLOW extract: wrote' $(BUILD)/$*/logs/extract_final.log; then \
	  echo "== $*: extraction failed with status $$status"; rm -f $@.part; exit 1; \
	fi
	@mv $@.part $@

# Partition views from the routed layout, one corner a session
ROUTED_VIEWS := $(BUILD)/bsr_partition/views_routed

$(ROUTED_VIEWS)/bsr_partition.lef: $(BUILD)/bsr_partition/final/final.def $(BUILD)/bsr_partition/final/final.spef \
    flow/abstract_routed.tcl
	$(call run_stage,bsr_partition,abstract_routed)

$(ROUTED_VIEWS)/bsr_partition_slow.lib: $(ROUTED_VIEWS)/bsr_partition.lef ;

$(ROUTED_VIEWS)/bsr_partition_typical.lib: export CORNER = typical
$(ROUTED_VIEWS)/bsr_partition_typical.lib: $(ROUTED_VIEWS)/bsr_partition.lef
	$(call run_stage,bsr_partition,abstract_routed_typical,flow/abstract_routed.tcl)

$(ROUTED_VIEWS)/bsr_partition_fast.lib: export CORNER = fast
$(ROUTED_VIEWS)/bsr_partition_fast.lib: $(ROUTED_VIEWS)/bsr_partition.lef
	$(call run_stage,bsr_partition,abstract_routed_fast,flow/abstract_routed.tcl)

.PHONY: bsr_partition-views-routed
bsr_partition-views-routed: $(ROUTED_VIEWS)/bsr_partition.lef \
  $(ROUTED_VIEWS)/bsr_partition_typical.lib $(ROUTED_VIEWS)/bsr_partition_fast.lib

# The top reads the routed partition's views, from the clock tree on at each corner
$(BUILD)/bsr_top/floorplan.odb: $(BUILD)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition.lef
$(BUILD)/bsr_top/cts.odb: $(BUILD)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition_typical.lib \
  $(BUILD)/bsr_partition/$(PARTITION_VIEWS)/bsr_partition_fast.lib

# Clock tree, routing and final views of the top
.PHONY: bsr_top-cts bsr_top-route_global bsr_top-route_detail bsr_top-eco bsr_top-final
bsr_top-cts: $(BUILD)/bsr_top/cts.odb
bsr_top-route_global: $(BUILD)/bsr_top/route_global.odb
bsr_top-route_detail: $(BUILD)/bsr_top/route_detail.odb
bsr_top-eco: $(BUILD)/bsr_top/eco.odb
bsr_top-final: $(BUILD)/bsr_top/final/final.gds $(BUILD)/bsr_top/final/final.png

# The top's GDS takes in the partition's own
$(BUILD)/bsr_top/final/final.def: $(BUILD)/bsr_partition/final/final.gds

# Sign-off of both levels from a clean checkout
# Every level is built to GDS first. The top's sign-off reads the partition's
# report, so the partition goes first. The own checks then cover what the
# sign-off command does not measure. Every step runs, and any failure fails
# the target at the end.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the recorded figures
SIGNOFF_ARGS ?=
OWN_CHECKS ?= check-final hold-fix-area flat-timing clock-latency scan-flush scan-flush-top \
  reset-check reset-check-netlist
# Reports for the run's record, which fail only on an input they can't read
OWN_REPORTS ?= hold-paths cell-classes cells-by-unit clock-pins worst-paths power-summary

.PHONY: signoff signoff-layout
signoff-layout: bsr_partition-final bsr_partition-views-routed bsr_top-final

# Run the own checks and reports in a build folder
# $(1): make's arguments for the folder
define own_checks
	for check in $(OWN_CHECKS) $(OWN_REPORTS); do \
	  if $(MAKE) --no-print-directory $(1) $$check; then \
	    echo "signoff: own check $$check passed"; \
	  else \
	    echo "signoff: own check $$check FAILED"; status=1; \
	  fi; \
	done
endef

signoff: signoff-layout design-files
	@status=0; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/bsr_partition.toml || status=1; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/bsr_top.toml || status=1; \
	$(call own_checks,); \
	exit $$status
