# Placed timing and congestion report

set stage_input place_detail
source [file dirname [info script]]/load.tcl
file mkdir $flow_build/reports
set report_file $flow_build/reports/place_detail.rpt
set metrics [dict create]

# Time with placement parasitics and ideal clocks
estimate_parasitics -placement
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FLOW report_placed: clock $name has no constrained path"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  dict set metrics wns_ps.$name [format %.1f $slack]
}
dict set metrics tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
dict set metrics hold_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $report_file
report_checks -path_delay min -group_path_count 3 >> $report_file

# Fail on an endpoint that no constraint reaches
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
puts $unconstrained

# Count only endpoints that no path reaches, since a block's reset pin that a
# set_max_delay bounds is still listed
set unconstrained_count 0
foreach line [regexp -all -inline -line {^\s*\S+.*$} $unconstrained] {
  set endpoint [string trim $line]
  if {[string match "Warning:*" $endpoint]} {
    continue
  }
  with_output_to_variable bound_report { report_checks -to $endpoint -format end }
  if {![regexp {\((MET|VIOLATED)\)} $bound_report]} {
    incr unconstrained_count
  }
}
dict set metrics unconstrained $unconstrained_count

# Count cells and area
set block [ord::get_db_block]
set core_area [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / 1e6}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![$master isFiller] && ![$inst isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
}
dict set metrics cells $cells
dict set metrics slvt_pct [format %.1f [expr {100.0 * $slvt_cells / max(1, $cells)}]]
dict set metrics area_um2 [format %.1f $cell_area]
dict set metrics macro_area_um2 [format %.1f $macro_area]
dict set metrics core_area_um2 [format %.1f $core_area]
dict set metrics utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Estimate congestion with a global route that is not kept
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
with_output_to_variable route_log { global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 }
puts $route_log
set overflow -1
foreach line [split $route_log \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/} $line -> value]} {
    set overflow $value
  }
}
dict set metrics overflow $overflow

set metrics_file [open $flow_build/reports/place_detail.metrics w]
dict for {key value} $metrics {
  puts "FLOW report_placed: $key $value"
  puts $metrics_file "$key $value"
}
close $metrics_file
if {[dict get $metrics unconstrained] != 0 || $overflow < 0} {
  puts "FLOW-ERROR report_placed: unconstrained endpoints or no congestion figure"
  exit 1
}
