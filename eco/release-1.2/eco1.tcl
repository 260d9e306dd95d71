# Aligner counter ECO on the routed top

set stage_input start
set clock_tree_built 1
set load_typical 1
source flow/load_corners.tcl
file mkdir $flow_build/reports $flow_build/final
set report_dir $flow_build/reports
set block [ord::get_db_block]
set db [ord::get_db]
set extract_script flow/extract.tcl
set prefix eco1_

# Extract the wires as sign-off does, from the layout as it stands
proc extract_wires {label} {
  global flow_build extract_script
  set def_file $flow_build/eco1_$label.def
  set spef_file $flow_build/eco1_$label.spef
  set log_file $flow_build/logs/eco1_extract_$label.log
  write_def $def_file
  file delete -force $spef_file
  set ::env(EXTRACT_DEF) $def_file
  set ::env(EXTRACT_SPEF) $spef_file
  set failed [catch {exec $::env(EXTRACT_EXE) -no_init -exit $extract_script >& $log_file}]
  set log [open $log_file]
  set text [read $log]
  close $log
  if {$failed || ![file exists $spef_file] || ![string match "*FLOW extract: wrote*" $text]} {
    puts "FLOW-ERROR eco1: extraction for $label failed, see $log_file"
    exit 1
  }
  read_spef $spef_file
}

# Find an instance by its exact name, or stop
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "FLOW-ERROR eco1: no instance $name in the start database"
    exit 1
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "FLOW-ERROR eco1: [$inst getName]/$pin has no net"
    exit 1
  }
  return [$iterm getNet]
}

# Worst setup and hold slack at each pin, in every scene
# A register's data pin is taken as an end, a gate's output as a point on
# the way. A pin with no timed path in the functional mode stops the stage,
# since a change that cuts a path must not pass unseen. A test mode may hold
# a pin's paths off by its case values.
proc slack_table {label pins} {
  global report_dir
  set table [open $report_dir/eco1_slack_$label.txt w]
  puts $table "# pin scene setup_ps hold_ps"
  set worst [dict create]
  set ::pin_slack [dict create]
  foreach pin_name $pins {
    set pin [sta::find_pin $pin_name]
    set how [expr {[string match */D $pin_name] ? "-to" : "-through"}]
    foreach scene [lmap item [sta::scenes] {$item name}] {
      set values {}
      foreach delay {max min} {
        with_output_to_variable text { report_checks -scene $scene -path_delay $delay $how $pin -format slack_only -digits 1 }
        set found [regexp -all -inline {\-?\d+\.\d+} $text]
        if {[llength $found] == 0} {
          if {[string match func* $scene] || [lsearch {slow typical fast} $scene] >= 0} {
            puts "FLOW-ERROR eco1: no $delay path $how $pin_name at $scene ($label)"
            exit 1
          }
          lappend values none
        } else {
          lappend values [tcl::mathfunc::min {*}$found]
        }
      }
      puts $table "$pin_name $scene [join $values { }]"
      foreach kind {0 1} value $values {
        if {$value eq "none"} continue
        set now [expr {[dict exists $::pin_slack $pin_name] ? [lindex [dict get $::pin_slack $pin_name] $kind] : 1e9}]
        set pair [expr {[dict exists $::pin_slack $pin_name] ? [dict get $::pin_slack $pin_name] : {1e9 1e9}}]
        dict set ::pin_slack $pin_name [lreplace $pair $kind $kind [expr {min($now, $value)}]]
      }
      foreach kind {setup hold} value $values {
        if {$value eq "none"} continue
        set key $kind.$scene
        if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
          dict set worst $key $value
        }
      }
    }
  }
  close $table
  dict for {key value} $worst {
    puts "FLOW eco1: $label worst $key $value ps at the changed pins"
  }
  return $worst
}

# Write the worst path at each pin, setup at SS and hold at FF
proc path_report {label pins} {
  global report_dir
  set file_name $report_dir/eco1_paths_$label.txt
  close [open $file_name w]
  foreach pin_name $pins {
    set how [expr {[string match */D $pin_name] ? "-to" : "-through"}]
    foreach {scene delay} {slow max fast min} {
      report_checks -scene $scene -path_delay $delay $how [sta::find_pin $pin_name] -fields {slew cap fanout} \
        -digits 1 >> $file_name
    }
  }
}

