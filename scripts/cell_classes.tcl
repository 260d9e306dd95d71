# Placed cells by class

source [file dirname [info script]]/../flow/settings.tcl
set stage_input [expr {[info exists ::env(CELLS_STAGE)] ? $::env(CELLS_STAGE) : "final/final"}]
set database $flow_build/$stage_input.odb
set netlist [expr {[info exists ::env(CELLS_NETLIST)] ? $::env(CELLS_NETLIST) : "$flow_build/synth/synth.v"}]

# Stop on a missing or unreadable input
foreach input [list $database $netlist] {
  if {![file readable $input]} {
    puts "CHECK FAIL input: $input is missing"
    exit 1
  }
}
if {[catch {read_db $database} message]} {
  puts "CHECK FAIL input: $database can't be read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "CHECK FAIL input: $database holds no design"
  exit 1
}
puts "CELLS: $flow_level from $database"

# Collect the instance names of the synthesized netlist
set handle [open $netlist]
set text [read $handle]
close $handle
set synthesized [dict create]
foreach {line name} [regexp -all -line -inline {^\s+[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
  dict set synthesized [string trimleft $name \\] 1
}
unset text
if {[dict size $synthesized] == 0} {
  puts "CHECK FAIL input: no instances found in $netlist"
  exit 1
}
puts "CELLS: [dict size $synthesized] instances in $netlist"

# Find the clock nets
# A net is a clock net when it is marked so, or reaches a clock pin directly
# or through buffers, inverters and clock gates. The walk goes back from the
# clock pins, so that it also holds before the clock tree is built.
set buffer_pattern {^(BUF|INV|CKINV)}
set clock_nets [dict create]
set pending {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend pending $net
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getId]]} continue
  dict set clock_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp $buffer_pattern $master] && ![string match ICG* $master]} continue
    foreach input [$driver getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} continue
      lappend pending [$input getNet]
    }
  }
}
puts "CELLS: [dict size $clock_nets] clock nets"

# Class each instance
# Hold cells are those that hold repair inserted (hold<N>) and any other hold
# buffer (HB*), since port buffering and repair may also take hold buffers.
# A buffer or inverter counts as a repair buffer when its name is one that
# repair gives or the synthesized netlist lacks it.
set logic_pattern {^(A2O1A1O?1?I|O2A1O1I|AOI?[0-9]+|OAI?[0-9]+|N?AND[0-9]|X?N?OR[0-9]|FA|HA|MAJI?)x}
set repair_pattern {^(load_slew|rebuffer|split|input|output|max_length|wire|remap)[0-9]+$}
set classes {logic registers clock_tree hold repair_buffers taps_ties fill macros}
set counted {logic registers clock_tree hold repair_buffers taps_ties}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set details [dict create]
set micron [$block getDbUnitsPerMicron]
set unclassed 0

proc add_detail {class detail size} {
  global details
  dict update details "$class $detail" entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $size}]]
  }
}

