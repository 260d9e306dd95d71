# Detailed route

set stage_input route_global
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_report.tcl
file mkdir $flow_build/reports

# Route on the guides of the saved global route
with_output_to_variable route_log {
  detailed_route -output_drc $flow_build/reports/route_detail_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
}
puts $route_log

# Take the violations left from the router's last count
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  puts "FLOW-ERROR route_detail: no violation count in the router's log"
  exit 1
}
set violations [lindex $counts end]
puts "FLOW route_detail: $violations violations"

# Time on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage route_detail
set metrics_file [open $flow_build/reports/route_detail.metrics a]
puts $metrics_file "drc $violations"
close $metrics_file

write_db $flow_build/route_detail.odb
write_def $flow_build/route_detail.def
puts "FLOW route_detail: wrote $flow_build/route_detail.odb"
if {$violations != 0} {
  puts "FLOW-ERROR route_detail: $violations violations left, see $flow_build/reports/route_detail_drc.rpt"
  exit 1
}
