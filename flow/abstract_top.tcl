# Top views from the routed layout

# Leave the outside drivers out, since the view would count the clock port's driver into every arc
set ::timing_views 1
set ::clock_tree_built 1
source [file dirname [info script]]/settings.tcl
set sdc_file constraints/${flow_level}_func.sdc

# Read the partition's view of this corner
# The stage loader reads the slow view of every macro, which would give the
# fast model the partition's slow clock-to-output.
foreach lib [concat $corner_libs [string map [list _slow.lib _$corner.lib] $macro_libs]] {
  read_liberty $lib
}
read_db $flow_build/final/final.odb

# Read the constraints and stop on any unmatched object
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts $sdc_messages
if {[regexp -line {(?:WARNING|ERROR) STA-\d+} $sdc_messages]} {
  puts "FLOW-ERROR abstract_top: $sdc_file has unmatched or refused lines"
  exit 1
}
if {[info exists ::env(FLOW_TOOL_HOOKS)]} {
  source $::env(FLOW_TOOL_HOOKS)
}
set views_dir $flow_build/views_routed
file mkdir $views_dir

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$flow_level.lef
  puts "FLOW abstract_top: wrote $views_dir/$flow_level.lef"
}

# Time the built tree on the hand-off parasitics
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_checks -path_delay max -format end -digits 1
report_checks -path_delay min -format end -digits 1

# Write one corner a session, because with several loaded the fast view gets the slow clock-to-output
write_timing_model -library_name ${flow_level}_$corner $views_dir/${flow_level}_$corner.lib
puts "FLOW abstract_top: wrote ${flow_level}_$corner.lib"
