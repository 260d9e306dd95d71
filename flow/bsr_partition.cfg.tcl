# Partition layout settings

# Outline
# The core is sized so that the routed partition comes to the utilization
# target after the growth that taps, the clock tree, repair and hold fixing add.
# The growth is the one measured from the scan netlist to the routed partition.
set utilization_target 0.54
set utilization_growth 0.09
# A core slightly taller than wide lets four partitions and their channels
# span the 2:1 top die, whose height the partition sets.
set core_aspect 1.10
set core_margin 1.08
# The outline is sized from the scan-inserted netlist of the 1.25 GHz grade
# and its measured growth to the routed partition: 3,381.5 um2 of cells at
# the floorplan grew 4.8% to 3,544.5 um2, which with 922.9 um2 of SRAMs needs
# 8,273 um2 at 54%. The height, which sets the top die, stays at that of
# release 1.2, and the width rounds up to a whole site.
set core_size {86.076 96.120}

# The placed layout already holds the taps and the placement buffers, so
# only the clock tree, repair and hold fixing are still to come. With hold
# repaired only where it misses, the partition grew 3.2% from placement to
# routing (52.6% to 54.3%), against 4 to 12% before.
set placed_growth_min 0.01
set placed_growth_max 0.06

# Views
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeram7_128x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeram7_128x64.lib]

# Macro plan
# Each group is the instances of one master, sorted by name, placed against a
# core edge and centred at a share of that edge's length. Pins face the given side.
set macro_groups {
  {master fakeregfile_128x64 edge west along 0.50 pins {east east}}
  {master fakeram7_128x64    edge east along 0.50 pins {west}}
}
set macro_halo 2.0

# Pin plan
# The first pattern that matches a port gives its edge. North and south pins
# use the vertical pin layer, east and west pins the horizontal one.
set pin_plan {
  {ports {port_clk rst_port_n rx_*} edge north}
  {ports {*}                        edge south}
}
set pin_spacing_tracks 2

# Taps
set tap_distance 25

# Power grid
set supply_pin_layer M6
set grid_straps {
  {layer M5 width 0.120 spacing 0.072 pitch 5.40 offset 0.300}
  {layer M6 width 0.288 spacing 0.096 pitch 5.40 offset 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
set macro_grids {
  {cells {fakeregfile_128x64 fakeram7_128x64} connect {M4 M5}}
}

# Routing
set max_routing_layer M6

# Scan
# Chain i runs from scan_in[i] to scan_out[i]. Each domain is named by the
# clock port that its registers trace back to, past clock gates and muxes.
set scan_chains {
  {chain 0 domain port_clk}
  {chain 1 domain core_clk}
  {chain 2 domain core_clk}
  {chain 3 domain core_clk}
}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
# Largest fanout that placement's repair leaves on a net
set max_fanout 32
set sync_first_stage {*.stage1*}
set test_clock core_clk
set scan_band 5.0
# The partition has one register clock gate, so its chains follow location alone
set scan_order_by_gate 0
set clock_keep_cells {*u_icg* *clock_mux*}

# Placement
set place_density 0.60

# Clock tree
# Clock wires run on M5, whose resistance is well under the platform's
# estimate for clocks. The skew bound leaves half of the 80 ps budget to
# routing and to the SRAM clock pins.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 40
set macro_clock_lead 40
set macro_clock_reach 80.0
# SRAM clock buffers run from the fastest to the slowest, and the slow RVT
# cells fill the gaps between the arrivals of the tree's levels.
set macro_clock_buffers {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Clock gate of each SRAM clock pin
# The synthesized gate is the weakest, about 160 ps at SS into an SRAM clock
# pin's 25 fF. The strongest takes about 45 ps, which a tap nearer the root
# makes up, so the lead is kept.
set macro_clock_gate_cell ICGx8DC_ASAP7_75t_L

# Timing repair
# The platform's *xp* pattern bars the hold buffers, which hold repair alone
# frees. Hold repair aims at the constraints' own 10 ps uncertainty with no
# margin on top, and the stage after detailed routing mends what extraction
# finds.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 0
# The stage after detailed routing times the wires as sign-off extracts them,
# and repairs hold under half a picosecond, which covers the rounding of the
# parasitics file.
set eco_hold_margin 0.5
set setup_margin 10
set hold_area_limit_pct 8.0
set test_modes {shift capture}

# Global and detailed routing
set route_layer_adjustment 0.25
set overflow_limit 0
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
