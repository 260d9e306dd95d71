# Post-route timing repair

set stage_input route_detail
set clock_tree_built 1
set load_typical 1
set extract_script [file dirname [info script]]/extract.tcl

# Extract the wires with the open tool that sign-off runs
# The router's own extraction put up to 1.1 fF more on nets into the
# partitions, and so read hold 4.5 ps better than sign-off did.
proc extract_wires {label} {
  global flow_build
  set def_file $flow_build/eco_$label.def
  set spef_file $flow_build/eco_$label.spef
  set log_file $flow_build/logs/eco_extract_$label.log
  write_def $def_file
  file delete -force $spef_file
  set ::env(EXTRACT_DEF) $def_file
  set ::env(EXTRACT_SPEF) $spef_file
  set failed [catch {exec $::env(EXTRACT_EXE) -no_init -exit $::extract_script >& $log_file}]
  set log [open $log_file]
  set text [read $log]
  close $log
  if {$failed || ![file exists $spef_file] || ![string match "*FLOW extract: wrote*" $text]} {
    puts "FLOW-ERROR eco: extraction for $label failed, see $log_file"
    exit 1
  }
  read_spef $spef_file
}

# Choose the port budgets' reference registers on the extracted wires
# Chosen before any wire was annotated, the reference of the air_time inputs
# clocked 11.6 ps earlier at SS than sign-off's, so this stage read +2.8 ps
# on a path that sign-off read at -2.9 ps and left it (run top-slack-1).
set before_constraints {extract_wires loaded}
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_report.tcl
file mkdir $flow_build/reports
# Repair rounds, which a test of the stage's failure sets to 0
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set violators_file $flow_build/reports/eco_violators.rpt
close [open $violators_file w]

# Count signal nets that have pins to join but no wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Extract, then count and list what fails
# Setup fails below 5 ps of slack, and hold below the stage's own hold
# margin. This timer read the top's air_time inputs 1.4 ps better than
# sign-off did (run bsr_top-slack-3), although both took their port budgets
# from registers within 0.2 ps of each other at SS. The setup margin only
# sets how far repair aims, so a path between 5 ps and that margin passes.
set eco_setup_limit 5
proc count_failures {label} {
  global violators_file eco_hold_margin eco_setup_limit
  extract_wires $label
  set counts [dict create]
  foreach scene [lmap item [sta::scenes] {$item name}] {
    foreach {kind delay limit} [list setup max $eco_setup_limit hold min $eco_hold_margin] {
      with_output_to_variable text { report_checks -scene $scene -path_delay $delay -format slack_only -digits 1 }
      set values [regexp -all -inline {\-?\d+\.\d+} $text]
      if {[llength $values] == 0} {
        puts "FLOW-ERROR eco: no $kind slack at $scene in: $text"
        exit 1
      }
      with_output_to_variable text {
        report_checks -scene $scene -path_delay $delay -slack_max $limit -group_path_count 100000 -endpoint_path_count 1 -format end
      }
      set fails [regexp -all {\((?:MET|VIOLATED)\)} $text]
      dict set counts ${kind}_ps.$scene [tcl::mathfunc::min {*}$values]
      dict set counts ${kind}_fails.$scene $fails
      puts "FLOW eco: $label $kind at $scene worst [tcl::mathfunc::min {*}$values] ps, $fails endpoints under $limit ps"
    }
  }
  lift_cases
  dict set counts slew_fails [sta::max_slew_violation_count]
  dict set counts capacitance_fails [sta::max_capacitance_violation_count]
  dict set counts fanout_fails [sta::max_fanout_violation_count]
  report_check_types -violators -format end -max_slew -max_capacitance -max_fanout -digits 1 >> $violators_file
  restore_cases
  dict set counts unrouted_nets [llength [unrouted_nets]]
  foreach key {slew_fails capacitance_fails fanout_fails unrouted_nets} {
    puts "FLOW eco: $label [string map {_ " "} $key] [dict get $counts $key]"
  }

  # List every failing check
  set report [open $violators_file a]
  puts $report "== $label"
  close $report
  report_check_types -violators -format end -max_delay -min_delay -digits 1 >> $violators_file
  return $counts
}

# Free the inputs that a mode holds constant, and hold them again
# This tool's timer gives a net under case analysis no real slew, where
# sign-off's does: the top's test_mode net read 45 ps here and 351 ps at
# sign-off. Slew, load and fanout are judged and repaired with these inputs
# free, and timing with them held.
proc lift_cases {} {
  global case_values test_modes
  set case_values {}
  foreach mode [concat func $test_modes] {
    set_mode $mode
    foreach port [get_ports -filter "direction == input" *] {
      set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        lappend case_values [list $mode $port $value]
      }
    }
    foreach entry $case_values {
      lassign $entry entry_mode port value
      if {$entry_mode eq $mode} {
        unset_case_analysis $port
      }
    }
  }
  set_mode func
  puts "FLOW eco: [llength $case_values] inputs held constant in some mode are freed for slew, load and fanout"
}

proc restore_cases {} {
  global case_values
  foreach entry $case_values {
    lassign $entry mode port value
    set_mode $mode
    set_case_analysis $value $port
  }
  set_mode func
}

proc count_kind {counts kind} {
  set total 0
  dict for {key value} $counts {
    if {[string match $kind $key]} {
      incr total $value
    }
  }
  return $total
}

