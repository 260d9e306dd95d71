# Read-back of one stand-alone SDC on the routed layout

source [file dirname [info script]]/../flow/settings.tcl
set mode $::env(MODE)
set netlist $::env(CHECK_NETLIST)
set spef_file $::env(CHECK_SPEF)
set sdc_file $::env(CHECK_SDC)
set result_file $::env(CHECK_RESULT)
set run "$flow_level $mode $corner_code"

proc fail {text} {
  global run
  puts "SDC READBACK FAIL $run: $text"
  exit 1
}

foreach path [list $netlist $spef_file $sdc_file] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# Take the clock gates' views as sign-off times them
# UNGATED_LIBS names the folder of copies of the kit's sequential libraries
# whose clock gate arcs hold no enable condition (scripts/ungated_liberty.py).
proc ungated {libraries} {
  if {![info exists ::env(UNGATED_LIBS)] || $::env(UNGATED_LIBS) eq ""} {
    fail "UNGATED_LIBS is not set"
  }
  set found 0
  set result [lmap lib $libraries {
    if {![string match asap7sc7p5t_SEQ_* [file tail $lib]]} {
      set lib
    } else {
      set copy $::env(UNGATED_LIBS)/[file tail $lib]
      if {![file readable $copy]} {
        fail "$copy is missing"
      }
      incr found
      set copy
    }
  }]
  if {$found == 0} {
    fail "no sequential library among the views"
  }
  return $result
}

# Read the views of one corner
# At the top the partition's view of the corner stands for each partition.
puts "sdc readback: $run, $sdc_file on $netlist"
suppress_msg 1212
set libraries [concat $corner_libs [string map [list _slow.lib _$corner.lib] $macro_libs]]
if {[info exists ::env(CHECK_PARTITION_LIB)] && $::env(CHECK_PARTITION_LIB) ne ""} {
  set libraries [lmap lib $libraries {
    expr {[string match *bsr_partition_*.lib $lib] ? $::env(CHECK_PARTITION_LIB) : $lib}
  }]
}
foreach lib [ungated $libraries] {
  if {![file readable $lib]} {
    fail "$lib is missing"
  }
  read_liberty $lib
}

# Link the netlist
# Fillers, decaps and taps have no timing view and stay black boxes.
read_verilog $netlist
if {![link_design $flow_level]} {
  fail "$netlist does not link"
}

# Read the constraints, which must match every object they name
if {[catch {with_output_to_variable messages [list read_sdc $sdc_file]} error]} {
  fail "read_sdc stopped: $error"
}
set faults [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $messages]
foreach line $faults {
  puts "SDC READBACK: $line"
}
if {[llength $faults]} {
  fail "[llength $faults] messages while reading $sdc_file"
}

if {[catch {with_output_to_variable messages [list read_spef $spef_file]} error]} {
  fail "read_spef stopped: $error"
}
if {[regexp -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $messages line]} {
  fail "$spef_file: $line"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Return the worst endpoints of one side as a list of pin and slack
proc worst_endpoints {delay count args} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count \
                 -endpoint_path_count 1 {*}$args] {
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return [lrange [lsort -real -stride 2 -index 1 $found] 0 [expr {2 * $count - 1}]]
}

# Measure each side
# Setup counts every late check (setup, recovery, clock gating and bounds)
# and hold every early one, as sign-off's slack figures do.
set result [open $result_file.part w]
puts $result [join {level mode corner side wns_ps tns_ps output_wns_ps endpoint_1 slack_1_ps endpoint_2 slack_2_ps
  endpoint_3 slack_3_ps} \t]
foreach {side delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    fail "no constrained $side path"
  }
  set ends [worst_endpoints $delay 3]
  set outputs [worst_endpoints $delay 1 -to [all_outputs]]
  set output_worst [expr {[llength $outputs] ? [format %.3f [lindex $outputs 1]] : "none"}]
  set row [list $flow_level $mode $corner_code $side [format %.3f $worst] [format %.3f $total] $output_worst]
  foreach {pin slack} $ends {
    lappend row $pin [format %.3f $slack]
  }
  puts $result [join $row \t]
  puts [format "sdc readback: %s %s WNS %.3f ps, TNS %.3f ps, outputs %s ps, worst at %s" \
    $run $side $worst $total $output_worst [lindex $ends 0]]
}
close $result
file rename -force $result_file.part $result_file
puts "SDC READBACK DONE $run"
