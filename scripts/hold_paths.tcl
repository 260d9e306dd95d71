# Hold cells by path class

source [file dirname [info script]]/../flow/settings.tcl
set role [expr {[info exists ::env(HOLD_PATHS_ROLE)] ? $::env(HOLD_PATHS_ROLE) : "extracted"}]
set report_dir [expr {[info exists ::env(HOLD_PATHS_DIR)] ? $::env(HOLD_PATHS_DIR) : "$flow_build/../checks/hold_paths"}]
set estimate_file [expr {[info exists ::env(HOLD_PATHS_ESTIMATE)] ? $::env(HOLD_PATHS_ESTIMATE) \
  : "$report_dir/${flow_level}_estimate.tsv"}]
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

proc stop {detail} {
  puts "CHECK FAIL input: $detail"
  exit 1
}

# Pick the database of the role
# The estimate role times the global routes as their repair saw them, and
# the extracted role times the routed layout.
if {$role eq "estimate"} {
  set stage_input route_global
} elseif {$role eq "extracted"} {
  set stage_input final/final
} else {
  stop "HOLD_PATHS_ROLE is $role, not estimate or extracted"
}
set database $flow_build/$stage_input.odb
if {![file exists $database]} {
  stop "$database is missing"
}
puts "HOLD: $flow_level from $database, $role parasitics"

# Read the partition's fast view at the fast corner, on request
# The flow's loader reads every block view at both corners, so without this
# the top's FF scenes time the partitions on their slow view.
set partition_view [expr {[info exists ::env(HOLD_PATHS_PARTITION_VIEW)] ? $::env(HOLD_PATHS_PARTITION_VIEW) : "flow"}]
if {$partition_view eq "fast"} {
  rename read_liberty read_liberty_of_flow
  proc read_liberty {args} {
    if {[lrange $args 0 1] eq {-corner fast} && [string match *_slow.lib [lindex $args end]]} {
      set view [string map {_slow.lib _fast.lib} [lindex $args end]]
      if {![file exists $view]} {
        stop "no fast view $view"
      }
      puts "HOLD: $view at the fast corner"
      set args [lreplace $args end end $view]
    }
    read_liberty_of_flow {*}$args
  }

  # Give the test modes' fast scenes the fast view too
  rename define_scene define_scene_of_flow
  proc define_scene {name args} {
    set index [lsearch -exact $args -liberty]
    if {[string match *_fast $name] && $index >= 0} {
      set views [string map {_slow.lib _fast.lib} [lindex $args $index+1]]
      set args [lreplace $args $index+1 $index+1 $views]
    }
    define_scene_of_flow $name {*}$args
  }
} elseif {$partition_view ne "flow"} {
  stop "HOLD_PATHS_PARTITION_VIEW is $partition_view, not flow or fast"
}

# Load every mode at both corners with the built clock tree
set clock_tree_built 1
source [file dirname [info script]]/../flow/load_corners.tcl
set block [ord::get_db_block]

# Set the parasitics of the role
if {$role eq "estimate"} {
  if {[catch {estimate_parasitics -global_routing} message]} {
    stop "no global routes to estimate from in $database ($message)"
  }
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    stop "$database holds no detailed routing to extract"
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
}

# Check the scenes
set modes {func shift capture}
set scene_list {}
foreach mode $modes {
  foreach {corner code} {slow SS fast FF} {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    if {$scene ni [lmap item [sta::scenes] {$item name}]} {
      stop "no scene $scene for mode $mode at $code"
    }
    lappend scene_list $scene
    dict set scene_label $scene "$mode $code"
    if {$code eq "FF"} {
      lappend fast_scenes $scene
    }
  }
}

