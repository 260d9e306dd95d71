# Clock tree and timing repair

set stage_input place_detail
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_report.tcl
set block [ord::get_db_block]

# Return the clock input of the clock gate that drives a net, if one does
proc gate_clock_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[[$input getMTerm] getName] eq "CLK"} {
        return $input
      }
    }
  }
  return ""
}

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of their registers, so they are hung on the register tree afterwards.
# An SRAM clock behind its own clock gate is hung at the gate's clock input,
# and its lead is still measured at the SRAM pin.
# A hardened partition stays on the tree, which balances its clock tree paths.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[info exists block_master] && [[$inst getMaster] getName] eq $block_master} continue
  foreach macro_iterm [$inst getITerms] {
    set net [$macro_iterm getNet]
    if {$net eq "NULL" || ![$macro_iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin [$macro_iterm getName]]]} continue
    set iterm [gate_clock_input $net]
    if {$iterm eq ""} {
      set iterm $macro_iterm
    }
    set net [$iterm getNet]
    lappend macro_clock_pins [list $iterm [$net getName] $macro_iterm]
    puts "FLOW cts: [$iterm getName] off [$net getName]"
    if {$iterm ne $macro_iterm} {
      [$iterm getInst] setDoNotTouch 0
      replace_cell [[$iterm getInst] getName] $macro_clock_gate_cell
    }
    $iterm disconnect
  }
}

# Build the trees
# Gate clones stay off, so that the test mux remains a single cell at the root of the port tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  -max_skew $clock_max_skew -no_inverters -no_gate_clones

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Return the nets that the clock reaches from a net through buffers alone
proc tree_nets {net} {
  set found [list $net]
  set index 0
  while {$index < [llength $found]} {
    set current [lindex $found $index]
    incr index
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

# Return the driving pin of a net, or an empty string for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the mean clock arrival of the registers that feed an SRAM pin's
# inputs in its clock, at the slow corner unless another is given
proc macro_launch {iterm clock {scene slow}} {
  set block [ord::get_db_block]
  set data_pins [get_pins -of_objects [[sta::find_pin [$iterm getName]] instance] -filter "direction == input"]
  set launch {}
  foreach pin [get_fanin -to $data_pins -flat -startpoints_only] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} continue
    set source [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$source eq "NULL" || [[$source getMaster] isBlock]} continue
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend launch $time
    }
  }
  if {[llength $launch] == 0} {
    puts "FLOW-ERROR cts: no input register of [$iterm getName] in $clock"
    exit 1
  }
  return [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
}

# Return the input pin of a buffer
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Feed an SRAM's clock buffer from the candidate and cell nearest the lead
# The cells run from fastest to slowest, so a net that the slowest cell
# reaches too early, or the fastest too late, needs no more tries. Where the
# level sets a least lead at FF, a choice that leads by less at FF counts as
# worse than any that meets it.
proc hang_macro_clock {iterm macro_iterm clock tap buffer candidates} {
  global macro_clock_buffers macro_clock_lead macro_clock_lead_fast_min
  set pin [sta::find_pin [$macro_iterm getName]]
  set fastest [lindex $macro_clock_buffers 0]
  set slowest [lindex $macro_clock_buffers end]
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate net x y
    [buffer_input $tap] disconnect
    [buffer_input $tap] connect $net
    $tap setLocation $x $y
    foreach cell [concat $slowest $fastest [lrange $macro_clock_buffers 1 end-1]] {
      replace_cell [$buffer getName] $cell
      estimate_parasitics -placement
      set lead [expr {[macro_launch $macro_iterm $clock] - [clock_arrival $pin $clock slow]}]
      set error [expr {abs($lead - $macro_clock_lead)}]
      if {[info exists macro_clock_lead_fast_min]} {
        set lead_fast [expr {[macro_launch $macro_iterm $clock fast] - [clock_arrival $pin $clock fast]}]
        if {$lead_fast < $macro_clock_lead_fast_min} {
          set error [expr {$error + 1000.0 + $macro_clock_lead_fast_min - $lead_fast}]
        }
        puts [format "cts: %s from %s through %s leads by %.1f ps, %.1f ps at fast" [$macro_iterm getName] \
          [$net getName] $cell $lead $lead_fast]
      } else {
        puts [format "cts: %s from %s through %s leads by %.1f ps" [$macro_iterm getName] [$net getName] $cell $lead]
      }
      if {$error < $best_error} {
        set best [list $candidate $cell]
        set best_error $error
      }
      if {($cell eq $slowest && $lead >= $macro_clock_lead) || ($cell eq $fastest && $lead <= $macro_clock_lead)} break
    }
  }
  lassign $best candidate cell
  lassign $candidate net x y
  [buffer_input $tap] disconnect
  [buffer_input $tap] connect $net
  $tap setLocation $x $y
  replace_cell [$buffer getName] $cell
  estimate_parasitics -placement
  return [list [$net getName] $cell]
}