# Worst slack of the whole design in every scene
proc design_slack {label} {
  global report_dir
  set result [dict create]
  set table [open $report_dir/eco1_design_$label.txt w]
  foreach scene [lmap item [sta::scenes] {$item name}] {
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text { report_checks -scene $scene -path_delay $delay -format slack_only -digits 1 }
      set found [regexp -all -inline {\-?\d+\.\d+} $text]
      if {[llength $found] == 0} {
        puts "FLOW-ERROR eco1: no $kind slack at $scene ($label)"
        exit 1
      }
      dict set result $kind.$scene [tcl::mathfunc::min {*}$found]
      puts $table "$kind $scene [tcl::mathfunc::min {*}$found]"
    }
  }
  close $table
  return $result
}

# Record each net's wire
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

# Record each cell's master and place
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc is_fill {inst} {
  global fill_cells
  set master [[$inst getMaster] getName]
  foreach pattern $fill_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The registers whose next state the ECO changes
# The aligner's stale and ahead events of partition N now also need
# partition N to take part, that is its ENABLE bit and its synchronized
# port_up. Every register here keeps its value on QN inverted.
set changes {}
foreach n {0 1 2 3} {
  set enable_reg [instance "u_registers.enable\[$n\]\$_DFFE_PP_"]
  set up_reg [instance "u_port_up_sync.stage2\[$n\]\$_DFF_P_"]
  set loads {}
  foreach kind {stale ahead} {
    lappend loads [list $kind [instance "u_aligner.${kind}_dropped\[$n\]\$_DFF_P_"]]
  }
  lappend changes [list $n $enable_reg $up_reg $loads]
}

# Time the start
set start_cells [cell_snapshot]
set wires_before [wire_snapshot]
extract_wires start
set watched {}
foreach change $changes {
  lassign $change n enable_reg up_reg loads
  foreach entry $loads {
    lappend watched [[[lindex $entry 1] findITerm D] getName]
  }
}
set before [slack_table before $watched]
path_report before $watched
set design_before [design_slack before]

# Add the gates
# taking_part = NOR(!enable, !port_up), and each event's next state is the
# old one ANDed with it.
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set nor_master [$db findMaster NOR2x1_ASAP7_75t_R]
global_route -start_incremental
set new_cells {}
set touched_nets {}
foreach change $changes {
  lassign $change n enable_reg up_reg loads
  set part_net [odb::dbNet_create $block ${prefix}taking_part_$n]
  set part_gate [odb::dbInst_create $block $nor_master ${prefix}taking_part_${n}_gate]
  [$part_gate findITerm A] connect [pin_net $enable_reg QN]
  [$part_gate findITerm B] connect [pin_net $up_reg QN]
  [$part_gate findITerm Y] connect $part_net
  lappend touched_nets [pin_net $enable_reg QN] [pin_net $up_reg QN] $part_net
  set sum_x 0
  set sum_y 0
  foreach entry $loads {
    lassign $entry kind load
    set d_term [$load findITerm D]
    set old_net [pin_net $load D]
    set name ${kind}_dropped_$n
    set next_net [odb::dbNet_create $block ${prefix}${name}_next]
    set gate [odb::dbInst_create $block $and_master ${prefix}${name}_gate]
    $d_term disconnect
    [$gate findITerm A] connect $old_net
    [$gate findITerm B] connect $part_net
    [$gate findITerm Y] connect $next_net
    $d_term connect $next_net
    lassign [$load getLocation] x y
    $gate setLocation $x $y
    lappend new_cells $gate
    lappend touched_nets $old_net $next_net
    incr sum_x $x
    incr sum_y $y
  }
  $part_gate setLocation [expr {$sum_x / 2}] [expr {$sum_y / 2}]
  lappend new_cells $part_gate
}
puts "FLOW eco1: [llength $new_cells] gates added, [llength [lsort -unique $touched_nets]] nets touched"

# Place new cells in free sites next to where they were put
# Fill within a few microns is taken out so that the legalizer finds sites,
# with every other cell LOCKED. Fill that no new cell overlaps is put back as
# it was, under its own name, and the gaps left get new fill.
proc place_cells {cells fill_prefix} {
  global db fill_cells
  set block [ord::get_db_block]
  set window_x 3000
  set window_y [expr {4 * 270}]
  set removed_fill {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    foreach inst [$block getInsts] {
      if {![is_fill $inst]} continue
      set box [$inst getBBox]
      if {[$box xMax] < $x - $window_x || [$box xMin] > $x + $window_x} continue
      if {[$box yMax] < $y - $window_y || [$box yMin] > $y + $window_y} continue
      lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  puts "FLOW eco1: [llength $removed_fill] fill cells taken out around [llength $cells] new cells"

  # Legalize the new cells alone
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach cell $cells {
    $cell setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Put back the fill that no new cell overlaps
  set given_way {}
  foreach entry $removed_fill {
    lassign $entry name master x y orient status
    set fill_master [$db findMaster $master]
    set x_max [expr {$x + [$fill_master getWidth]}]
    set y_max [expr {$y + [$fill_master getHeight]}]
    set overlap 0
    foreach cell $cells {
      set box [$cell getBBox]
      if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      lappend given_way $name
      continue
    }
    set inst [odb::dbInst_create $block $fill_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  filler_placement -prefix $fill_prefix $fill_cells
  global_connect
  check_placement -verbose
  puts "FLOW eco1: [llength $given_way] fill cells gave way to the new cells"
  return $given_way
}

# Route the touched nets again and count the router's violations
proc route_nets {nets label} {
  global report_dir min_routing_layer max_routing_layer
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  with_output_to_variable route_log {
    detailed_route -output_drc $report_dir/eco1_drc_$label.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer -verbose 1
  }
  puts $route_log
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
  if {[llength $counts] == 0} {
    puts "FLOW-ERROR eco1: no violation count in the router's log ($label)"
    exit 1
  }
  return [lindex $counts end]
}

# Time the changed pins, and list those that miss in some scene
proc missing_pins {label pins} {
  global eco_hold_margin pin_slack
  set worst [slack_table $label $pins]
  set misses {}
  dict for {pin kinds} $pin_slack {
    lassign $kinds setup hold
    if {$setup < 0 || $hold < $eco_hold_margin} {
      lappend misses [list $pin $setup $hold]
    }
  }
  return [list $worst $misses]
}

set given_way [place_cells $new_cells ${prefix}fill_]
set violations [route_nets $touched_nets gates]

# Time the change, and repair the changed pins that miss
# A hold miss at a register gets a hold buffer in front of its data pin, a
# setup miss a stronger ECO gate. ECO_HOLD_MARGIN raises the hold margin for
# a test of this repair.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
foreach gate $new_cells {
  lappend watched [[$gate findITerm Y] getName]
}
set hold_cell [$db findMaster HB1xp67_ASAP7_75t_R]
set repair_cells {}
for {set round 1} {$round <= 2} {incr round} {
  set label [expr {$round == 1 ? "after" : "repaired"}]
  extract_wires $label
  lassign [missing_pins $label $watched] after misses
  if {[llength $misses] == 0 || $violations != 0} break
  if {$round == 2} break
  global_route -start_incremental
  set round_cells {}
  set round_nets {}
  set stronger_gates {}
  foreach miss $misses {
    lassign $miss pin_name setup hold
    set iterm [$block findITerm $pin_name]
    set net [$iterm getNet]
    set is_data [string match */D $pin_name]
    if {$is_data && $hold < $eco_hold_margin} {
      set index [llength [concat $repair_cells $round_cells]]
      set buffer [odb::dbInst_create $block $hold_cell ${prefix}hold_${index}]
      set buffer_net [odb::dbNet_create $block ${prefix}hold_${index}_out]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $iterm connect $buffer_net
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      lappend round_cells $buffer
      lappend round_nets $net $buffer_net
      puts "FLOW eco1: round $round hold buffer in front of $pin_name ($hold ps)"
    }
    if {$setup < 0} {
      set gate [expr {$is_data ? [[$net getFirstOutput] getInst] : [$iterm getInst]}]
      if {![string match ${prefix}*_gate [$gate getName]]} {
        puts "FLOW-ERROR eco1: $pin_name misses setup by [expr {-$setup}] ps behind [$gate getName], no ECO gate"
        exit 1
      }
      if {[lsearch -exact $stronger_gates $gate] < 0} {
        lappend stronger_gates $gate
      }
    }
  }
  foreach gate $stronger_gates {
    set stronger [$db findMaster [string map {x1_ x2_ x2_ x4_} [[$gate getMaster] getName]]]
    if {$stronger eq "NULL"} {
      puts "FLOW-ERROR eco1: no stronger cell for [$gate getName]"
      exit 1
    }
    $gate swapMaster $stronger
    lappend round_nets {*}[lmap term [$gate getITerms] {$term getNet}]
    puts "FLOW eco1: round $round [$gate getName] made [$stronger getName]"
  }
  set round_nets [lsearch -all -inline -not -exact $round_nets NULL]
  if {[llength $round_cells] + [llength $stronger_gates] > 0} {
    lappend given_way {*}[place_cells [concat $round_cells $stronger_gates] ${prefix}fill${round}_]
  }
  lappend repair_cells {*}$round_cells
  lappend touched_nets {*}$round_nets
  foreach cell $round_cells {
    lappend watched [[$cell findITerm Y] getName]
  }
  set violations [route_nets $round_nets repair$round]
}
path_report after $watched
set design_after [design_slack after]

# Count the cells and wires that changed
set wires_after [wire_snapshot]
set rerouted {}
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    lappend rerouted $name
  }
}
set end_cells [cell_snapshot]
set added 0
set removed 0
set moved 0
dict for {name cell} $end_cells {
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lrange [dict get $start_cells $name] 1 end] ne [lrange $cell 1 end]} {
    incr moved
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
set start_fill {}
foreach name $given_way {
  if {[dict exists $start_cells $name]} {
    lappend start_fill $name
  }
}
set given_way [lsort $start_fill]
set report [open $report_dir/eco1_fill.txt w]
foreach name $given_way {
  puts $report $name
}
close $report
set report [open $report_dir/eco1_nets.txt w]
foreach name [lsort -unique [concat [lmap net $touched_nets {$net getName}] $rerouted]] {
  puts $report $name
}
close $report
puts "FLOW eco1: $violations router violations, [llength $rerouted] nets routed or changed by the router"
puts "FLOW eco1: cells added $added (fill included), removed $removed (fill included), moved $moved"
puts "FLOW eco1: [llength $repair_cells] repair cells, [llength $given_way] start fill cells gave way"

# Judge the result
set failing 0
dict for {key value} $design_after {
  set limit [expr {[string match hold.* $key] ? $eco_hold_margin : 0}]
  if {$value < $limit && $value < [dict get $design_before $key]} {
    puts "FLOW-ERROR eco1: $key worst $value ps, under $limit ps and below the start's [dict get $design_before $key] ps"
    incr failing
  }
}
foreach miss $misses {
  puts "FLOW-ERROR eco1: [lindex $miss 0] still misses (setup [lindex $miss 1] ps, hold [lindex $miss 2] ps)"
  incr failing
}

# Write the layout
set metrics [open $report_dir/eco1.metrics w]
puts $metrics "cells_added $added"
puts $metrics "cells_removed $removed"
puts $metrics "cells_moved $moved"
puts $metrics "gates_added [llength $new_cells]"
puts $metrics "repair_cells [llength $repair_cells]"
puts $metrics "fill_given_way [llength $given_way]"
puts $metrics "nets_touched [llength [lsort -unique $touched_nets]]"
puts $metrics "nets_rerouted [llength $rerouted]"
puts $metrics "drc $violations"
dict for {key value} $design_after {
  puts $metrics "design_$key $value"
}
dict for {key value} $after {
  puts $metrics "changed_$key $value"
}
close $metrics
write_db $flow_build/final/final.odb
write_def $flow_build/final/final.def
write_verilog $flow_build/final/final.v
puts "FLOW eco1: wrote $flow_build/final/final.odb, .def and .v"
if {$violations != 0 || $failing != 0} {
  puts "FLOW-ERROR eco1: $violations router violations and $failing timing failures, see $report_dir"
  exit 1
}

# Stream out with the cells' and the partition's own layouts
set gds_files [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
set merge_args [list $platform_dir/KLayout/asap7.lyt $flow_build/final/final.def $flow_build/final/final.gds \
  [concat $tech_lef $cell_lefs $macro_lefs] $gds_files $flow_build/../$block_master/final/final.gds]
puts [exec $::env(PYTHON_EXE) flow/merge_gds.py {*}$merge_args]
puts "FLOW eco1: done"