# Return the worst hold path to every timed endpoint of a scene
proc endpoint_paths {scene} {
  return [find_timing_paths -path_delay min -scene $scene -group_path_count 10000000 \
    -endpoint_path_count 1 -sort_by_slack]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Write the estimated slack of every endpoint at FF
# Endpoints are register, SRAM, partition and port pins, whose names
# routing keeps, so the extracted role finds them in this list.
if {$role eq "estimate"} {
  file mkdir [file dirname $estimate_file]
  set stream [open $estimate_file.part w]
  puts $stream "scene\tendpoint\tslack_ps"
  foreach scene $fast_scenes {
    set ends [endpoint_paths $scene]
    puts "FLOW hold_paths: [dict get $scene_label $scene], [llength $ends] endpoints"
    if {[llength $ends] == 0} {
      stop "no hold endpoints in scene $scene"
    }
    foreach path_end $ends {
      puts $stream [format "%s\t%s\t%.3f" $scene [get_full_name [$path_end pin]] [ps [$path_end slack]]]
    }
  }
  close $stream
  file rename -force $estimate_file.part $estimate_file
  puts "HOLD: wrote $estimate_file"
  puts "CHECK PASS estimate: endpoint slacks written"
  exit 0
}

# Sort the instances
# A hold-fix cell is an inserted hold<N> cell or any hold buffer (HB*), as
# in the hold-fix area check. Blocks are hardened partitions or SRAMs.
set micron [$block getDbUnitsPerMicron]
set partition_master [expr {[info exists block_master] ? $block_master : ""}]
set macro_masters [dict create]
set hold_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
    continue
  }
  set inserted [regexp {^hold\d+$} [$inst getName]]
  if {!$inserted && ![string match HB* [$master getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    stop "hold cell [$inst getName] has no output pin"
  }
  set pin [sta::find_pin [$output getName]]
  set name [get_full_name [get_property $pin instance]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict set hold_cells $name [dict create pin $pin area $area inserted $inserted master [$master getName]]
}
puts "HOLD: [dict size $hold_cells] hold-fix cells"

# Return the kind of a path's start or end pin
# A pin on a hardened partition or an SRAM is named by its block, every
# other instance pin is a register's.
proc pin_kind {pin} {
  global macro_masters partition_master kind_cache
  if {[get_property $pin is_port]} {
    return port
  }
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  if {![info exists kind_cache($name)]} {
    set cell [get_property $instance ref_name]
    if {$cell eq $partition_master} {
      set kind_cache($name) partition
    } elseif {[dict exists $macro_masters $cell]} {
      set kind_cache($name) sram
    } else {
      set kind_cache($name) register
    }
  }
  set kind $kind_cache($name)
  if {$kind eq "register" && [string match */SI [get_full_name $pin]]} {
    return scan_input
  }
  return $kind
}

# Path classes, in the order of the tables
# A path into an SRAM is an SRAM input and one out of an SRAM an SRAM
# output, whatever its other end. Any other path into an SI pin is a scan
# shift path, also where a partition's scan output drives it.
set classes {
  top_to_partition    "top registers to partition pins"
  partition_to_top    "partition pins to top registers"
  port_to_partition   "port to partition pin"
  port_to_register    "port to register"
  register_to_port    "register to port"
  sram_input          "SRAM inputs"
  sram_output         "SRAM outputs"
  scan_shift          "scan shift (to an SI pin)"
  register_to_register "register to register"
  other               "other"
  untimed             "no timed hold path"
}

proc path_class {start end} {
  set from [pin_kind $start]
  set to [pin_kind $end]
  if {$to eq "sram"} {
    return sram_input
  }
  if {$from eq "sram"} {
    return sram_output
  }
  if {$to eq "scan_input"} {
    return scan_shift
  }
  switch -- "$from $to" {
    "register partition" { return top_to_partition }
    "partition register" { return partition_to_top }
    "port partition"     { return port_to_partition }
    "port register"      { return port_to_register }
    "register port"      { return register_to_port }
    "register register"  { return register_to_register }
  }
  return other
}

# Return the clock branch of a path's start or end pin
# A register's branch is the clock gate that its clock pin reaches back to
# through buffers and inverters, or ungated where the walk ends elsewhere.
proc clock_pin_branch {inst} {
  global branch_cache
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
    return unclocked
  }
  set net [$clock_iterm getNet]
  set walked {}
  set branch ungated
  while {1} {
    if {[info exists branch_cache([$net getName])]} {
      set branch $branch_cache([$net getName])
      break
    }
    lappend walked [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [[$driver getInst] getName]
      break
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} break
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  foreach name $walked {
    set branch_cache($name) $branch
  }
  return $branch
}

proc pin_branch {pin} {
  set kind [pin_kind $pin]
  if {$kind ni {register scan_input}} {
    return $kind
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  return [clock_pin_branch $inst]
}

# Return the pair of clock branches of a path, as a row of the branch table
proc branch_pair {launch capture} {
  foreach side {launch capture} {
    set value [set $side]
    if {$value in {port partition sram unclocked}} {
      return [expr {$side eq "launch" ? "from a $value" : "to a $value"}]
    }
  }
  if {$launch eq "ungated" && $capture eq "ungated"} {
    return "ungated to ungated"
  } elseif {$launch eq "ungated"} {
    return "ungated to gated"
  } elseif {$capture eq "ungated"} {
    return "gated to ungated"
  } elseif {$launch eq $capture} {
    return "within one gate"
  }
  return "gate to another gate"
}

# Return slack, class, start, end and the hold cells of a path, then the
# clock branches of its ends and how much later its capture clock comes
# Each hold cell on the path comes with its own delay there, the arrival at
# its output less the arrival at the input before it.
set path_faults 0
proc path_facts {path_end} {
  global hold_cells
  set points [$path_end points]
  set cells {}
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set arrival [ps [$point arrival]]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set name [get_full_name [get_property $pin instance]]
      if {[dict exists $hold_cells $name]} {
        if {$previous eq ""} {
          return [list error "hold cell $name starts its path"]
        }
        lappend cells $name [expr {$arrival - $previous}]
      }
    }
    set previous $arrival
  }
  set start [$path_end startpoint]
  set end [$path_end pin]
  set skew [expr {[get_property $start is_port] ? "" : -[ps [$path_end clk_skew]]}]
  return [list [ps [$path_end slack]] [path_class $start $end] [get_full_name $start] [get_full_name $end] $cells \
    [pin_branch $start] [pin_branch $end] $skew]
}

# Time the worst hold path through every hold cell in every scene
# A cell is needed alone where that slack is below its own delay, and with
# its chain where it is below the summed delay of every hold cell on the
# path. Both ignore the load that a removal moves onto the driver. Scan
# paths have the same check in every mode, so every scene within the tie
# of the worst one is kept with the cell.
set tie 0.1
set start_time [clock seconds]
set index 0
set untimed_count 0
dict for {name cell} $hold_cells {
  incr index
  if {$index % 1000 == 0} {
    puts "FLOW hold_paths: $index of [dict size $hold_cells] hold cells after [expr {[clock seconds] - $start_time}] s"
  }
  set worst {}
  set scene_slacks {}
  foreach scene $scene_list {
    set ends [find_timing_paths -through [dict get $cell pin] -path_delay min -scene $scene -group_path_count 1 \
      -sort_by_slack]
    if {[llength $ends] == 0} continue
    set facts [path_facts [lindex $ends 0]]
    if {[lindex $facts 0] eq "error"} {
      incr path_faults
      if {$path_faults <= 5} {
        puts "HOLD: [lindex $facts 1]"
      }
      continue
    }
    lassign $facts slack class start end cells launch_branch capture_branch skew
    if {![dict exists $cells $name]} {
      incr path_faults
      if {$path_faults <= 5} {
        puts "HOLD: the worst path through $name in $scene misses the cell"
      }
      continue
    }
    dict set scene_slacks $scene $slack
    if {[dict get $cell inserted] && $scene in {slow fast}} {
      lappend own_delays($scene) [dict get $cells $name]
    }
    if {[llength $worst] == 0 || $slack < [dict get $worst slack]} {
      set chain [tcl::mathop::+ 0.0 {*}[dict values $cells]]
      set worst [dict create slack $slack scene $scene class $class start $start end $end \
        launch $launch_branch capture $capture_branch skew $skew \
        own [dict get $cells $name] chain $chain count [dict size $cells]]
    }
  }
  if {[llength $worst] == 0} {
    incr untimed_count
    set worst [dict create slack {} scene untimed scenes untimed class untimed start {} end {} own {} chain {} \
      launch {} capture {} skew {} \
      count {}]
  } else {
    dict set worst scenes [dict keys [dict filter $scene_slacks script {scene slack} \
      {expr {$slack <= [dict get $worst slack] + $tie}}]]
  }
  dict set hold_cells $name worst $worst
}
puts "FLOW hold_paths: hold cells timed in [expr {[clock seconds] - $start_time}] s"
result path_walk [expr {$path_faults == 0}] "$path_faults worst paths through hold cells not followed"
if {$failures > 0} {
  puts "CHECK: $failures failed"
  exit 1
}

# Keep the worst hold path to every endpoint at FF
# An endpoint's class is that of its worst path over the three modes.
set endpoint_worst [dict create]
foreach scene $fast_scenes {
  set ends [endpoint_paths $scene]
  if {[llength $ends] == 0} {
    stop "no hold endpoints in scene $scene"
  }
  set rank 0
  foreach path_end $ends {
    set end [get_full_name [$path_end pin]]
    set slack [ps [$path_end slack]]
    set class [path_class [$path_end startpoint] [$path_end pin]]
    dict set endpoint_slack $scene $end [list $slack $class]
    if {$rank < 10} {
      lappend top_paths($scene) [path_facts $path_end]
    }
    incr rank
    if {![dict exists $endpoint_worst $end] || $slack < [lindex [dict get $endpoint_worst $end] 0]} {
      dict set endpoint_worst $end [list $slack $class $scene]
    }
  }
  puts "FLOW hold_paths: [dict get $scene_label $scene], [llength $ends] endpoints"
}

# Write every hold cell's path
set stream [open $report_dir/${flow_level}_cells.tsv w]
puts $stream "cell\tmaster\tinserted\tarea_um2\tclass\tscenes\tslack_ps\town_ps\tchain_ps\tstart\tend\tlaunch_branch\tcapture_branch\tcapture_late_ps"
dict for {name cell} $hold_cells {
  set worst [dict get $cell worst]
  puts $stream [join [list $name [dict get $cell master] [dict get $cell inserted] [format %.4f [dict get $cell area]] \
    [dict get $worst class] [join [dict get $worst scenes] ,] [dict get $worst slack] [dict get $worst own] \
    [dict get $worst chain] [dict get $worst start] [dict get $worst end] [dict get $worst launch] \
    [dict get $worst capture] [dict get $worst skew]] \t]
}
close $stream

# Sum the cells by class and by the scene of their worst path
foreach {class label} $classes {
  foreach field {cells inserted other area alone chain chain_area endpoints} {
    set total($class,$field) 0
  }
  set total($class,worst) {}
}
foreach field {cells inserted other area alone chain chain_area endpoints} {
  set total(all,$field) 0
}
set total(all,worst) {}
dict for {name cell} $hold_cells {
  set worst [dict get $cell worst]
  set class [dict get $worst class]
  set area [dict get $cell area]
  foreach key [list $class all] {
    incr total($key,cells)
    incr total($key,[expr {[dict get $cell inserted] ? "inserted" : "other"}])
    set total($key,area) [expr {$total($key,area) + $area}]
    foreach scene [dict get $worst scenes] {
      if {![info exists by_scene($key,$scene)]} {
        set by_scene($key,$scene) 0
      }
      incr by_scene($key,$scene)
    }
  }
  if {$class eq "untimed"} continue
  set slack [dict get $worst slack]
  foreach key [list $class all] {
    if {$slack < [dict get $worst own]} {
      incr total($key,alone)
    }
    if {$slack < [dict get $worst chain]} {
      incr total($key,chain)
      set total($key,chain_area) [expr {$total($key,chain_area) + $area}]
    }
  }
}
dict for {end facts} $endpoint_worst {
  lassign $facts slack class scene
  foreach key [list $class all] {
    incr total($key,endpoints)
    if {$total($key,worst) eq "" || $slack < $total($key,worst)} {
      set total($key,worst) $slack
    }
  }
}

proc slack_text {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Table by class
puts "HOLD:"
puts "HOLD: Hold-fix cells by the class of their worst hold path (inserted hold<N> cells and other HB cells)"
puts [format "HOLD: %-30s %6s %6s %6s %8s %6s %6s %8s %9s %9s" Class Cells Insert Other um2 Alone Chain \
  "Chain um2" Endpoints "FF worst"]
foreach {class label} [concat $classes {all "all classes"}] {
  puts [format "HOLD: %-30s %6d %6d %6d %8.1f %6d %6d %8.1f %9d %9s" $label $total($class,cells) \
    $total($class,inserted) $total($class,other) $total($class,area) $total($class,alone) $total($class,chain) \
    $total($class,chain_area) $total($class,endpoints) [slack_text $total($class,worst)]]
}
puts "HOLD: Alone and Chain count the cells needed in the scene of their worst path. Endpoints are the hold"
puts "HOLD: endpoints whose worst path at FF over the three modes is of the class, FF worst its slack in ps."

# Table by class and scene
puts "HOLD:"
puts "HOLD: Hold-fix cells by class and the mode and corner of their worst hold path, a cell counted in"
puts "HOLD: every scene within $tie ps of its worst"
set header [format "HOLD: %-30s" Class]
foreach scene $scene_list {
  append header [format " %11s" [dict get $scene_label $scene]]
}
puts $header
foreach {class label} [concat $classes {all "all classes"}] {
  set line [format "HOLD: %-30s" $label]
  foreach scene $scene_list {
    set count [expr {[info exists by_scene($class,$scene)] ? $by_scene($class,$scene) : 0}]
    append line [format " %11d" $count]
  }
  puts $line
}

# Compare the global-route estimate with extraction
# The endpoints are the worst ones at FF in each mode by extracted slack.
set compare_count [expr {[info exists ::env(HOLD_PATHS_COMPARE)] ? $::env(HOLD_PATHS_COMPARE) : 300}]
if {![file exists $estimate_file]} {
  stop "no estimated slacks in $estimate_file, run the estimate role first"
}
set stream [open $estimate_file]
set header [gets $stream]
if {$header ne "scene\tendpoint\tslack_ps"} {
  stop "$estimate_file starts with '$header', not its header"
}
set estimate_faults 0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3 || [lindex $fields 0] ni $fast_scenes || ![string is double -strict [lindex $fields 2]]} {
    incr estimate_faults
    if {$estimate_faults <= 5} {
      puts "HOLD: unparsed estimate line '$line'"
    }
    continue
  }
  dict set estimate [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]
}
close $stream
result estimate_parse [expr {$estimate_faults == 0}] "$estimate_faults lines of $estimate_file not understood"

