# Stand-alone constraints of one mode and corner

source [file dirname [info script]]/../flow/settings.tcl
set mode $::env(MODE)
set mode_sdc constraints/${flow_level}_$mode.sdc
set def_file $::env(SDC_DEF)
set spef_file $::env(SDC_SPEF)
set sdc_out $::env(SDC_OUT)
set raw_sdc $sdc_out.raw

proc fail {text} {
  puts "SDC-ERROR $text"
  exit 1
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

# Read the routed layout with the views of one corner
puts "sdc: $flow_level $mode at $corner_code from $def_file"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [ungated [concat $corner_libs [string map [list _slow.lib _$corner.lib] $macro_libs]]] {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file

# Read the mode's constraints on the built clock tree
# The port budgets are measured here, so the session reads the layout, its
# views and its parasitics exactly as sign-off does. Sign-off reads the
# parasitics again once the constraints are in, and so does this session.
set ::clock_tree_built 1
if {[catch {with_output_to_variable sdc_messages [list uplevel #0 [list source $mode_sdc]]} error]} {
  fail "$mode_sdc: $error"
}
if {[regexp -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $sdc_messages line]} {
  fail "$mode_sdc: $line"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file
puts [format "sdc: setup WNS %.3f ps, hold WNS %.3f ps with the mode's own constraints" \
  [worst_slack -max] [worst_slack -min]]

# Return the arrival of the clock's rising edge at a register clock pin
# The timer takes a reference pin's late arrival for -max and its early one
# for -min, derated and without pessimism removal, and counts from the
# clock's edge. An input delay adds it, an output delay takes it off.
proc edge_arrival {pin_name clock_name side} {
  set pin [get_pins $pin_name]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set found [regexp -all -inline -line "^\\($clock_name \\^\\) r (\\S+):(\\S+) f \\S+\$" $text]
  if {[llength $found] != 3} {
    fail "no single $clock_name rise arrival at $pin_name: $text"
  }
  set arrival [lindex $found [expr {$side eq "min" ? 1 : 2}]]
  if {![string is double -strict $arrival]} {
    fail "$clock_name arrival at $pin_name not understood: $text"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock_name] waveform] 0]]
  return [expr {$arrival - $edge}]
}

# Write the constraints as the timer holds them
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 4 $raw_sdc
set input [open $raw_sdc]
set lines [split [string trimright [read $input]] \n]
close $input

# Replace each reference pin by its clock arrival
set delay_pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set body [list]
set references [dict create]
foreach line $lines {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {set_clock_latency.*-source} $line]} {
    fail "a source latency is not carried into the port delays: $line"
  }
  if {![regexp -- $delay_pattern $line -> command value options pin targets]} {
    if {[string match *-reference_pin* $line]} {
      fail "reference pin not understood: $line"
    }
    lappend body $line
    continue
  }
  if {![regexp {^(.*?) ?-clock \[get_clocks \{([^\}]+)\}\] ?(.*)$} $options -> before clock after]
      || [string match *-clock_fall* $options]} {
    fail "port delay without a rising clock edge: $line"
  }
  set options [string trim "$before $after"]
  set sides [regexp -all -inline -- {-min|-max} $options]
  if {[llength $sides] == 0} {
    set sides {-min -max}
  }
  regsub -all -- {-min |-max |-min$|-max$} $options {} options
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  foreach side $sides {
    set arrival [edge_arrival $pin $clock [string range $side 1 end]]
    dict set references "$clock $pin" [string range $side 1 end] $arrival
    set delay [expr {$value + $sign * $arrival}]
    lappend body [format "%s %.4f -clock \[get_clocks {%s}\] %s %s %s" $command $delay $clock $side $options $targets]
  }
}

# Sort each run of derates on library cells
# The timer writes them in the order of its own tables, which changes from one
# session to the next; their order has no meaning.
set sorted [list]
set run [list]
foreach line [concat $body [list ""]] {
  if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
    lappend run $line
    continue
  }
  lappend sorted {*}[lsort $run]
  set run [list]
  lappend sorted $line
}
set body [lrange $sorted 0 end-1]

# Write the file with its header
set output [open $sdc_out w]
puts $output "# $flow_level constraints, $mode mode, $corner_code corner"
puts $output "# Generated by scripts/handoff_sdc.tcl from $mode_sdc at $corner_code. Do not edit."
puts $output "# Each port delay holds this layout's clock arrival at $corner_code at the register that"
puts $output "# sign-off measures the port against: late for -max, early for -min."
puts $output "# Time with propagated clocks, on-chip variation and recovery, removal and clock gating checks."
dict for {key arrivals} $references {
  lassign $key clock pin
  set times [lmap side {min max} {
    expr {[dict exists $arrivals $side] ? [format "%.3f ps" [dict get $arrivals $side]] : "unused"}
  }]
  puts $output "# $clock at $pin: early [lindex $times 0], late [lindex $times 1]"
}
if {![string match "current_design *" [lindex $body 0]]} {
  fail "the timer's constraints do not start with the design: [lindex $body 0]"
}
puts $output [lindex $body 0]
puts $output "set_units -time ps -capacitance fF"
puts $output "set_operating_conditions -analysis_type on_chip_variation"
puts $output [join [lrange $body 1 end] \n]
close $output
file delete $raw_sdc
puts "sdc: wrote $sdc_out, [dict size $references] reference pins replaced"
