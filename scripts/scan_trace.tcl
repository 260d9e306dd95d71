# Scan chain trace of a routed level

source [file dirname [info script]]/../flow/settings.tcl
set stage_input final/final
set database $flow_build/$stage_input.odb
set trace_file $::env(SCAN_TRACE)
if {![file exists $database]} {
  puts "TRACE-ERROR: $database is missing"
  exit 1
}

# Load every mode, so that each flop's clocks come from the constraints
set clock_tree_built 1
source [file dirname [info script]]/../flow/load_corners.tcl
set block [ord::get_db_block]
puts "TRACE: $flow_level from $database"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan successors of a net, through buffers, hold buffers and inverters
# Each is {kind name pin inversions}: a scan flop, a lockup latch, a hardened
# block's scan input or a scan output port. Other loads are functional.
proc scan_successors {net inversions} {
  global scan_in_port scan_out_port
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp "^$scan_out_port\\\[\\d+\\\]\$" [$bterm getName]]} {
      lappend found [list port [$bterm getName] "" $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp "^$scan_in_port\\\[\\d+\\\]\$" $pin]} {
        lappend found [list block [$inst getName] $pin $inversions]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list flop [$inst getName] $pin $inversions]
    } elseif {$pin eq "D" && [regexp {^(DHL|DLL)} [$master getName]]} {
      lappend found [list latch [$inst getName] $pin $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set step [string match INV* [$master getName]]
        lappend found {*}[scan_successors [$output getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return $found
}

# Port behind a net through buffers and inverters, with the inversions on the way
proc repeated_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} break
    incr inversions [string match INV* [$master getName]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list - 0]
}

# Inversions on every path from a clock net back to one port
# Clock gates pass their CLK input and the AO22 test muxes pass either
# input unchanged. Any other cell on such a path is named, so that the
# description refuses a clock whose sense it cannot tell.
proc clock_parities {net port depth} {
  global parity_cache
  set key "$port [$net getName]"
  if {[info exists parity_cache($key)]} {
    return $parity_cache($key)
  }
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      lappend result 0
    }
  }
  set driver [net_driver $net]
  if {$driver ne "" && $depth < 64} {
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      set inputs {}
    } else {
      set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : ""}}] {}]
    }
    set step [string match INV* $name]
    set known [regexp {^(BUF|HB|INV|ICG|AO22)} $name]
    foreach iterm $inputs {
      foreach parity [clock_parities [$iterm getNet] $port [expr {$depth + 1}]] {
        if {![string is integer $parity]} {
          lappend result $parity
        } elseif {$known} {
          lappend result [expr {($parity + $step) % 2}]
        } else {
          lappend result "cell:$name"
        }
      }
    }
  }
  set parity_cache($key) [lsort -unique $result]
  return $parity_cache($key)
}

# Trace every chain from its scan input port
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$scan_in_port\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
    lappend chain_ports [list $index $bterm]
  }
}
set chain_ports [lsort -integer -index 0 $chain_ports]
set trace [open $trace_file.part w]
puts $trace "level\t$flow_level"
puts $trace "database\t[file normalize $database]"
set visited [dict create]
set elements {}
set chain_blocks {}
set faults 0
foreach entry $chain_ports {
  lassign $entry index bterm
  puts $trace "chain\t$index\t[$bterm getName]"
  set net [$bterm getNet]
  set inversions 0
  set position 0
  set last "the scan input"
  while {1} {
    set next [expr {$net eq "NULL" ? {} : [scan_successors $net 0]}]
    if {[llength $next] != 1} {
      puts $trace "fault\t$index\t[llength $next] scan successors after $last"
      incr faults
      break
    }
    lassign [lindex $next 0] kind name pin steps
    incr inversions $steps
    if {$kind eq "port"} {
      puts $trace "end\t$index\t$name\t$inversions"
      break
    }
    set key [expr {$kind eq "block" ? "$name/$pin" : $name}]
    if {[dict exists $visited $key]} {
      puts $trace "fault\t$index\t$key is in two chains or closes a loop"
      incr faults
      break
    }
    dict set visited $key $index
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    incr position
    if {$kind eq "block"} {
      regexp {\[(\d+)\]} $pin -> block_chain
      set output [$inst findITerm "$scan_out_port\[$block_chain\]"]
      lappend chain_blocks $name
      puts $trace "block\t$index\t$position\t$name\t$master\t$pin\t$scan_out_port\[$block_chain\]\t$inversions"
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    } elseif {$kind eq "latch"} {
      lappend elements [list $index $position $name $master $inversions latch]
      set net [[$inst findITerm Q] getNet]
    } else {
      lappend elements [list $index $position $name $master $inversions flop]
      incr inversions
      set net [[$inst findITerm QN] getNet]
    }
    set last $name
  }
}

