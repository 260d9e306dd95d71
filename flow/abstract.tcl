# Partition abstract and timing view

# Leave the outside drivers out, since the view would count the clock port's driver into every arc
set ::timing_views 1
set stage_input place_detail
source [file dirname [info script]]/load.tcl
file mkdir $flow_build/views

write_abstract_lef -bloat_occupied_layers $flow_build/views/$flow_level.lef

# One corner a session, from placement parasitics
estimate_parasitics -placement
write_timing_model -library_name ${flow_level}_slow $flow_build/views/${flow_level}_slow.lib
puts "FLOW abstract: wrote $flow_build/views/$flow_level.lef and ${flow_level}_slow.lib"
