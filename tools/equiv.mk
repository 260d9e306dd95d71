# Equivalence of the netlists with the RTL

BUILD ?= build

# Netlist of the layout to prove, the last one of the placement flow by default
EQUIV_LAYOUT_STAGE ?= place_global

# Every threshold flavour, since the layout's repair may use any
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_LIBS_bsr_partition = $(EQUIV_CELL_LIBS) \
  $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib $(EQUIV_LIB_DIR)/fakeram7_128x64.lib
EQUIV_LIBS_bsr_top = $(EQUIV_CELL_LIBS) $(realpath $(wildcard $(SYNTH_PARTITION_VIEW))) \
  $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_32x46.lib
EQUIV_RTL_bsr_partition = $(SYNTH_PARTITION_RTL)
EQUIV_RTL_bsr_top = $(SYNTH_TOP_RTL)
EQUIV_CLOCKS_bsr_partition := 'core_clk', 'port_clk'
EQUIV_CLOCKS_bsr_top := 'core_clk', 'cfg_clk', 'port_clk0', 'port_clk1', 'port_clk2', 'port_clk3'
EQUIV_BOX_bsr_top = $(if $(wildcard $(SYNTH_PARTITION_VIEW)),,--blackbox bsr_partition)

# Quote and join a list for the job file
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
EQUIV_QUOTED = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(patsubst %,'%',$(1))))

# eqcheck refuses paths through the build link and inputs beside its job,
# so it runs in the real folder with its inputs one folder below.
equiv_dir = $(realpath $(BUILD))/$(1)/$(2)

# Write the reference and the job, then prove
# The scan outputs leave both designs, since the chains drive them once they
# are stitched, and the synthesis stages guide the search.
# $(1): level, $(2): netlist, $(3): folder, $(4): cells to ignore
define equiv_run
	@test -d $(BUILD) || { echo "equivalence: no build folder"; exit 1; }
	@rm -rf $(call equiv_dir,$(1),$(3)) && mkdir -p $(call equiv_dir,$(1),$(3))/in
	@echo "equivalence: $(1), reference from the RTL"
	@gatesyn ref --top $(1) $(EQUIV_BOX_$(1)) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) --remove-port scan_out \
	  -o $(call equiv_dir,$(1),$(3))/in/ref.v --findings $(call equiv_dir,$(1),$(3))/in/ref.findings \
	  $(EQUIV_RTL_$(1)) > $(call equiv_dir,$(1),$(3))/ref.log 2>&1 \
	  || { tail -n 20 $(call equiv_dir,$(1),$(3))/ref.log; exit 1; }
	@tclsh tools/equiv/strip_ports.tcl $(2) $(call equiv_dir,$(1),$(3))/in/netlist.v scan_out
	@cp -r $(BUILD)/$(1)/synth/stages $(call equiv_dir,$(1),$(3))/in/stages
	@sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$(1))|" \
	  -e "s|@LIBS@|$(call EQUIV_QUOTED,$(EQUIV_LIBS_$(1)))|" \
	  -e "s|@IGNORED@|$(call EQUIV_QUOTED,$(4))|" -e "/ignored_cells: \[\]/d" \
	  tools/equiv/job.yaml.in > $(call equiv_dir,$(1),$(3))/job.yaml
	@echo "equivalence: $(1), eqcheck on $(2) in $(call equiv_dir,$(1),$(3))"
	@cd $(call equiv_dir,$(1),$(3)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.out || tail -n 5 eqcheck.out; \
	  test $$status -eq 0 || { echo "equivalence: $(1) FAILED, eqcheck exit $$status"; exit 1; }
	@echo "equivalence: $(1) passed"
endef

.PHONY: equiv bsr_partition-equiv bsr_top-equiv bsr_partition-equiv-layout bsr_top-equiv-layout
equiv: bsr_partition-equiv

bsr_partition-equiv: $(BUILD)/bsr_partition/synth/synth.v
	$(call equiv_run,bsr_partition,$<,equiv)

bsr_top-equiv: $(BUILD)/bsr_top/synth/synth.v
	$(call equiv_run,bsr_top,$<,equiv)

bsr_partition-equiv-layout: $(BUILD)/bsr_partition/$(EQUIV_LAYOUT_STAGE).odb
	$(call equiv_run,bsr_partition,$(<:.odb=.v),equiv_layout,TAPCELL_ASAP7_75t_R)

bsr_top-equiv-layout: $(BUILD)/bsr_top/$(EQUIV_LAYOUT_STAGE).odb
	$(call equiv_run,bsr_top,$(<:.odb=.v),equiv_layout,TAPCELL_ASAP7_75t_R)
