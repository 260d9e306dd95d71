# Flat timing of the top with its partitions

set check_name "FLAT TIMING"
source [file dirname [info script]]/flat_load.tcl
set report_file $flat_reports/timing_${flat_mode}_$corner.rpt

# Return the slack, start and end of the worst path, or an empty list
proc worst_path {delay args} {
  with_output_to_variable text {
    report_checks -path_delay $delay -sort_by_slack -group_path_count 1 -format full -digits 1 {*}$args
  }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp -line {^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    return {}
  }
  return [list $slack $start $end]
}

# Measure slack by side
# Setup counts every late check (setup, recovery, gating and bounds) and hold
# every early one.
puts "flat: timing $flat_mode at $corner"
set summary [dict create]
foreach {side delay} {setup max hold min} {
  if {[catch {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set failing [sta::endpoint_violation_count $delay]
  } error]} {
    fault "$side slack not found: $error"
    continue
  }
  set path [worst_path $delay]
  if {abs($worst) > 1e20 || [llength $path] == 0} {
    fault "$side: no constrained path"
    continue
  }
  dict set summary $side [list $worst $total $failing]
  puts [format "flat: %s WNS %+.1f ps, TNS %.1f ps, %d violating endpoints, worst from %s to %s" \
    $side $worst $total $failing {*}[lrange $path 1 2]]
}

# Report the worst paths, and those that cross each partition's boundary
set report [open $report_file w]
puts $report "Flat timing of bsr_top, mode $flat_mode, corner $corner\n"
close $report
foreach delay {max min} {
  report_checks -path_delay $delay -sort_by_slack -group_path_count 20 -format end -digits 1 >> $report_file
  report_checks -path_delay $delay -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report_file
}
set registers [all_registers]
foreach instance $partitions {
  set boundary [get_pins $instance/*]
  foreach {side delay} {setup max hold min} {
    foreach {kind limits} [list "" {} "between registers" [list -from $registers -to $registers]] {
      set path [worst_path $delay -through $boundary {*}$limits]
      if {[llength $path] == 0} {
        puts "flat: $side across $instance $kind: no path"
        continue
      }
      puts [format "flat: %s across %s%s: worst %+.1f ps from %s to %s" $side $instance \
        [expr {$kind eq "" ? "" : " $kind"}] {*}$path]
      report_checks -path_delay $delay -through $boundary {*}$limits -sort_by_slack -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 >> $report_file
    }
  }
}
puts "flat: paths in $report_file"

# Give the result
set failed [list]
foreach side {setup hold} {
  if {![dict exists $summary $side]} {
    lappend failed "$side not measured"
    continue
  }
  lassign [dict get $summary $side] worst total failing
  if {$worst < 0.0} {
    lappend failed [format "%s WNS %+.1f ps below 0" $side $worst]
  }
}
foreach text $flat_faults {
  lappend failed $text
}
set figures [join [lmap side [dict keys $summary] {
  lassign [dict get $summary $side] worst total failing
  format "%s WNS %+.1f ps TNS %.1f ps %d endpoints" $side $worst $total $failing
}] ", "]
if {$development} {
  puts "FLAT TIMING FAIL $flat_mode $corner: [join [concat {{development run, not a result}} $failed] {; }] ($figures)"
  exit 1
}
if {[llength $failed]} {
  puts "FLAT TIMING FAIL $flat_mode $corner: [join $failed {; }] ($figures)"
  exit 1
}
puts "FLAT TIMING PASS $flat_mode $corner: $figures"
