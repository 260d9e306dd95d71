# Flat design of both levels

source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../constraints/core_clock.tcl
set flat_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set flat_reports $::env(FLAT_REPORTS)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]
set flat_faults [list]
file mkdir $flat_reports

proc fault {text} {
  global flat_faults
  lappend flat_faults $text
  puts "FLAT-ERROR $text"
}

# Keep messages that are not INFO, except those that the pattern allows
proc unexpected_messages {text {allowed {^$}}} {
  set found [list]
  foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR|CRITICAL) [A-Z]+-\d+\].*$} $text] {
    if {![regexp $allowed $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# Run a loading step and count each unexpected message as a fault
proc load_step {name script {allowed {^$}}} {
  puts "flat: $name"
  if {[catch {uplevel 1 [list with_output_to_variable step_messages $script]} error]} {
    fault "$name stopped: $error"
    return
  }
  upvar 1 step_messages messages
  set found [unexpected_messages $messages $allowed]
  foreach line [lrange $found 0 19] {
    fault "$name: $line"
  }
  if {[llength $found] > 20} {
    fault "$name: [expr {[llength $found] - 20}] more messages"
  }
}

if {$development} {
  puts "flat: DEVELOPMENT RUN on a stand-in for the routed top, not a result"
}

# Check the inputs
set inputs [dict create \
  top_netlist $::env(TOP_NETLIST) partition_netlist $::env(PARTITION_NETLIST) \
  top_parasitics $::env(TOP_SPEF) partition_parasitics $::env(PARTITION_SPEF) \
  constraints constraints/bsr_top_$flat_mode.sdc]
dict for {name path} $inputs {
  puts "flat: $name $path"
  if {![file readable $path]} {
    fault "$name $path is missing"
  }
}
if {[llength $flat_faults]} {
  puts "$check_name FAIL $flat_mode $corner: inputs missing"
  exit 1
}

# Read the views of one corner
# One corner a session keeps the latency of every clock, the test muxes'
# included, at that corner alone.
set sram_masters {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram_32x46}
set physical_only {^\S+ ORD-2011\] LEF master (TAPCELL|DECAP|FILLER)\S* has no liberty cell\.$}
load_step "views at $corner ($corner_code)" {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach lib $corner_libs {
    read_liberty $lib
  }
  foreach master $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# Link both netlists, each partition copy as the partition's own netlist
load_step "netlists" {
  read_verilog [dict get $inputs partition_netlist]
  read_verilog [dict get $inputs top_netlist]
  link_design -hier bsr_top
} $physical_only
if {[llength $flat_faults]} {
  puts "$check_name FAIL $flat_mode $corner: design not linked"
  exit 1
}
set partitions [list]
foreach index {0 1 2 3} {
  set cell [get_cells -quiet u_part$index]
  if {[llength $cell] != 1 || ![string match bsr_partition* [get_property $cell ref_name]]
      || [llength [get_cells -quiet u_part$index/*]] == 0} {
    fault "u_part$index is not an instance of the partition netlist"
  }
  lappend partitions u_part$index
}
if {[llength $flat_faults]} {
  puts "$check_name FAIL $flat_mode $corner: design not linked"
  exit 1
}

# Read the parasitics of each level
proc read_parasitics {} {
  global inputs partitions
  read_spef [dict get $inputs top_parasitics]
  foreach instance $partitions {
    read_spef -path $instance [dict get $inputs partition_parasitics]
  }
}
load_step "parasitics" read_parasitics

# Read the top's constraints for the mode
# The top's bound up to the partitions' reset pins names module pins, which
# end no path in the flat design. It is replaced below together with the
# partition's own bound from those pins. The port budgets count from the
# mean clock arrival over the registers of both levels, while the top's own
# sign-off counts its own registers alone, so port paths can differ between
# the two. The timer's note of unannotated nets is left to the count below.
set ::clock_tree_built 1
set unannotated_note {STA-3366\] \d+ nets have no parasitics}
set reset_pin_bound {STA-3440\] \S+bsr_top_func\.sdc line \d+, set_max_delay: no path can end at 'u_part\d/rst_(core|port)_n'}
load_step "constraints $flat_mode" {
  read_sdc [dict get $inputs constraints]
} "$unannotated_note|$reset_pin_bound"

# Carry over the partition's own constraints
# The partition's SRAM derates are carried over as they are. Its port delays,
# drivers and loads give way to the real paths. Its case analysis on
# test_mode and scan_en follows from the top's on the same ports.
proc carry_partition_constraints {mode} {
  global core_clk_period
  set srams [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
  set_timing_derate -early -cell_delay 0.90 $srams
  set_timing_derate -late -cell_delay 1.10 $srams
  set_timing_derate -early -cell_check 1.10 $srams
  set_timing_derate -late -cell_check 1.10 $srams
  if {$mode ne "func"} {
    return
  }
  foreach index {0 1 2 3} {
    set port_clock [get_clocks port_clk$index]
    set partition_resets [get_pins "u_part$index/rst_core_n u_part$index/rst_port_n"]

    # Reset assertion may take one core period to the partition's pin and one
    # more from there to its clears and to the port side's synchronizer, as
    # the two levels bound it. The flat path gets the sum.
    set_max_delay -ignore_clock_latency [expr {2 * $core_clk_period}] -from [get_ports {rst_core_n rst_port*_n}] \
      -through $partition_resets -to [all_registers -async_pins]
    set_max_delay -ignore_clock_latency [expr {2 * $core_clk_period}] -from [get_ports rst_core_n] \
      -through [get_pins u_part$index/rst_core_n] -to $port_clock

    # Crossings between the port clock and core_clk are bounded to one core
    # period and have no hold check, as inside the partition.
    set_max_delay -ignore_clock_latency $core_clk_period -from $port_clock -to [get_clocks core_clk]
    set_max_delay -ignore_clock_latency $core_clk_period -from [get_clocks core_clk] -to $port_clock
    set_false_path -hold -from $port_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $port_clock
  }
}
load_step "partition constraints $flat_mode" {
  carry_partition_constraints $flat_mode
} $unannotated_note
set_propagated_clock [all_clocks]

# Read the parasitics again, since the constraints set port loads after them
load_step "parasitics again" read_parasitics $unannotated_note

# Check for unannotated nets
# Only a driver whose net has no load, or a tie cell, may lack parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set dangling 0
set ties 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr unannotated
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    fault "unannotated driver $name not found in the design"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
  set cell [expr {[get_property -quiet $pin is_port] ? "" : [get_property [get_cells -of_objects $pin] ref_name]}]
  if {$loads == 0} {
    incr dangling
  } elseif {[string match TIE* $cell]} {
    incr ties
  } else {
    fault "net of $name ($cell, $loads loads) has no parasitics"
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> reported] || $reported != $unannotated
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fault "annotation report not understood: [string range $annotation 0 200]"
} elseif {$partial > 0} {
  fault "$partial drivers only partly annotated"
}
puts "flat: $unannotated drivers without parasitics: $dangling with no load, $ties tie cells"

# Check for constraint gaps
# Reset ports and the first stage of a reset synchronizer are bounded only
# by set_max_delay, which check_setup does not count, so each listed port or
# endpoint passes if a bounded path starts or ends there. A port passes too
# if no path starts there, as cfg_clk in the test modes, where its mux is shut.
with_output_to_variable setup_report { check_setup -verbose }
set gaps [dict create]
set kind ""
foreach line [split $setup_report \n] {
  if {[string trim $line] eq "" || [regexp $unannotated_note $line]} continue
  if {[regexp {^Warning: There (?:are|is) \d+ (.+?)\.?$} $line -> kind]} {
    dict set gaps $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> item]} {
    dict lappend gaps $kind $item
  } else {
    fault "check_setup line not understood: $line"
  }
}
dict for {kind items} $gaps {
  switch -glob -- $kind {
    "input port* missing set_input_delay" { set option -from }
    "unconstrained endpoint*" { set option -to }
    default {
      fault "constraints: $kind: [join [lrange $items 0 5] {, }]"
      continue
    }
  }
  set bounded 0
  set pathless 0
  foreach item $items {
    with_output_to_variable bound { report_checks $option $item -format end -unconstrained }
    if {[regexp {\((MET|VIOLATED)\)} $bound]} {
      incr bounded
    } elseif {$option eq "-from" && [regexp {^\s*No paths found\.\s*$} $bound]} {
      incr pathless
    } else {
      fault "constraints: $item has an unbounded path ($kind)"
    }
  }
  puts "flat: check_setup lists [llength $items] $kind: $bounded with a bounded path, $pathless with no path"
}
