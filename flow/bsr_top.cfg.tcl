# Top layout settings

# Outline
# The die is a 2:1 rectangle around a row of four partitions along the north
# edge. The gap at the row's ends follows from the partition size, the gap
# above the tall queue RAMs and the 2:1 aspect. That gap is held near the 12 um
# channel limit, because it carries every horizontal wire to the partitions'
# south pins above the power and queue RAMs, and 7 um of it overflowed.
set block_master bsr_partition
set block_count 4
# The narrowed partitions leave 11 um channels between them in the same die
set block_channel 11.0
set block_north_gap 5.0
set south_channel 11.5
set south_macro_height 84.0
set die_aspect 0.5
set core_margin 2.16
set channel_max 12.0

# Views
# The top reads the views written from the routed partition, whose clock tree
# paths its own tree allows for. PARTITION_VIEWS=views selects the placed
# partition's views for an early start.
set partition_views $flow_build/../bsr_partition/[expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "views_routed"}]
set macro_lefs [list $platform_dir/lef/fakeram_256x64.lef $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_32x46.lef $partition_views/bsr_partition.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_32x46.lib $partition_views/bsr_partition_slow.lib]

# Macro plan
# The partitions hang 5 um below the die's north edge with 11 um channels. The
# SRAMs stand on the south core edge with their pins towards their logic: the
# beam banks face beam_sum between them, the power and list RAMs face
# power_avg and beam_select to their west, and the queue RAMs face the
# section_queue and egress logic between them at the east edge. The power RAM
# stands about 48 um east of the beam banks, so that its 270 pins open onto
# the logic of power_avg and beam_select. In a 10 um channel there, their
# wires overflowed the channel's mouth below the partitions.
set macro_groups [list \
  [list master bsr_partition edge north along 0.50 gap $block_channel \
     inset [expr {$block_north_gap - $core_margin}] pins {south south south south}] \
  {master fakeram_256x64 edge south along 0.50 gap 30.0 pins {east west}} \
  {master fakeram_256x128 match *power_avg* edge south along 0.72 pins {west}} \
  {master fakeram_32x46 edge south along 0.70 follow 10.0 pins {west}} \
  {master fakeram_256x128 match *section_queue* edge south along 1.00 gap 26.0 pins {east west}}]
set macro_halo 2.0

# Pin plan
set pin_plan {
  {ports {port_clk0 rst_port0_n rx0_*} edge north over u_part0}
  {ports {port_clk1 rst_port1_n rx1_*} edge north over u_part1}
  {ports {port_clk2 rst_port2_n rx2_*} edge north over u_part2}
  {ports {port_clk3 rst_port3_n rx3_*} edge north over u_part3}
  {ports {cfg_clk rst_cfg_n reg_*}     edge west}
  {ports {tx_* air_time*}              edge east span {62 94}}
  {ports {core_clk}                    edge south span {0 10}}
  {ports {*}                           edge south}
}
set pin_spacing_tracks 2

# Taps
set tap_distance 25

# Power grid
# The top's M7 straps cross the partitions and join their M6 supply pins.
set supply_pin_layer M7
set grid_straps {
  {layer M5 width 0.120 spacing 0.072 pitch 5.40 offset 0.300}
  {layer M6 width 0.288 spacing 0.096 pitch 5.40 offset 0.513}
  {layer M7 width 0.544 spacing 0.096 pitch 10.80 offset 1.000}
}
# The M6 to M7 cuts are spread to 78 nm, because the default array breaks
# the V6 spacing rule
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 {0.078 0.078}}}
# The list RAM is only 6 um wide, so it gets M5 straps of its own. With one
# core strap across it, its 2 mW came through 14 cuts and dropped 2.9%.
set macro_grids {
  {cells {fakeram_256x64 fakeram_256x128} connect {M4 M5}}
  {cells {fakeram_32x46} connect {M4 M5} connect_up {M5 M6}
     straps {{layer M5 width 0.120 spacing 0.072 pitch 1.08 offset 0.54}}}
  {cells {bsr_partition} connect {M6 M7} cut_pitch {0.078 0.078}}
}

# Routing
set max_routing_layer M7

# Scan
set scan_chains {
  {chain 16 domain cfg_clk}
  {chain 17 domain core_clk}
  {chain 18 domain core_clk}
  {chain 19 domain core_clk}
}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
# Largest fanout that placement's repair leaves on a net
set max_fanout 32
set sync_first_stage {*.stage1*}
set test_clock core_clk
set scan_band 5.0
# Each chain runs through one clock gate's registers at a time. Shift paths
# between two gates' subtrees took 552 of the 1,360 hold cells of run
# signoff-power-1.
set scan_order_by_gate 1
set clock_keep_cells {*u_icg* *clock_mux*}

# Placement
set place_density 0.60
# The air_time capture registers and the egress's launch and capture
# registers stand in a strip beside the east-edge pins, whose span the pin
# plan sets. Placed among the logic, up to 110 um from the pins, the capture
# registers clocked 55 ps ahead of the mean arrival at SS in run
# signoff-grade-1, and two hold buffers an input took 163 ps of the 265 ps
# that the 490 ps input delay leaves at 800 ps (7.2 ps of slack). In the
# strip they clock within 12 ps of the mean after the tree.
set port_register_strips {
  {name east_ports ports {air_time* tx_*} span {60 96} depth 8.0}
}

# Clock tree
# The partitions stay on the tree as sinks with the clock tree paths of
# their views, so that the top's registers are balanced against the
# partitions' own registers. The SRAMs reach further from their tree nets
# than the partition's, because the top's SRAMs are larger.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 40
set macro_clock_lead 40
# In run signoff-power-1 the gated SRAM clocks led by only 19 to 31 ps at FF
# for 40 at SS, and the SRAM inputs took 37 hold cells, against none at the
# 22 to 33 ps of release 1.0. The lead is kept at FF too.
set macro_clock_lead_fast_min 28
set macro_clock_reach 120.0
set macro_clock_buffers {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Clock gate of each SRAM clock pin
# The synthesized gate is the weakest, about 160 ps at SS into an SRAM clock
# pin's 25 fF. The strongest takes about 45 ps, which a tap nearer the root
# makes up, so the lead is kept.
set macro_clock_gate_cell ICGx8DC_ASAP7_75t_L

# Timing repair
# Hold repair aims at the constraints' own uncertainty, as in the partition.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_margin 0
# The stage after detailed routing times the wires as sign-off extracts them.
# It repairs hold under 1.5 ps here, because flat timing read an SRAM input
# of the top 0.7 ps worse than the top's own run did, where the partitions'
# clock pins load the top's tree a little more than their views state.
set eco_hold_margin 1.5
set setup_margin 10
set hold_area_limit_pct 10.0
set test_modes {shift capture}

# Global and detailed routing
set route_layer_adjustment 0.25
set overflow_limit 100
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
