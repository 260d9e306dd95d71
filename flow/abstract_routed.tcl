# Partition views from the routed layout

# Leave the outside drivers out, since the view would count the clock port's driver into every arc
set ::timing_views 1
set ::clock_tree_built 1
set stage_input final/final
source [file dirname [info script]]/load.tcl
set views_dir $flow_build/views_routed
file mkdir $views_dir

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$flow_level.lef
  puts "FLOW abstract_routed: wrote $views_dir/$flow_level.lef"
}

# Time the built tree on extracted wires
# The extraction rules have one corner, so every view reads the same wires.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -format end -digits 1
report_checks -path_delay min -format end -digits 1

# Write one corner a session, because with several loaded the fast view gets the slow clock-to-output
write_timing_model -library_name ${flow_level}_$corner $views_dir/${flow_level}_$corner.lib
puts "FLOW abstract_routed: wrote ${flow_level}_$corner.lib"
