# Scan check, sourced by check_layout.tcl

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Cells that pass a scan or clock signal unchanged or inverted
proc scan_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# Clock ports that reach a clock pin
proc scan_clock_ports {net depth} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  set driver [scan_driver $net]
  if {$driver eq "" || $depth > 32} {
    return $ports
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set inputs [list [$inst findITerm CLK]]
  } elseif {[$master isSequential] || [$master isBlock]} {
    set inputs {}
  } else {
    set inputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  }
  foreach iterm $inputs {
    if {[$iterm getNet] ne "NULL"} {
      lappend ports {*}[scan_clock_ports [$iterm getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $ports]
}

# Next scan input or scan port behind a net, through repeaters
proc scan_next {net inversions} {
  set found {}
  global scan_out_port
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match $scan_out_port\\\[* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop [$inst getName] $inversions]
    } elseif {[scan_repeater [$inst getMaster]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set step [string match INV* [[$inst getMaster] getName]]
        lappend found {*}[scan_next [$output getNet] [expr {$inversions + $step}]]
      }
    }
  }
  return $found
}

# Sort the registers
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$inst findITerm SI] ne "NULL"} {
    lappend scan_flops [$inst getName]
  } elseif {[$inst findITerm SETN] eq "NULL" && [$inst findITerm RESETN] eq "NULL"} {
    lappend plain_flops [$inst getName]
  }
}
result scan_swap [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] plain flops without scan [join [lrange $plain_flops 0 5] {, }]"

set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  # Before stitching every scan input waits on the tie
  set tied 0
  foreach iterm [$tie_net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI SE}} {
      incr tied
    }
  }
  result scan_tied [expr {$tied == 2 * [llength $scan_flops]}] "$tied of [expr {2 * [llength $scan_flops]}] SI and SE pins tied low before stitching"
} else {
  # Trace each chain from its scan input to its scan output
  set clock_ports [lsort -unique [lmap chain $scan_chains {dict get $chain domain}]]
  set visited [dict create]
  foreach chain $scan_chains {
    set index [dict get $chain chain]
    set domain [dict get $chain domain]
    set bterm [$block findBTerm $scan_in_port\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      result scan_chain/$index 0 "no $scan_in_port\[$index\] port"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set domains {}
    set last ""
    set fault ""
    while {1} {
      set next [scan_next $net 0]
      if {[llength $next] != 1} {
        set fault "[llength $next] scan successors after [expr {$last eq "" ? "the scan input" : $last}]"
        break
      }
      lassign [lindex $next 0] kind name steps
      incr inversions $steps
      if {$kind eq "port"} {
        if {$name ne "$scan_out_port\[$index\]"} {
          set fault "ends on $name"
        }
        break
      }
      if {[dict exists $visited $name]} {
        set fault "$name is in two chains or a loop"
        break
      }
      dict set visited $name $index
      set inst [$block findInst $name]
      set sources [lsearch -all -inline -regexp [scan_clock_ports [[$inst findITerm CLK] getNet] 0] [join $clock_ports |]]
      if {[llength $sources] > 1} {
        set sources [lsearch -all -inline -not -exact $sources $test_clock]
      }
      lappend domains {*}$sources
      incr length
      incr inversions
      set last $name
      set net [[$inst findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    if {$fault eq "" && $domains ne [list $domain]} {
      set fault "clocked by {$domains}, planned $domain"
    }
    if {$fault eq "" && [string match $sync_first_stage $last]} {
      set fault "ends on the synchronizer stage $last"
    }
    result scan_chain/$index [expr {$fault eq "" && $length > 0}] \
      "$length flops in $domain, [expr {$inversions % 2 ? "inverting" : "non-inverting"}], last $last $fault"
  }
  set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
  result scan_chains [expr {$unchained == 0}] "[dict size $visited] flops in [llength $scan_chains] chains, $unchained outside every chain"

  # Scan enable reaches every SE pin unchanged
  # Repair builds the enable tree from buffers, hold buffers (HB) and pairs
  # of inverters, so an even count of inverters passes the enable unchanged.
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set off_enable 0
  set inverted 0
  foreach name $scan_flops {
    set net [[[$block findInst $name] findITerm SE] getNet]
    set inversions 0
    while {$net ne "NULL" && $net ne $enable_net} {
      set driver [scan_driver $net]
      set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {![regexp {^(BUF|HB|INV)} $master]} {
        set net "NULL"
        break
      }
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      incr off_enable
    } elseif {$inversions % 2} {
      incr inverted
    }
  }
  result scan_enable [expr {$off_enable == 0 && $inverted == 0}] \
    "$off_enable SE pins not driven from $scan_enable_port, $inverted driven through an odd count of inverters"
}
