# Synthesis of one level

set level [lindex $argv 0]
set out [lindex $argv 1]
set partition_lib [lindex $argv 2]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out
puts "synth: $level into $out"

# Read the slow corner, RVT first
set vts {RVT LVT}
if {[info exists ::env(SYNTH_VTS)]} {
  set vts $::env(SYNTH_VTS)
}
foreach vt $vts {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Read the macro views after the cells, which set the units
if {$level eq "bsr_partition"} {
  set macros {fakeregfile_128x64 fakeram7_128x64}
} else {
  set macros {fakeram_256x64 fakeram_256x128 fakeram_32x46}
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
if {$partition_lib ne ""} {
  puts "synth: bsr_partition from $partition_lib"
  read_liberty $partition_lib
}

# Wires from the technology
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Bar the platform's weak cells, the scan flops and DFFHQx4
# DFFHQx4 has no scan twin, and the layout swaps every plain flop for one.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Read the RTL
set sources [concat rtl/bsr_pkg.sv [lsort [glob rtl/common/*.sv]] [lsort [glob rtl/mem/*.sv]]]
if {$level eq "bsr_partition"} {
  set sources [concat $sources [lsort [glob rtl/partition/*.sv]]]
} else {
  set sources [concat $sources [lsort [glob rtl/partition/*.sv]] [lsort [glob rtl/top/*.sv]]]
  if {$partition_lib eq ""} {
    puts "synth: bsr_partition as a black box without timing"
    read_rtl -blackbox bsr_partition
  }
}
read_rtl -top $level -ignore_assertions $sources

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Name the raw resets
if {$level eq "bsr_partition"} {
  set_reset_inputs {rst_core_n rst_port_n}
} else {
  set_reset_inputs {rst_core_n rst_cfg_n rst_port0_n rst_port1_n rst_port2_n rst_port3_n}
}

# Constrain with the functional mode
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Tighten core_clk setup during synthesis only, so that placement, the scan
# flops and the clock tree find slack to spend
set margin 120
if {[info exists ::env(SYNTH_MARGIN_PS)]} {
  set margin $::env(SYNTH_MARGIN_PS)
}
set_clock_uncertainty -setup [expr {26.7 + $margin}] [get_clocks core_clk]
puts "synth: core_clk setup margin $margin ps"

# Keep the clock gates and test clock muxes as instantiated
set clock_cells [concat [get_cells -hierarchical *u_icg] [get_cells -hierarchical *clock_mux*]]
puts "synth: [llength $clock_cells] clock gate and clock mux cells kept"
set_dont_touch $clock_cells

puts "synth: synthesizing"
synthesize -effort high -stages $out/stages

# Report and write
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/checks.txt
write_register_record $out/registers.tsv

# Worst setup slack at the registers of each clock
set summary [open $out/slack.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  foreach pin [all_registers -clock $name -data_pins] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  if {$worst > 1e29} {
    set worst none
  } else {
    set worst [format %.1f $worst]
  }
  puts $summary "$name $worst"
  puts "synth: worst slack at $name registers $worst"
}
close $summary
write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"