set missing 0
foreach {class label} [concat $classes {all "all classes"}] {
  set differences($class) {}
}
foreach scene $fast_scenes {
  set rank 0
  dict for {end facts} [dict get $endpoint_slack $scene] {
    if {[incr rank] > $compare_count} break
    lassign $facts slack class
    if {![dict exists $estimate $scene $end]} {
      incr missing
      if {$missing <= 5} {
        puts "HOLD: no estimated slack of $end in $scene"
      }
      continue
    }
    set difference [expr {[dict get $estimate $scene $end] - $slack}]
    lappend differences($class) $difference
    lappend differences(all) $difference
  }
}
result estimate_match [expr {$missing == 0}] "$missing of the compared endpoints have no estimated slack"

proc difference_row {label values} {
  if {[llength $values] == 0} return
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "HOLD: %-30s %9d %8.1f %8.1f %8.1f" $label [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

puts "HOLD:"
puts "HOLD: Estimated less extracted hold slack, worst $compare_count endpoints at FF in each mode, ps"
puts [format "HOLD: %-30s %9s %8s %8s %8s" Class Endpoints Mean Lowest Highest]
foreach {class label} [concat $classes {all "all classes"}] {
  difference_row $label $differences($class)
}

# Compare the worst endpoints of each class as well
set class_count [expr {[info exists ::env(HOLD_PATHS_CLASS_COMPARE)] ? $::env(HOLD_PATHS_CLASS_COMPARE) : 50}]
set missing 0
foreach {class label} $classes {
  set class_differences($class) {}
}
foreach entry [lsort -real -index 1 [lmap {end facts} $endpoint_worst {list $end {*}$facts}]] {
  lassign $entry end slack class scene
  if {[llength $class_differences($class)] >= $class_count} continue
  if {![dict exists $estimate $scene $end]} {
    incr missing
    if {$missing <= 5} {
      puts "HOLD: no estimated slack of $end in $scene"
    }
    continue
  }
  lappend class_differences($class) [expr {[dict get $estimate $scene $end] - $slack}]
}
result estimate_match_classes [expr {$missing == 0}] "$missing of the compared endpoints have no estimated slack"
puts "HOLD:"
puts "HOLD: Estimated less extracted hold slack, worst $class_count endpoints of each class at FF, ps"
puts [format "HOLD: %-30s %9s %8s %8s %8s" Class Endpoints Mean Lowest Highest]
foreach {class label} $classes {
  difference_row $label $class_differences($class)
}
puts "HOLD: A positive difference is an estimate more hopeful than extraction."

# List the worst hold paths at FF
set previous {}
foreach scene $fast_scenes {
  puts "HOLD:"
  set ends [lmap facts $top_paths($scene) {lrange $facts 0 3}]
  if {$ends eq $previous} {
    puts "HOLD: Worst hold paths, [dict get $scene_label $scene], the same as the mode above"
    continue
  }
  set previous $ends
  puts "HOLD: Worst hold paths, [dict get $scene_label $scene]"
  foreach facts $top_paths($scene) {
    if {[lindex $facts 0] eq "error"} {
      stop "worst path at [dict get $scene_label $scene] not followed: [lindex $facts 1]"
    }
    lassign $facts slack class start end cells
    set names [dict keys $cells]
    puts [format "HOLD: %7.1f ps  %-20s %s -> %s" $slack $class $start $end]
    puts [format "HOLD:            %d hold cells%s" [llength $names] \
      [expr {[llength $names] ? " ([join [lrange $names 0 5] {, }][expr {[llength $names] > 6 ? ", ..." : ""}])" : ""}]]
  }
}

# List the worst paths that carry hold cells at FF
set ranked {}
dict for {name cell} $hold_cells {
  set worst [dict get $cell worst]
  if {[dict get $worst scene] ni $fast_scenes} continue
  lappend ranked [list [dict get $worst slack] $name]
}
puts "HOLD:"
puts "HOLD: Worst hold paths with hold cells, FF, one for each endpoint"
set listed [dict create]
foreach entry [lsort -real -index 0 $ranked] {
  set worst [dict get $hold_cells [lindex $entry 1] worst]
  set end [dict get $worst end]
  if {[dict exists $listed $end]} continue
  dict set listed $end 1
  puts [format "HOLD: %7.1f ps  %-20s %s -> %s" [dict get $worst slack] [dict get $worst class] \
    [dict get $worst start] $end]
  puts [format "HOLD:            %d hold cells, %.1f ps in all, modes %s" [dict get $worst count] \
    [dict get $worst chain] [join [lmap scene [dict get $worst scenes] {lindex [dict get $scene_label $scene] 0}] ,]]
  if {[dict size $listed] >= 10} break
}

# Weigh a later clock at the top's registers
# Delaying the top's tree moves the top's registers and SRAMs together.
# Paths that a partition captures from them gain the delay, and paths that
# it launches into them, scan inputs included, lose it. Each endpoint that
# falls under hold is priced at the median delay of an inserted hold cell
# at that corner. The delay at FF is smaller than at SS, in about the ratio
# of the two levels' clock arrival gaps at those corners.
if {$partition_master ne ""} {
  set shift(slow) [expr {[info exists ::env(HOLD_PATHS_SHIFT_SS)] ? $::env(HOLD_PATHS_SHIFT_SS) : 30.0}]
  set shift(fast) [expr {[info exists ::env(HOLD_PATHS_SHIFT_FF)] ? $::env(HOLD_PATHS_SHIFT_FF) : 19.0}]
  set partition_inputs {}
  set partition_outputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[get_property $pin direction] eq "input"} {
        lappend partition_inputs $pin
      } else {
        lappend partition_outputs $pin
      }
    }
  }
  foreach corner {slow fast} {
    if {![info exists own_delays($corner)]} {
      stop "no inserted hold cell timed at the $corner corner to price new hold cells"
    }
    set values [lsort -real $own_delays($corner)]
    set hold_delay($corner) [lindex $values [expr {[llength $values] / 2}]]
  }
  puts "HOLD:"
  puts [format "HOLD: Boundary of the partitions, and a top clock %.0f ps later at SS and %.0f ps at FF" \
    $shift(slow) $shift(fast)]
  puts [format "HOLD: %-32s %-11s %9s %8s %8s %8s %7s %7s %7s" Direction Mode Endpoints Worst Bare Below Cells Spare New]
  set failing [dict create]
  set spare [dict create]
  foreach {direction label sign kept} {
    into "top to partition pins" 1 {top_to_partition sram_output}
    out "partition pins to top" -1 {partition_to_top scan_shift sram_input}
  } {
    foreach scene $scene_list {
      set corner [expr {$scene in $fast_scenes ? "fast" : "slow"}]
      if {$direction eq "into"} {
        set ends [find_timing_paths -to $partition_inputs -path_delay min -scene $scene \
          -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
      } else {
        set ends [find_timing_paths -through $partition_outputs -path_delay min -scene $scene \
          -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
      }
      set count 0
      set worst {}
      set bare {}
      set below 0
      set cells_on 0
      set spare_here 0
      set new_here 0
      foreach path_end $ends {
        set facts [path_facts $path_end]
        if {[lindex $facts 0] eq "error"} {
          stop "boundary path not followed: [lindex $facts 1]"
        }
        lassign $facts slack class start end cells
        if {$class ni $kept} continue
        incr count
        set chain [tcl::mathop::+ 0.0 {*}[dict values $cells]]
        incr cells_on [dict size $cells]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$bare eq "" || $slack - $chain < $bare} {
          set bare [expr {$slack - $chain}]
        }
        if {$slack < $shift($corner)} {
          incr below
        }
        set moved [expr {$slack + $sign * $shift($corner)}]
        if {$sign > 0 && $slack < $chain && $moved >= $chain} {
          foreach name [dict keys $cells] {
            incr spare_here
            dict set spare $name 1
          }
        }
        if {$sign < 0 && $moved < 0} {
          set cost [expr {int(ceil(-$moved / $hold_delay($corner)))}]
          incr new_here $cost
          if {![dict exists $failing $end] || [dict get $failing $end] < $cost} {
            dict set failing $end $cost
          }
        }
      }
      puts [format "HOLD: %-32s %-11s %9d %8s %8s %8d %7d %7d %7d" $label \
        [dict get $scene_label $scene] $count [slack_text $worst] [slack_text $bare] $below $cells_on \
        $spare_here $new_here]
    }
  }
  puts "HOLD: The top side is its registers and SRAMs. Worst is the hold slack in ps and Bare that slack"
  puts "HOLD: less the delay of the hold cells on the path."
  puts "HOLD: Below counts endpoints under the delay, Cells the hold cells on their worst paths. Spare counts"
  puts "HOLD: the cells that the later clock frees, New the hold cells that it calls for."
  puts [format "HOLD: Median inserted hold cell delay %.1f ps at SS, %.1f ps at FF." $hold_delay(slow) $hold_delay(fast)]
  puts [format "HOLD: With the top's clock later, %d hold cells into the partitions become spare, and %d" \
    [dict size $spare] [dict size $failing]]
  puts [format "HOLD: endpoints fed by the partitions fall under hold in some mode and corner, about %d new hold cells." \
    [tcl::mathop::+ 0 {*}[dict values $failing]]]
}

