# Global route and repair on its wires

set stage_input cts
set clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_report.tcl

# Route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

with_output_to_variable route_log { global_route -congestion_iterations 100 -verbose }
puts $route_log

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold

# Repair the slew of the hold buffer chains, then the hold that this costs
repair_design
repair_hold

# Legalize and route the changed nets again
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
set metrics [report_stage route_global]

# Overflow from the route's summary
# The layer adjustment holds back a share of every edge's tracks for the
# detailed router. The stage stops on any edge short of its real tracks, and
# on more than overflow_limit tracks over the adjusted capacity, where a few
# dozen routed clean before.
set overflow -1
set short_edges -1
foreach line [split $route_log \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
    set overflow $value
  }
  if {[regexp {Overflow(?: of the first routes)?: \d+ tracks on \d+ gcell edges, (\d+) edges short of tracks} $line -> value]} {
    set short_edges $value
  }
}
puts "FLOW route_global: overflow $overflow tracks over the adjusted capacity, $short_edges edges short of tracks"
set metrics_file [open $flow_build/reports/route_global.metrics a]
puts $metrics_file "overflow $overflow"
puts $metrics_file "short_edges $short_edges"
close $metrics_file
if {$overflow < 0 || $short_edges != 0 || $overflow > $overflow_limit} {
  puts "FLOW-ERROR route_global: overflow $overflow (limit $overflow_limit), $short_edges edges short of tracks, or no figures in the route log"
  exit 1
}

# Hold cells within their share of the standard-cell area
if {[dict get $metrics hold_area_pct] > $hold_area_limit_pct} {
  puts "FLOW-ERROR route_global: hold cells take [dict get $metrics hold_area_pct]% of the cell area, limit $hold_area_limit_pct%"
  exit 1
}

write_db $flow_build/route_global.odb
write_def $flow_build/route_global.def
puts "FLOW route_global: wrote $flow_build/route_global.odb"
