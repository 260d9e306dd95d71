# Abstract and timing views from the routed layout

# Leave the outside drivers out, since the view would count the clock port's driver into every arc
set ::timing_views 1
set ::clock_tree_built 1
source [file dirname [info script]]/settings.tcl
set sdc_file constraints/${flow_level}_func.sdc

# Read the macros' views of this corner
# A partition's view is written for each corner. The stage loader reads the
# slow one, which would give the fast model the slow clock-to-output.
foreach lib [concat $corner_libs [string map [list _slow.lib _$corner.lib] $macro_libs]] {
  read_liberty $lib
}
read_db $flow_build/final/final.odb

# Read the constraints and stop on any unmatched object
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts $sdc_messages
if {[regexp -line {(?:WARNING|ERROR) STA-\d+} $sdc_messages]} {
  puts "FLOW-ERROR abstract_routed: $sdc_file has unmatched or refused lines"
  exit 1
}
if {[info exists ::env(FLOW_TOOL_HOOKS)]} {
  source $::env(FLOW_TOOL_HOOKS)
}
set views_dir $flow_build/views_routed
file mkdir $views_dir

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$flow_level.lef
  puts "FLOW abstract_routed: wrote $views_dir/$flow_level.lef"
}

# Time the built tree on the wires as sign-off extracts them
# An extraction within this session would not reach the timer, and the views
# would then hold the clock tree without its wires (45 ps short at SS).
set_propagated_clock [all_clocks]
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    puts "FLOW-ERROR abstract_routed: no count in the annotation report"
    exit 1
  }
  return $count
}
set drivers [unannotated_drivers]
read_spef $flow_build/final/final.spef

# Stop unless nearly every driver has its wires
# Tie cells and unloaded outputs may stay bare.
set bare [unannotated_drivers]
puts "FLOW abstract_routed: $bare of $drivers drivers without parasitics"
if {$bare * 100 > $drivers} {
  puts "FLOW-ERROR abstract_routed: more than 1% of the drivers have no parasitics"
  exit 1
}
report_checks -path_delay max -format end -digits 1
report_checks -path_delay min -format end -digits 1

# Write one corner a session, because with several loaded the fast view gets the slow clock-to-output
write_timing_model -library_name ${flow_level}_$corner $views_dir/${flow_level}_$corner.lib
puts "FLOW abstract_routed: wrote ${flow_level}_$corner.lib"
