# Synthesis of the ECO's patched RTL

# The synthesis script reads rtl/ and constraints/ from where it runs, so it
# runs in the folder of the patched copies. Its netlist is the reference of
# the ECO'd top's equivalence.
ECO_SYNTH_VIEW ?= $(ECO_BASE)/bsr_partition/$(or $(PARTITION_VIEWS),views_routed)/bsr_partition_slow.lib

$(ECO_BUILD)/synth/synth.v: $(ECO_SRC)/.patched tools/synth.tcl $(ECO_SYNTH_VIEW)
	@mkdir -p $(@D)
	@echo "synthesis: bsr_top from the ECO's RTL, log in $(@D)/synth.log"
	@cd $(ECO_SRC) && gatesyn $(abspath tools/synth.tcl) bsr_top $(abspath $(@D)) $(abspath $(ECO_SYNTH_VIEW)) \
	  > $(abspath $(@D))/synth.log 2>&1 || { tail -n 20 $(abspath $(@D))/synth.log; exit 1; }
	@grep -h "FLOW-040\|^synth: worst" $(@D)/synth.log
