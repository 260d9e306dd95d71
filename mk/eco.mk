# Functional ECO 1 on the routed top of release 1.1
#
# The frozen sources stay as they are. The ECO's sources are copies in its
# own build folder, patched by eco/aligner.patch (the RTL) and
# eco/bsr_tb.patch (the testbench), and its layout starts from the top's
# routed database of release 1.1, which the rules above build unchanged.

ECO_NAME := eco1
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_PATCH := eco/aligner.patch
ECO_TB_PATCH := eco/bsr_tb.patch

# Patched copies of the RTL, the constraints and the testbench; the patch
# must apply exactly, with no offset or fuzz
$(ECO_SRC)/.patched: $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(wildcard rtl/*.sv rtl/*/*.sv) tb/bsr_tb.sv tb/sim.f \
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
	@sed -e 's|^rtl/top/aligner.sv$$|$(ECO_SRC)/rtl/top/aligner.sv|' -e 's|^tb/bsr_tb.sv$$|$(ECO_SRC)/tb/bsr_tb.sv|' tb/sim.f > $(ECO_SRC)/sim.f
	@python3 scripts/eco_design.py --design designs/bsr_top.json --src $(ECO_SRC) --output $(ECO_BUILD)/bsr_top_$(ECO_NAME).json
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.patched
