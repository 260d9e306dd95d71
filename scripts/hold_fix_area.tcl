# Hold-fix area by mode and corner

source [file dirname [info script]]/../flow/settings.tcl
set stage_input [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "final/final"}]
set database $flow_build/$stage_input.odb
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr failures
  }
}

# Stop on a missing database before loading anything
if {![file exists $database]} {
  puts "CHECK FAIL input: $database is missing"
  exit 1
}
puts "HOLD: $flow_level from $database"

# Load every mode at SS, TT and FF with the built clock tree
set clock_tree_built 1
set load_typical 1
source [file dirname [info script]]/../flow/load_corners.tcl
set block [ord::get_db_block]

# Time on wires extracted from the routed database
# The rules file holds one process corner, so the scenes of every corner see the
# same resistance and capacitance and differ in their cell libraries only. A
# database from before detailed routing is timed on placement estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  puts "HOLD: parasitics extracted from the routing with the platform's rules"
} else {
  estimate_parasitics -placement
  puts "HOLD: no detailed routing, so parasitics are estimated from the placement"
}

# Sort the instances
# The standard-cell area counts the cells of LEF class CORE, tie cells
# included. Macros and hardened partitions are blocks, and fill, decap and
# tap cells are the SPACER and WELLTAP subclasses, so all of these are left
# out. A hold-fix cell is an instance that hold repair inserted (hold<N>, of
# any master) or any instance of a hold buffer (HB*), because repair also
# resizes port buffers down to hold buffers to add delay.
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set hold_cells {}
set hold_area 0.0
set renamed_count 0
set renamed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set inserted [regexp {^hold\d+$} [$inst getName]]
  if {$inserted || [string match HB* [$master getName]]} {
    lappend hold_cells [list $inst $area]
    set hold_area [expr {$hold_area + $area}]
    if {!$inserted} {
      incr renamed_count
      set renamed_area [expr {$renamed_area + $area}]
    }
  }
}
if {$cell_count == 0} {
  puts "CHECK FAIL input: $database holds no standard cells"
  exit 1
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
puts [format "HOLD: %d standard cells, %.1f um2" $cell_count $cell_area]
puts [format "HOLD: %d hold-fix cells, %.1f um2, %.2f%%" [llength $hold_cells] $hold_area $hold_pct]
puts [format "HOLD: inserted by hold repair (hold<N>) %d cells, %.1f um2, %.2f%%" [expr {[llength $hold_cells] - $renamed_count}] \
  [expr {$hold_area - $renamed_area}] [expr {100.0 * ($hold_area - $renamed_area) / $cell_area}]]
puts [format "HOLD: other buffers sized to hold buffers %d cells, %.1f um2, %.2f%%" $renamed_count \
  $renamed_area [expr {100.0 * $renamed_area / $cell_area}]]

# Hold cells that each mode and corner needs
# A hold cell is needed alone in a scene when the worst hold slack through its
# output there is below the cell's own delay on that path, so that the path
# would fail hold without it. Judged alone, a chain whose slack exceeds each
# cell's delay but not their sum counts as not needed, so a second figure
# counts a cell as needed with its chain when that slack is below the summed
# delay of every hold cell on the path. Both figures ignore the load that a
# removal moves onto the driver, which gives back part of the cell's delay,
# so both can count a cell whose path would still meet hold without it.
set modes {func shift capture}
set corners {slow SS typical TT fast FF}
set scene_names [lmap scene [sta::scenes] {$scene name}]
foreach mode $modes {
  foreach {corner code} $corners {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    if {$scene ni $scene_names} {
      puts "CHECK FAIL input: no scene $scene for mode $mode at $code, scenes are $scene_names"
      exit 1
    }
  }
}
set hold_names [dict create]
foreach entry $hold_cells {
  dict set hold_names [[lindex $entry 0] getName] 1
}

# Return the worst hold slack through a pin in one scene, the delay of the
# pin's own cell on that path and the delay of all hold cells on it, or an
# empty list where no timed path passes the pin
proc worst_hold {pin scene} {
  global hold_names
  set name [get_full_name $pin]
  with_output_to_variable text {
    report_checks -through $pin -path_delay min -scene $scene -format full -digits 3 -group_path_count 1
  }
  set worst {}
  foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    if {![regexp {(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack]} {
      return [list error "no slack in the path report through $name"]
    }
    set own ""
    set chain 0.0
    foreach line [split $path \n] {
      if {![regexp {^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+[v^]\s+(\S+)/(\S+)\s+\(} $line -> delay instance port]} continue
      if {"$instance/$port" eq $name} {
        set own $delay
      }
      if {[dict exists $hold_names $instance]} {
        set chain [expr {$chain + $delay}]
      }
    }
    if {$own eq ""} {
      return [list error "no delay of $name in its path report"]
    }
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set worst [list $slack $own $chain]
    }
  }
  if {[llength $worst] == 0 && ![string match "*No paths found*" $text]} {
    return [list error "unparsed report through $name: [string range $text 0 200]"]
  }
  return $worst
}

set needed_alone [dict create]
set needed_chain [dict create]
set rows {}
set parse_faults 0
foreach mode $modes {
  foreach {corner code} $corners {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    puts "FLOW hold_fix_area: timing $mode at $code (scene $scene)"
    set alone_count 0
    set alone_area 0.0
    set chain_count 0
    set chain_area 0.0
    set untimed 0
    set index 0
    foreach entry $hold_cells {
      lassign $entry inst size
      incr index
      if {$index % 1000 == 0} {
        puts "FLOW hold_fix_area: $mode at $code, $index of [llength $hold_cells] cells"
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} {
        incr untimed
        continue
      }
      set worst [worst_hold [sta::find_pin [$output getName]] $scene]
      if {[lindex $worst 0] eq "error"} {
        incr parse_faults
        if {$parse_faults <= 5} {
          puts "HOLD: [lindex $worst 1]"
        }
        continue
      }
      if {[llength $worst] == 0} {
        incr untimed
        continue
      }
      lassign $worst slack own chain
      if {$slack < $own} {
        incr alone_count
        set alone_area [expr {$alone_area + $size}]
        dict set needed_alone [$inst getName] $size
      }
      if {$slack < $chain} {
        incr chain_count
        set chain_area [expr {$chain_area + $size}]
        dict set needed_chain [$inst getName] $size
      }
    }
    lappend rows [list $mode $code $alone_count $alone_area $chain_count $chain_area $untimed]
  }
}
result hold_parse [expr {$parse_faults == 0}] "$parse_faults path reports through hold cells not understood"

# Table by mode and corner
proc share {area} {
  global cell_area
  return [expr {100.0 * $area / $cell_area}]
}
puts "HOLD:"
puts [format "HOLD: %-16s%-22s   %-22s" "" "Needed alone" "Needed with its chain"]
puts [format "HOLD: %-8s %-6s %6s %8s %6s   %6s %8s %6s   %7s" Mode Corner Cells um2 % Cells um2 % Untimed]
foreach row $rows {
  lassign $row mode code alone_count alone_area chain_count chain_area untimed
  puts [format "HOLD: %-8s %-6s %6d %8.1f %6.2f   %6d %8.1f %6.2f   %7d" $mode $code \
    $alone_count $alone_area [share $alone_area] $chain_count $chain_area [share $chain_area] $untimed]
}
set alone_area [tcl::mathop::+ 0.0 {*}[dict values $needed_alone]]
set chain_area [tcl::mathop::+ 0.0 {*}[dict values $needed_chain]]
puts [format "HOLD: %-15s %6d %8.1f %6.2f   %6d %8.1f %6.2f" "any of them" \
  [dict size $needed_alone] $alone_area [share $alone_area] [dict size $needed_chain] $chain_area [share $chain_area]]
puts [format "HOLD: %-15s %6d %8.1f %6.2f" "all hold cells" [llength $hold_cells] $hold_area $hold_pct]
puts "HOLD:"

# Limit on the whole hold-fix area
result hold_area [expr {$hold_pct < $hold_area_limit_pct}] [format \
  "%d hold-fix cells take %.1f um2, %.2f%% of %.1f um2 of standard cells, limit %.1f%%" \
  [llength $hold_cells] $hold_area $hold_pct $cell_area $hold_area_limit_pct]

puts "CHECK: $failures failed"
if {$failures > 0} {
  exit 1
}