# Hang each SRAM clock pin on its register tree
# Each pin gets a buffer beside it, fed by a tap at the driver of a tree net
# within reach. The tap keeps the SRAM's wire off the tree net, whose
# registers it would delay, and off the port clock mux, whose whole tree it
# would delay against the core tree in the test modes.
set macro_clocks {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name macro_iterm
  set root [$block findNet $root_name]
  set pin [sta::find_pin [$iterm getName]]
  set macro_pin [sta::find_pin [$macro_iterm getName]]
  $iterm connect $root
  set clock ""
  foreach candidate [all_clocks] {
    if {$clock eq "" && [clock_arrival $macro_pin [get_name $candidate] slow] ne ""} {
      set clock [get_name $candidate]
    }
  }
  lappend macro_clocks $macro_iterm $clock

  # List the tree nets within reach ahead of the target, timed with the pin off
  $iterm disconnect
  estimate_parasitics -placement
  set target [expr {[macro_launch $macro_iterm $clock] - $macro_clock_lead}]
  set pin_box [$iterm getBBox]
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq "" || [string match macro_clock_* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [[$driver getInst] getLocation] x y
    }
    set distance [expr {(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / 1000.0}]
    set time [clock_arrival [sta::find_pin [$driver getName]] $clock slow]
    if {$distance <= $macro_clock_reach && $time ne "" && $time < $target} {
      lappend candidates [list $net $x $y]
    }
  }
  if {[llength $candidates] == 0} {
    puts [format "FLOW-ERROR cts: no tree net within %.0f um of %s arrives ahead of %.1f ps" \
      $macro_clock_reach [$macro_iterm getName] $target]
    exit 1
  }

  # Buffer the pin, and tap the first candidate with the tree's smallest buffer
  # A clock gate in front of the SRAM is its last stage already, so a gated
  # pin gets the tap alone, which is sized as the buffer would be.
  lassign [lindex $candidates 0] net x y
  $iterm connect $net
  if {$iterm eq $macro_iterm} {
    insert_buffer -buffer_cell [lindex $macro_clock_buffers 0] -load_pins $pin \
      -buffer_name macro_clock_buffer -net_name macro_clock_net
    set buffer [[net_driver [$iterm getNet]] getInst]
    insert_buffer -buffer_cell [lindex $clock_tree_buffers end] -load_pins [sta::find_pin [[buffer_input $buffer] getName]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name macro_clock_tap -net_name macro_clock_net
    set tap [[net_driver [[buffer_input $buffer] getNet]] getInst]
  } else {
    insert_buffer -buffer_cell [lindex $macro_clock_buffers 0] -load_pins $pin \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name macro_clock_tap -net_name macro_clock_net
    set tap [[net_driver [$iterm getNet]] getInst]
    set buffer $tap
  }

  # Choose the net and the cell, then keep both buffers as they are
  lassign [hang_macro_clock $iterm $macro_iterm $clock $tap $buffer $candidates] source cell
  $tap setDoNotTouch 1
  $buffer setDoNotTouch 1
  if {$iterm ne $macro_iterm} {
    [$iterm getInst] setDoNotTouch 1
  }
  puts [format "FLOW cts: %s on %s through %s, arrival %.1f ps, input registers %.1f ps" [$macro_iterm getName] \
    $source $cell [clock_arrival $macro_pin $clock slow] [macro_launch $macro_iterm $clock]]
}

estimate_parasitics -placement
report_stage cts_built

# Keep the scan enable tree as placement sized it
# Scan enable is constant in every mode, so repair would shrink its buffers
# to hold cells that the sign-off then finds too slow.
foreach net [tree_nets [[$block findBTerm $scan_enable_port] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Repair slew, load and setup
# Every switching port gets a buffer of its own, as the sign-off expects.
# Hold waits for the global routes, whose wires come closer to extraction.
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the lead of each SRAM clock pin after repair
foreach {iterm clock} $macro_clocks {
  foreach scene {slow fast} {
    puts [format "FLOW cts: %s arrival %.1f ps, input registers %.1f ps at %s" [$iterm getName] \
      [clock_arrival [sta::find_pin [$iterm getName]] $clock $scene] [macro_launch $iterm $clock $scene] $scene]
  }
}

# Report how far each strip's port registers clock from the mean arrival
# The port budgets count from the mean arrival over the level's registers,
# and the plan keeps an interface's registers within 5% of the period of it.
if {[info exists port_register_strips]} {
  set sinks [::clock_arrival::sinks core_clk]
  set period [get_property [get_clocks core_clk] period]
  foreach strip $port_register_strips {
    set name [dict get $strip name]
    set members {}
    foreach inst [[$block findGroup $name] getInsts] {
      dict set members [string map {\\ ""} [$inst getName]] 1
    }
    dict for {scene pins} $sinks {
      set mean [::clock_arrival::mean $pins]
      set offsets {}
      dict for {pin time} $pins {
        if {[dict exists $members [string map {\\ ""} [get_full_name [$pin instance]]]]} {
          lappend offsets [expr {$time - $mean}]
        }
      }
      puts [format "FLOW cts: %s, %d registers clock %+.1f to %+.1f ps from the mean arrival %.1f ps at %s, limit %.1f ps" \
        $name [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean $scene \
        [expr {0.05 * $period}]]
    }
  }
}
set cts_metrics [report_stage cts]

# Hold cells within their share of the standard-cell area
if {[dict get $cts_metrics hold_area_pct] > $hold_area_limit_pct} {
  puts "FLOW-ERROR cts: hold cells take [dict get $cts_metrics hold_area_pct]% of the cell area, limit $hold_area_limit_pct%"
  exit 1
}

write_db $flow_build/cts.odb
write_def $flow_build/cts.def
write_verilog $flow_build/cts.v
puts "FLOW cts: wrote $flow_build/cts.odb and .def"