# Count the scan flops in no chain
set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} continue
  incr scan_flops
  if {![dict exists $visited [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
puts $trace "flops\t$scan_flops\t[llength $unchained]\t[join [lrange $unchained 0 4] { }]"

# Clock source ports of a pin in each mode
set modes [concat func $test_modes]
if {"shift" ni $modes} {
  puts "TRACE-ERROR: no shift mode among $modes"
  exit 1
}
proc clock_ports {pin_name} {
  global clock_port_cache
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return "?"
  }
  set ports {}
  foreach clock [get_property $pin clocks] {
    set clock_name [get_full_name $clock]
    if {![info exists clock_port_cache($clock_name)]} {
      set clock_port_cache($clock_name) [lmap source [get_property $clock sources] {get_full_name $source}]
    }
    lappend ports {*}$clock_port_cache($clock_name)
  }
  return [join [lsort -unique $ports] ,]
}
foreach mode $modes {
  set_mode $mode
  array unset clock_port_cache
  foreach element $elements {
    set clocks($mode,[lindex $element 2]) [clock_ports "[lindex $element 2]/CLK"]
  }
}
set_mode func
puts "TRACE: clocks read in modes $modes"

# Write each flop and latch with its clocks, clock sense and scan enable
foreach element $elements {
  lassign $element index position name master inversions kind
  set inst [$block findInst $name]
  set shift_clock $clocks(shift,$name)
  set clock_net [[$inst findITerm CLK] getNet]
  set parity [expr {$clock_net eq "NULL" || [llength [split $shift_clock ,]] != 1 ? "?" \
    : [join [clock_parities $clock_net $shift_clock 0] ,]}]
  set enable [expr {$kind eq "flop" ? [repeated_port [[$inst findITerm SE] getNet]] : {- 0}}]
  puts $trace [join [list $kind $index $position $name $master $inversions \
    {*}[lmap mode $modes {expr {$clocks($mode,$name) eq "" ? "-" : $clocks($mode,$name)}}] $parity {*}$enable] \t]
}

# Write the inputs of the blocks that the chains pass through
foreach name [lsort -unique $chain_blocks] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_name "$name/[[$iterm getMTerm] getName]"
    set pin_clocks {}
    foreach mode $modes {
      set_mode $mode
      lappend pin_clocks [clock_ports $pin_name]
    }
    set_mode func
    set shift_clock [lindex $pin_clocks [lsearch $modes shift]]
    set parity [expr {[llength [split $shift_clock ,]] != 1 ? "-" \
      : [join [clock_parities [$iterm getNet] $shift_clock 0] ,]}]
    puts $trace [join [list pin $name [[$iterm getMTerm] getName] \
      {*}[lmap ports $pin_clocks {expr {$ports eq "" ? "-" : $ports}}] $parity {*}[repeated_port [$iterm getNet]]] \t]
  }
}
close $trace
file rename -force $trace_file.part $trace_file
puts "TRACE: [dict size $visited] elements in [llength $chain_ports] chains, $faults faults, wrote $trace_file"