# Record each cell's master and place, and each net's pins with theirs
proc layout_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend pins "[$iterm getName] [dict get $cells [[$iterm getInst] getName]]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Record the length, count of entries and extent of each net's wires
proc wire_snapshot {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

# Write the figures of every round after the stage's own
proc write_metrics {rounds drc} {
  global flow_build
  set metrics_file [open $flow_build/reports/eco.metrics a]
  dict for {label counts} $rounds {
    dict for {key value} $counts {
      puts $metrics_file "$label.$key $value"
    }
  }
  puts $metrics_file "drc $drc"
  close $metrics_file
}

# Route in detail, once more where a pin loses its access
# The router can stop on pins of nets that the edit did not touch (DRT-1231).
# Their wires are then destroyed as well and the route is run again.
proc route_changes {round} {
  global flow_build min_routing_layer max_routing_layer
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 2} {incr attempt} {
    set failed [catch {
      with_output_to_variable route_log {
        detailed_route -output_drc $flow_build/reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
          -top_routing_layer $max_routing_layer -verbose 1
      }
    } message]
    if {!$failed} {
      puts $route_log
      return [detailed_route_num_drvs]
    }
    puts $message
    if {![string match *DRT-1231* $message] || $attempt == 2} {
      puts "FLOW-ERROR eco: round $round detailed route stopped: $message"
      exit 1
    }
    set stuck {}
    foreach word [regexp -all -inline {[^\s',;]+/[^\s',;]+} $message] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [$iterm getNet]
      }
    }
    if {[llength $stuck] == 0} {
      puts "FLOW-ERROR eco: round $round no net named in the router's DRT-1231 message"
      exit 1
    }
    puts "FLOW eco: round $round DRT-1231 on [llength [lsort -unique $stuck]] untouched nets, their wires destroyed"
    foreach net [lsort -unique $stuck] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Count what fails on the routed layout
set rounds [dict create]
set counts [count_failures before]
dict set rounds before $counts
set failing [count_kind $counts *_fails*]
incr failing [dict get $counts unrouted_nets]
puts "FLOW eco: before repair $failing failing checks and unrouted nets"

# Keep the routed layout unchanged when nothing fails
if {$failing == 0} {
  # Date the copy now, because the copy keeps the source's time and make
  # would run the stage again
  file copy -force $flow_build/route_detail.odb $flow_build/eco.odb
  file mtime $flow_build/eco.odb [clock seconds]
  report_stage eco
  write_metrics $rounds 0
  puts "FLOW eco: nothing to repair, eco.odb is a byte copy of route_detail.odb"
  exit 0
}

set drc 0
set start [clock seconds]
for {set round 1} {$round <= $eco_rounds && $failing > 0} {incr round} {
  lassign [layout_snapshot] cells_before nets_before

  # Repair each kind that fails
  # Hold repair alone may use the hold buffers, as in the global route stage.
  global_route -start_incremental
  if {[dict get $counts slew_fails] + [dict get $counts capacitance_fails] + [dict get $counts fanout_fails] > 0} {
    puts "FLOW eco: round $round repairs slew, capacitance and fanout"
    # Aim a tenth under each limit, since sign-off read 0.2 ps over the
    # limit on a net that this timer had just under it
    lift_cases
    repair_design -slew_margin 10 -cap_margin 10
    restore_cases
  }
  if {[count_kind $counts setup_fails.*] > 0} {
    puts "FLOW eco: round $round repairs setup"
    repair_timing -setup -setup_margin $setup_margin
  }
  if {[count_kind $counts hold_fails.*] > 0} {
    puts "FLOW eco: round $round repairs hold"
    repair_hold $eco_hold_margin
  }

  # Legalize the new and changed cells only
  set block [ord::get_db_block]
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "FLOW eco: round $round $changed new or changed cells legalized, [llength $locked] cells held"

  # Destroy the wires of nets whose pins changed or moved
  set nets_after [lindex [layout_snapshot] 1]
  set rewired 0
  dict for {name pins} $nets_after {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rewired
  }
  global_route -end_incremental
  puts "FLOW eco: round $round $rewired nets to route again"

  # Route and count again
  # The router may also move wires of untouched nets to make way.
  set wires_before [wire_snapshot]
  set drc [route_changes $round]
  set wires_after [wire_snapshot]
  set routed 0
  set moved 0
  dict for {name wire} $wires_after {
    if {![dict exists $wires_before $name]} {
      incr routed
    } elseif {[dict get $wires_before $name] ne $wire} {
      incr moved
    }
  }
  puts "FLOW eco: round $round $drc router violations, $routed nets routed, wires of $moved other nets changed"
  set counts [count_failures round$round]
  dict set rounds round$round $counts
  set failing [count_kind $counts *_fails*]
  incr failing [dict get $counts unrouted_nets]
  incr failing $drc
  puts "FLOW eco: round $round left $failing failing checks, unrouted nets and router violations"
}
puts "FLOW eco: repair took [expr {[clock seconds] - $start}] s"

report_stage eco
write_metrics $rounds $drc
write_db $flow_build/eco.odb
write_def $flow_build/eco.def
puts "FLOW eco: wrote $flow_build/eco.odb"
if {$failing > 0} {
  puts "FLOW-ERROR eco: $failing failing checks, unrouted nets or router violations left after [expr {$round - 1}] rounds, see $violators_file"
  exit 1
}
