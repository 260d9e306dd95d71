# Platform and level settings

set flow_level $::env(LEVEL)
set flow_build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$flow_level"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $flow_build

# Library views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set slow_libs [list]
set corner_libs [list]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt SS]
    lappend corner_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_code]
  }
}

# Placement and routing grid
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low_cell TIELOx1_ASAP7_75t_R
set pin_layer_horizontal M4
set pin_layer_vertical M5
set min_routing_layer M2
set min_clock_layer M4
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Scan twins of the plain flops
# The swap keeps the QN function: SDFH with SE low gives QN = !D like DFFHQN.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
# Flops with Q only get the strongest scan twin and an inverter behind QN.
set scan_twins_inverted {
  DFFHQx4 SDFHx4
  DFFLQx4 SDFLx4
}
set scan_inverter INVx2

# Level settings, or a trial copy of them
if {[info exists ::env(FLOW_CFG)]} {
  source $::env(FLOW_CFG)
} else {
  source [file dirname [info script]]/$flow_level.cfg.tcl
}