# Table by class and clock branches
# The capture clock's lead over the launch clock is the arrival difference
# that the path's hold cells make up, CRPR included.
set pair_order {"ungated to ungated" "ungated to gated" "gated to ungated" "within one gate" "gate to another gate"
  "from a port" "from a partition" "to a partition" "from a sram" "to a sram" "from a unclocked" "to a unclocked"}
set pair_rows [dict create]
set gate_cells [dict create]
dict for {name cell} $hold_cells {
  set worst [dict get $cell worst]
  set class [dict get $worst class]
  if {$class eq "untimed"} continue
  set pair [branch_pair [dict get $worst launch] [dict get $worst capture]]
  if {$pair ni $pair_order} {
    stop "hold cell $name has an unknown branch pair $pair"
  }
  set key [list $class $pair [dict get $worst scene]]
  dict lappend pair_rows $key [dict get $worst skew]
  foreach side {launch capture} {
    set branch [dict get $worst $side]
    if {$branch ni {ungated port partition sram unclocked}} {
      dict lappend gate_cells $branch $side
    }
  }
}
puts "HOLD:"
puts "HOLD: Hold-fix cells by class, clock branches and the scene of their worst hold path"
puts [format "HOLD: %-30s %-22s %-11s %6s %12s" Class Branches Scene Cells "Capture late"]
foreach {class label} $classes {
  foreach pair $pair_order {
    foreach scene $scene_list {
      set key [list $class $pair $scene]
      if {![dict exists $pair_rows $key]} continue
      set skews [lsearch -all -inline -not -exact [dict get $pair_rows $key] {}]
      set late [expr {[llength $skews] ? [format %.1f [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]] : "-"}]
      puts [format "HOLD: %-30s %-22s %-11s %6d %12s" $label $pair [dict get $scene_label $scene] \
        [llength [dict get $pair_rows $key]] $late]
    }
  }
}
puts "HOLD: Capture late is the mean of how much later the capture clock reaches its register than the"
puts "HOLD: launch clock reaches its own, in ps, CRPR included; a port's launch has no clock pin."
puts "HOLD:"
puts "HOLD: Clock gates at either end of the most hold-fix cells' worst paths"
puts [format "HOLD: %-60s %7s %7s" Gate Launch Capture]
set ranked [lsort -integer -decreasing -index 1 [lmap {gate sides} $gate_cells {list $gate [llength $sides] $sides}]]
foreach row [lrange $ranked 0 14] {
  lassign $row gate count sides
  puts [format "HOLD: %-60s %7d %7d" $gate [llength [lsearch -all $sides launch]] \
    [llength [lsearch -all $sides capture]]]
}
puts "HOLD: [dict size $gate_cells] clock gates are at an end of some hold-fix cell's worst path"

puts "HOLD:"
puts "HOLD: cell list in $report_dir/${flow_level}_cells.tsv"
puts "CHECK: $failures failed"
if {$failures > 0} {
  exit 1
}
