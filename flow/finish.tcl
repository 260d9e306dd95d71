# Fill and final views

set stage_input eco
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_report.tcl
file mkdir $flow_build/final

# Fill the free sites
filler_placement $fill_cells
global_connect
check_placement -verbose

# Time on extracted wires
write_db $flow_build/final/final.odb
write_def $flow_build/final/final.def
write_verilog $flow_build/final/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage final
puts "FLOW finish: wrote $flow_build/final/final.odb, .def and .v"

# Stream out with the cells' own layouts
# The SRAM views have no GDS, so their cells stay empty and are listed.
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set merge_args [list $platform_dir/KLayout/asap7.lyt $flow_build/final/final.def $flow_build/final/final.gds \
  [concat $tech_lef $cell_lefs $macro_lefs] $gds_files]

# Add the hardened partition's own GDS
if {[info exists block_master]} {
  set block_gds $flow_build/../$block_master/final/final.gds
  if {![file exists $block_gds]} {
    puts "FLOW-ERROR finish: no GDS of $block_master at $block_gds"
    exit 1
  }
  lappend merge_args $block_gds
}
puts [exec $::env(PYTHON_EXE) [file dirname [info script]]/merge_gds.py {*}$merge_args]
