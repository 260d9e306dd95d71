# Floorplan

source [file dirname [info script]]/settings.tcl
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$flow_build/synth/synth.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${flow_level}_func.sdc"}]

# Read the views and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $flow_level

# Keep the clock gates and test muxes as synthesized
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $clock_keep_cells {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# Read the constraints and stop on any object that they fail to match
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts $sdc_messages
set sdc_faults [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $sdc_messages]
if {[llength $sdc_faults] > 0} {
  puts "FLOW-ERROR floorplan: $sdc_file has [llength $sdc_faults] unmatched or refused lines"
  exit 1
}

# Measure the netlist with scan flops in place of the plain ones
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  regsub {_ASAP7_75t_.*$} [$master getName] {} base
  set suffix [string range [$master getName] [string length $base] end]
  foreach {plain twin} [concat $scan_twins $scan_twins_inverted] {
    if {$base eq $plain} {
      set scan_master [[ord::get_db] findMaster $twin$suffix]
      set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
      incr flop_count
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core from the scan netlist and the expected growth, or the die from the partitions
if {[info exists block_master]} {
  source [file dirname [info script]]/size_top.tcl
} else {
set needed_area [expr {($cell_area * (1.0 + $utilization_growth) + $macro_area) / $utilization_target}]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_width [expr {sqrt($needed_area / $core_aspect)}]
  set core_height [expr {$core_width * $core_aspect}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "FLOW floorplan: scan cell area %.1f um2 (%d flops), macros %.1f um2, core needed %.0f um2" \
  $cell_area $flop_count $macro_area $needed_area]
puts [format "FLOW floorplan: core %.3f x %.3f um, %.0f um2, placed utilization %.1f%%, routed estimate %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($cell_area * (1.0 + $utilization_growth) + $macro_area) / ($core_width * $core_height)}]]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
}

# Build the outline, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the macros against their edges
source [file dirname [info script]]/place_macros.tcl

# Place the pins on their edges
source [file dirname [info script]]/place_pins.tcl

# Insert taps
# Macros stand flush with the core edge, so no row beside them is shorter
# than the tap spacing allows.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $flow_build/floorplan.odb
puts "FLOW floorplan: wrote $flow_build/floorplan.odb"
