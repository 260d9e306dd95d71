# Pin map of both levels

PIN_MAP_TOP_VIEW ?= $(BUILD)/bsr_top/views_routed/bsr_top.lef
PIN_MAP_PARTITION_VIEW ?= $(BUILD)/bsr_partition/views_routed/bsr_partition.lef
PIN_MAP_OUTPUT ?= doc/pin_map.rst
PIN_MAP = python3 scripts/pin_map.py

.PHONY: pin-map pin-map-broken

# Write the page from the abstracts of both levels, as the hand-off gives
# them. The page names the run of each level, so both must be given, for
# example PIN_MAP_TOP_RUN=eco-slew-1.
pin-map: $(PIN_MAP_TOP_VIEW) $(PIN_MAP_PARTITION_VIEW) scripts/pin_map.py
	@test -n "$(PIN_MAP_TOP_RUN)" -a -n "$(PIN_MAP_PARTITION_RUN)" \
	  || { echo "PIN MAP FAIL: give PIN_MAP_TOP_RUN and PIN_MAP_PARTITION_RUN, the runs that made the views"; exit 1; }
	@$(PIN_MAP) --level bsr_top $(PIN_MAP_TOP_VIEW) $(PIN_MAP_TOP_RUN) \
	  --level bsr_partition $(PIN_MAP_PARTITION_VIEW) $(PIN_MAP_PARTITION_RUN) --output $(PIN_MAP_OUTPUT)

# Broken views, each of which must fail the map
PIN_MAP_BROKEN_DIR := $(BUILD)/checks/broken/pin_map
PIN_MAP_CASES := off_edge.lef:no.edge unparsed.lef:cannot.read garbled.def:cannot.read corner.def:ambiguous

pin-map-broken: $(addprefix tests/cases/pin_map/,off_edge.lef unparsed.lef garbled.def corner.def) scripts/pin_map.py
	@rm -rf $(PIN_MAP_BROKEN_DIR)
	@mkdir -p $(PIN_MAP_BROKEN_DIR)
	@for item in $(PIN_MAP_CASES); do \
	  case=$${item%%:*}; message=$${item#*:}; \
	  echo "pin-map-broken: $$case"; \
	  ! $(PIN_MAP) --level small_block tests/cases/pin_map/$$case broken \
	    > $(PIN_MAP_BROKEN_DIR)/$$case.log 2>&1 || { echo "pin-map-broken: $$case passed"; exit 1; }; \
	  grep "^PIN MAP FAIL" $(PIN_MAP_BROKEN_DIR)/$$case.log; \
	  grep -q "^PIN MAP FAIL: .*$$message" $(PIN_MAP_BROKEN_DIR)/$$case.log \
	    || { echo "pin-map-broken: $$case failed for another reason"; exit 1; }; \
	done
	@echo "pin-map-broken: every broken view failed the map, as it must"
