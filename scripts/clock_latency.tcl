# Clock insertion and skew over both levels

set check_name "CLOCK LATENCY"
source [file dirname [info script]]/flat_load.tcl
if {$flat_mode ne "func"} {
  puts "CLOCK LATENCY FAIL $flat_mode $corner: measured in the func mode only"
  exit 1
}
set report_file $flat_reports/clock_latency_$corner.rpt
set arrivals_file $flat_reports/clock_arrivals_$corner.tsv

# Set the limits of the specification, in ps
set limits {
  core_clk  {insertion 595 skew 100 partition_skew 80}
  port_clk0 {insertion 350 skew 80}
  port_clk1 {insertion 350 skew 80}
  port_clk2 {insertion 350 skew 80}
  port_clk3 {insertion 350 skew 80}
}

# Return the arrival of a clock's rising edge at a pin, midway between early and late
proc rise_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Collect the clock pins of registers and SRAMs
# Clock gates are no sinks, while the registers behind them are. The grid
# register files have a write and a read clock pin.
puts "flat: clock arrivals at $corner"
set clock_pins [all_registers -clock_pins]
foreach master $sram_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    lappend clock_pins {*}[get_pins -of_objects $cell -filter "is_clock == true"]
  }
}
set sinks [dict create]
set srams [dict create]
foreach pin [lsort -unique $clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fault "[get_full_name $pin] is reached by [llength $clocks] clocks ([join $clocks { }])"
    continue
  }
  set time [rise_arrival $pin]
  if {$time eq ""} {
    fault "[get_full_name $pin] has no rising arrival of [lindex $clocks 0]"
    continue
  }
  set clock [lindex $clocks 0]
  if {$master in $sram_masters} {
    dict set srams [get_full_name $pin] [list $clock $time]
  } else {
    dict set sinks $clock [get_full_name $pin] $time
  }
}
set gate_outputs [get_pins -quiet -hierarchical */GCLK]
set gated 0
foreach pin [get_fanout -from $gate_outputs -endpoints_only] {
  if {[get_property $pin is_register_clock]} {
    incr gated
  }
}
puts "flat: [llength $gate_outputs] clock gates, behind them $gated register and SRAM clock pins"

# Find the arrival at each clock source
dict for {clock pins} $sinks {
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set source_time [rise_arrival [get_ports $source]]
  if {$source_time eq ""} {
    fault "$clock has no arrival at its source $source"
    set source_time 0.0
  }
  dict set sources $clock [list $source $source_time]
}

# Report and judge each clock
proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

set report [open $report_file w]
set arrivals [open $arrivals_file w]
puts $report "Clock insertion and skew of bsr_top with its partitions, func mode, corner $corner"
puts $report "Arrivals from the clock edge at the source pin, midway between early and late, in ps\n"
puts $arrivals "clock\tpin\tarrival_ps"
set results [list]
proc judge {clock name value limit} {
  global flat_mode corner
  upvar 1 results results
  set state [expr {$value <= $limit ? "PASS" : "FAIL"}]
  lappend results $state
  return [format "CLOCK LATENCY %s %s %s %s %s: %.1f ps, limit %s ps" $state $flat_mode $corner $clock $name $value $limit]
}
foreach clock [lsort [dict keys $sinks]] {
  lassign [dict get $sources $clock] source source_time
  set pins [dict create]
  dict for {pin time} [dict get $sinks $clock] {
    dict set pins $pin [expr {$time - $source_time}]
    puts $arrivals [format "%s\t%s\t%.2f" $clock $pin [dict get $pins $pin]]
  }
  set times [dict values $pins]
  set ranked [lsort -real -stride 2 -index 1 $pins]
  set lines [list]
  lappend lines [format "%s from %s: %d registers, insertion min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
    $clock $source [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] [spread $times]]
  lappend lines [format "  earliest %s at %.1f ps" {*}[lrange $ranked 0 1]]
  lappend lines [format "  latest %s at %.1f ps" {*}[lrange $ranked end-1 end]]

  # Group the registers by level
  set groups [dict create]
  dict for {pin time} $pins {
    set group [expr {[regexp {^(u_part\d)/} $pin -> instance] ? $instance : "top"}]
    dict lappend groups $group $time
  }
  foreach group [lsort [dict keys $groups]] {
    set group_times [dict get $groups $group]
    lappend lines [format "  %-8s %5d registers, insertion %.1f to %.1f ps, skew %.1f ps" $group [llength $group_times] \
      [tcl::mathfunc::min {*}$group_times] [tcl::mathfunc::max {*}$group_times] [spread $group_times]]
  }

  # Judge the clock against its limits
  if {[dict exists $limits $clock]} {
    set limit [dict get $limits $clock]
    lappend lines [judge $clock insertion [tcl::mathfunc::max {*}$times] [dict get $limit insertion]]
    lappend lines [judge $clock skew [spread $times] [dict get $limit skew]]
    if {[dict exists $limit partition_skew]} {
      foreach group [lsort [dict keys $groups]] {
        if {$group eq "top"} continue
        lappend lines [judge $clock "skew in $group" [spread [dict get $groups $group]] [dict get $limit partition_skew]]
      }
    }
  } else {
    lappend lines "  no limit for $clock"
  }
  foreach line $lines {
    puts [expr {[string match "CLOCK *" $line] ? $line : "flat: $line"}]
    puts $report $line
  }
  puts $report ""
}
foreach clock [dict keys $limits] {
  if {![dict exists $sinks $clock]} {
    fault "$clock reaches no register"
  }
}

# Compare each SRAM clock pin with its input registers
# Each SRAM's lead is the mean arrival of the registers that drive its
# inputs, less the arrival at its clock pin.
puts $report "SRAM clock pins, no limit"
dict for {pin entry} $srams {
  lassign $entry clock time
  set time [expr {$time - [lindex [dict get $sources $clock] 1]}]
  set cell [get_cells -of_objects [get_pins $pin]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set feeds [list]
  foreach start [get_fanin -to $inputs -startpoints_only] {
    set name [get_full_name $start]
    if {[dict exists $sinks $clock $name]} {
      lappend feeds [expr {[dict get $sinks $clock $name] - [lindex [dict get $sources $clock] 1]}]
    }
  }
  if {[llength $feeds]} {
    set mean [expr {[tcl::mathop::+ {*}$feeds] / [llength $feeds]}]
    set line [format "%s %s %.1f ps, %d input registers at %.1f ps on average, lead %.1f ps" \
      $pin $clock $time [llength $feeds] $mean [expr {$mean - $time}]]
  } else {
    set line [format "%s %s %.1f ps, no input register of %s" $pin $clock $time $clock]
  }
  puts "flat: SRAM $line"
  puts $report $line
}
close $report
close $arrivals
puts "flat: report in $report_file, arrivals in $arrivals_file"

# Give the result
set failures [llength [lsearch -all $results FAIL]]
set failed [concat $flat_faults [expr {$failures ? [list "$failures of [llength $results] limits missed"] : {}}]]
if {[llength $results] == 0} {
  lappend failed "no limit judged"
}
if {$development} {
  puts "CLOCK LATENCY FAIL $flat_mode $corner: [join [concat {{development run, not a result}} $failed] {; }] ([llength $results] limits judged)"
  exit 1
}
if {[llength $failed]} {
  puts "CLOCK LATENCY FAIL $flat_mode $corner: [join $failed {; }]"
  exit 1
}
puts "CLOCK LATENCY PASS $flat_mode $corner: [llength $results] limits met"
