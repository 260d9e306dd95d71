# Scan enable delay over both levels

set check_name "SCAN DELAY"
source [file dirname [info script]]/flat_load.tcl
if {$flat_mode ne "capture"} {
  puts "SCAN DELAY FAIL $flat_mode $corner: measured in the capture mode only"
  exit 1
}
set report_file $flat_reports/scan_enable_delay_$corner.rpt

# Free scan_en and launch it from the core_clk edge at its pin
# Every mode holds scan_en constant, so no path from it is timed otherwise.
# Capture is taken because its clocks are those of the tester's switch from
# shift to capture and back.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]

# Collect the enable pins of the scan flops and clock gates
set enable_pins [list]
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
  lappend enable_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
}
set flop_count [llength $enable_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend enable_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
}
if {$flop_count == 0} {
  fault "no scan flop found"
}

# Set aside the SRAM clock gates, which test_mode holds open
# Their test enable is test_mode, constant through scan test, so scan_en
# need not reach them. The mode's case analysis stops the timer's fan-in at
# such a pin, which then has no start point but itself.
set reached_names [dict create]
foreach pin [get_fanout -from [get_ports scan_en] -flat] {
  dict set reached_names [get_full_name $pin] 1
}
set held_open 0
set scan_pins [lrange $enable_pins 0 [expr {$flop_count - 1}]]
foreach pin [lrange $enable_pins $flop_count end] {
  set name [get_full_name $pin]
  set sources [lmap source [get_fanin -to $pin -flat -startpoints_only] {get_full_name $source}]
  if {![dict exists $reached_names $name] && $sources eq [list $name]} {
    incr held_open
  } else {
    lappend scan_pins $pin
  }
}
set enable_pins $scan_pins
set gate_count [expr {[llength $enable_pins] - $flop_count}]
puts "flat: $flop_count scan flop and $gate_count clock gate enable pins, $held_open clock gates held open by test_mode"

# Take the earliest and latest arrival at each pin
set latest {0.0 ""}
set earliest {1e9 ""}
set missed [list]
foreach pin $enable_pins {
  set name [get_full_name $pin]
  if {![dict exists $reached_names $name]} {
    lappend missed $name
    continue
  }
  set times [list]
  foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      lappend missed $name
      set times {}
      break
    }
    lappend times $value
  }
  if {$times eq {}} continue
  set late [tcl::mathfunc::max {*}[lrange $times 0 1]]
  set early [tcl::mathfunc::min {*}[lrange $times 2 3]]
  if {$late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
  if {$early < [lindex $earliest 0]} {
    set earliest [list $early $name]
  }
}
foreach name [lrange $missed 0 9] {
  fault "$name is not reached from scan_en"
}
if {[llength $missed] > 10} {
  fault "[expr {[llength $missed] - 10}] more enable pins are not reached from scan_en"
}

# Find the window in which scan_en may switch
# A switch launched at the core_clk edge has all the setup slack to spare,
# and must wait out any hold that it misses.
set slacks [dict create]
foreach {bound delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
  if {![string is double -strict $slack]} {
    fault "no timed $bound path from scan_en"
    set slack 0.0
  }
  dict set slacks $bound $slack
}
set window_start [expr {max(0.0, -[dict get $slacks hold])}]
set window_end [dict get $slacks setup]

# Write the report
set report [open $report_file w]
set lines [list]
lappend lines "Scan enable of bsr_top with its partitions, capture mode, corner $corner"
lappend lines "Arrivals from the core_clk edge at the scan_en pin, in ps"
lappend lines [format "%d enable pins, %d of scan flops and %d of clock gates, %d not reached" \
  [llength $enable_pins] $flop_count $gate_count [llength $missed]]
lappend lines [format "earliest %.1f ps at %s" {*}$earliest]
lappend lines [format "latest %.1f ps at %s" {*}$latest]
lappend lines [format "worst setup slack %.1f ps and hold slack %.1f ps from a switch at the clock edge" \
  [dict get $slacks setup] [dict get $slacks hold]]
lappend lines [format "scan_en may switch from %.1f to %.1f ps after a core_clk rising edge at its pin" \
  $window_start $window_end]
foreach line $lines {
  puts "flat: $line"
  puts $report $line
}
close $report
puts "flat: report in $report_file"

# Give the result
if {[llength $flat_faults]} {
  puts "SCAN DELAY FAIL $flat_mode $corner: [join $flat_faults {; }]"
  exit 1
}
puts [format "SCAN DELAY PASS %s %s: %d enable pins reached after %.1f to %.1f ps, switch window %.1f to %.1f ps" \
  $flat_mode $corner [llength $enable_pins] [lindex $earliest 0] [lindex $latest 0] $window_start $window_end]