set vt_counts {}
set no_vt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
  set type [$master getType]
  set name [string map {\\ ""} [$inst getName]]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set in_synthesis [dict exists $synthesized $name]
  set class ""
  set detail ""
  if {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} {
    set class fill
    set detail [expr {[string match DECAP* $master_name] ? "decap" : "filler"}]
  } elseif {[$master isBlock] || [string match BLOCK* $type]} {
    set class macros
    set detail $master_name
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master_name]} {
    set class taps_ties
    set detail taps
  } elseif {[string match CORE_TIE* $type] || [regexp {^TIE(HI|LO)} $master_name]} {
    set class taps_ties
    set detail ties
  } elseif {[regexp {^hold[0-9]+$} $name] || [string match HB* $master_name]} {
    set class hold
    if {[regexp {^hold[0-9]+$} $name]} {
      set detail "inserted by hold repair"
    } elseif {[regexp $repair_pattern $name -> prefix]} {
      set detail "hold buffers named $prefix"
    } else {
      set detail "hold buffers of other names"
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name prefix]} {
    set class registers
    set detail [dict get {DFF flops SDF "scan flops" DHL latches DLL latches ICG "clock gates"} $prefix]
  } elseif {[regexp $buffer_pattern $master_name]} {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $clock_nets [[$output getNet] getId]]} {
      set class clock_tree
      set detail [expr {$in_synthesis ? "synthesized" : "added in layout"}]
    } elseif {[regexp $repair_pattern $name -> prefix]} {
      set class repair_buffers
      set detail $prefix
    } elseif {!$in_synthesis} {
      set class repair_buffers
      set detail "other names"
    } else {
      set class logic
      set detail "synthesized buffers and inverters"
    }
  } elseif {[regexp $logic_pattern $master_name]} {
    set class logic
    set detail [expr {$in_synthesis ? "synthesized gates" : "gates added in layout"}]
  }
  if {$class eq ""} {
    incr unclassed
    if {$unclassed <= 10} {
      puts "CELLS: no class for [$inst getName] ([$master getName], $type)"
    }
    continue
  }
  incr count($class)
  set area($class) [expr {$area($class) + $size}]
  add_detail $class $detail $size

  # Tally the threshold voltage of every counted cell
  if {$class in $counted} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      incr no_vt
      puts "CELLS: no threshold voltage for [$inst getName] ([$master getName])"
      continue
    }
    dict incr vt_counts "$class $flavour"
    dict incr vt_counts "total $flavour"
  }
}

# Print the table by class
set total_count 0
set total_area 0.0
foreach class $counted {
  incr total_count $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
if {$total_count == 0} {
  puts "CHECK FAIL input: $database holds no standard cells"
  exit 1
}
puts "CELLS:"
puts [format "CELLS: %-44s %8s %10s %7s" Class Cells "Area um2" "% cells"]
foreach class $classes {
  set share [expr {$class in $counted ? [format %.1f [expr {100.0 * $count($class) / $total_count}]] : "aside"}]
  puts [format "CELLS: %-44s %8d %10.1f %7s" [string map {_ " "} $class] $count($class) $area($class) $share]
  foreach key [lsort [dict keys $details "$class *"]] {
    lassign [dict get $details $key] detail_count detail_area
    puts [format "CELLS:   %-42s %8d %10.1f" [string range $key [string length "$class "] end] $detail_count $detail_area]
  }
}
puts [format "CELLS: %-44s %8d %10.1f" "total without fill and macros" $total_count $total_area]
set taps {0 0.0}
if {[dict exists $details "taps_ties taps"]} {
  set taps [dict get $details "taps_ties taps"]
}
puts [format "CELLS: %-44s %8d %10.1f" "total without fill, macros and taps" \
  [expr {$total_count - [lindex $taps 0]}] [expr {$total_area - [lindex $taps 1]}]]
puts "CELLS:"

# Print the threshold voltages by class
puts [format "CELLS: %-44s %8s %8s %8s %7s" "Threshold voltage" RVT LVT SLVT "% SLVT"]
foreach class [concat $counted total] {
  set row {}
  foreach flavour {R L SL} {
    lappend row [expr {[dict exists $vt_counts "$class $flavour"] ? [dict get $vt_counts "$class $flavour"] : 0}]
  }
  set sum [tcl::mathop::+ {*}$row]
  puts [format "CELLS: %-44s %8d %8d %8d %7.1f" [string map {_ " "} $class] {*}$row \
    [expr {$sum ? 100.0 * [lindex $row 2] / $sum : 0.0}]]
}
puts "CELLS:"
if {$no_vt > 0} {
  puts "CHECK FAIL classes: $no_vt counted cells of no known threshold voltage"
  exit 1
}

# Fail on any cell without a class
if {$unclassed > 0} {
  puts "CHECK FAIL classes: $unclassed cells have no class"
  exit 1
}
puts "CHECK PASS classes: every one of $total_count cells has a class"
