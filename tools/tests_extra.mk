# Four-state runs of the extra benches

# Command of one four-state run, before its plusargs
# $(1): file list, $(2): top, $(3): cache folder
extra_four_state = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(EXTRA_THREADS) --cache $(3)
