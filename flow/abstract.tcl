# Partition abstract and timing view

# Leave the outside drivers out, since the view would count the clock port's driver into every arc
set ::timing_views 1
set stage_input place_detail
source [file dirname [info script]]/load.tcl
file mkdir $flow_build/views

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $flow_build/views/$flow_level.lef
  puts "FLOW abstract: wrote $flow_build/views/$flow_level.lef"
}

# Write one corner a session, from placement parasitics, because with several
# corners loaded the fast view gets the slow clock-to-output
estimate_parasitics -placement
write_timing_model -library_name ${flow_level}_$corner $flow_build/views/${flow_level}_$corner.lib
puts "FLOW abstract: wrote ${flow_level}_$corner.lib"
