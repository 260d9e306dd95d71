# Clock tree and timing repair

set stage_input place_detail
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_report.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of their registers, so they are hung on the register tree afterwards.
# A hardened partition stays on the tree, which balances its clock tree paths.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[info exists block_master] && [[$inst getMaster] getName] eq $block_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![sta::is_clock [sta::find_pin [$iterm getName]]]} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    puts "FLOW cts: [$iterm getName] off [$net getName]"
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
# inputs in its clock, at the slow corner
proc macro_launch {iterm clock} {
  set block [ord::get_db_block]
  set data_pins [get_pins -of_objects [[sta::find_pin [$iterm getName]] instance] -filter "direction == input"]
  set launch {}
  foreach pin [get_fanin -to $data_pins -flat -startpoints_only] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} continue
    set source [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$source eq "NULL" || [[$source getMaster] isBlock]} continue
    set time [clock_arrival $pin $clock slow]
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

# Hang each SRAM clock pin on its register tree
# Pick the tree net within reach whose arrival comes closest to the lead
# ahead of the registers that drive the SRAM's inputs, at the slow corner.
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  $iterm connect $root
  set clock ""
  foreach candidate [all_clocks] {
    if {$clock eq "" && [clock_arrival [sta::find_pin [$iterm getName]] [get_name $candidate] slow] ne ""} {
      set clock [get_name $candidate]
    }
  }

  # Measure with the pin off again, since its wire on the root would delay every register
  $iterm disconnect
  estimate_parasitics -placement
  set launch [macro_launch $iterm $clock]
  lappend macro_clocks $iterm $clock
  set target [expr {$launch - $macro_clock_lead}]

  # Tree nets by the distance of their driver to the pin
  set pin_box [$iterm getBBox]
  set best $root
  set best_error 1e9
  foreach net [tree_nets $root] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [[$driver getInst] getLocation] x y
    }
    set distance [expr {(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / 1000.0}]
    if {$distance > $macro_clock_reach} continue
    set time [clock_arrival [sta::find_pin [$driver getName]] $clock slow]
    if {$time eq ""} continue
    set error [expr {abs($time - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $iterm connect $best
  estimate_parasitics -placement
  set arrival [clock_arrival [sta::find_pin [$iterm getName]] $clock slow]
  puts [format "FLOW cts: %s on %s, arrival %.1f ps, input registers %.1f ps" [$iterm getName] \
    [$best getName] $arrival $launch]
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

# Repair slew, load, setup and hold
# Every switching port gets a buffer of its own, as the sign-off expects.
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# Repair the slew of the hold buffer chains, then the hold that this costs
repair_design
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the lead of each SRAM clock pin after repair
foreach {iterm clock} $macro_clocks {
  puts [format "FLOW cts: %s arrival %.1f ps, input registers %.1f ps" [$iterm getName] \
    [clock_arrival [sta::find_pin [$iterm getName]] $clock slow] [macro_launch $iterm $clock]]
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
