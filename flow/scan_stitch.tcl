# Scan chain stitching by location

source [file dirname [info script]]/settings.tcl
read_db $flow_build/place_global.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the clock ports behind a clock net, through gates, muxes and buffers
proc clock_sources {net depth} {
  global clock_source_cache
  set key [$net getName]
  if {[info exists clock_source_cache($key)]} {
    return $clock_source_cache($key)
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$driver ne "" && $depth < 32} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {![$master isSequential] && ![$master isBlock]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    } else {
      set inputs {}
    }
    foreach iterm $inputs {
      if {[$iterm getNet] ne "NULL"} {
        lappend sources {*}[clock_sources [$iterm getNet] [expr {$depth + 1}]]
      }
    }
  }
  set clock_source_cache($key) [lsort -unique $sources]
  return $clock_source_cache($key)
}

# Sort the flops of one stripe into a U: north on the west half, back south on the east half
proc order_stripe {flops x_lo x_hi band} {
  set middle [expr {($x_lo + $x_hi) / 2.0}]
  set west {}
  set east {}
  foreach flop $flops {
    lassign $flop name x y
    set row [expr {int(floor($y / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $name $row $along]
    } else {
      lappend east [list $name $row $along]
    }
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $west]] {
    lappend order [lindex $item 0]
  }
  foreach item [lsort -integer -decreasing -index 1 [lsort -real -decreasing -index 2 $east]] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Return the clock gate that drives a flop's clock through buffers, or an empty string
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver_inst getName]
    }
    if {![string match BUF* $master]} break
    set net [[$driver_inst findITerm A] getNet]
  }
  return ""
}

# Order a stripe's flops gate by gate
# The registers behind one clock gate share its subtree and clock within a
# few ps of each other, while two subtrees can differ by 20 ps at FF. A chain
# that runs through each gate's registers in one stretch crosses between
# subtrees only once a gate, so shift needs fewer hold cells. The stretches
# follow each other in the order of their centroids along the stripe's U.
proc order_stripe_by_gate {flops x_lo x_hi band} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centroids {}
  dict for {gate members} $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 2}]] / [llength $members]}]
    lappend centroids [list $gate $x $y]
  }
  set order {}
  foreach gate [order_stripe $centroids $x_lo $x_hi $band] {
    set members [dict get $groups $gate]
    set xs [lsort -real [lmap flop $members {lindex $flop 1}]]
    lappend order {*}[order_stripe $members [lindex $xs 0] [lindex $xs end] $band]
  }
  return $order
}

# Collect the scan flops that still wait for a chain
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  puts "FLOW-ERROR scan_stitch: no scan_tie_low net, the swap has not run"
  exit 1
}
set clock_ports {}
foreach chain $scan_chains {
  lappend clock_ports [dict get $chain domain]
}
set clock_ports [lsort -unique $clock_ports]
set domain_flops [dict create]
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SI"} continue
  set inst [$iterm getInst]
  set sources {}
  foreach port [clock_sources [[$inst findITerm CLK] getNet] 0] {
    if {$port in $clock_ports} {
      lappend sources $port
    }
  }
  # The test clock reaches every register through the muxes; the functional clock names the domain
  if {[llength $sources] > 1} {
    set sources [lsearch -all -inline -not -exact $sources $test_clock]
  }
  if {[llength $sources] != 1} {
    puts "FLOW-ERROR scan_stitch: [$inst getName] has clock sources {$sources}"
    exit 1
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops [lindex $sources 0] [list [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [clock_gate_of $inst]]
}

# Split each domain into vertical stripes, one per chain
set chain_order [dict create]
dict for {domain flops} $domain_flops {
  set chains {}
  foreach chain $scan_chains {
    if {[dict get $chain domain] eq $domain} {
      lappend chains [dict get $chain chain]
    }
  }
  if {[llength $chains] == 0} {
    puts "FLOW-ERROR scan_stitch: [llength $flops] flops in domain $domain have no chain"
    exit 1
  }
  set flops [lsort -real -index 1 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]
  foreach chain $chains {
    set stripe [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    set x_lo [lindex $stripe 0 1]
    set x_hi [lindex $stripe end 1]
    if {$scan_order_by_gate} {
      set order [order_stripe_by_gate $stripe $x_lo $x_hi $scan_band]
    } else {
      set order [order_stripe $stripe $x_lo $x_hi $scan_band]
    }

    # Move a synchronizer's first stage away from the chain's end
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [string match $sync_first_stage [lindex $order $index]]} {
      incr index -1
    }
    if {$index < 0} {
      puts "FLOW-ERROR scan_stitch: chain $chain holds only synchronizer first stages"
      exit 1
    }
    set tail [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $tail
    dict set chain_order $chain $order
  }
}

# Stitch scan_in[i], the flops and scan_out[i]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set report [open $flow_build/scan_chains.txt w]
dict for {chain order} $chain_order {
  set previous [[$block findBTerm $scan_in_port\[$chain\]] getNet]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}_scan]
    }
    set previous [$output getNet]
    puts $report "$chain $name"
  }

  # Hand the port from its tie-low cone to the last flop
  set bterm [$block findBTerm $scan_out_port\[$chain\]]
  set net [$bterm getNet]
  set driver [net_driver $net]
  set input ""
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set driver [net_driver $net]
  }
  if {$driver ne "" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    puts "FLOW-ERROR scan_stitch: $scan_out_port\[$chain\] is driven by logic, not a tie cell"
    exit 1
  }
  if {$input ne ""} {
    $input connect $previous
  } else {
    $bterm disconnect
    $bterm connect $previous
  }
  if {$driver ne "" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  set length [llength $order]
  puts [format "FLOW scan_stitch: chain %d, %d flops, first %s, last %s, %s" $chain $length \
    [lindex $order 0] [lindex $order end] [expr {$length % 2 ? "inverting" : "non-inverting"}]]
}
close $report

# Remove the tie once no pin waits on it
if {[$tie_net getITermCount] == 1} {
  odb::dbInst_destroy [$block findInst scan_tie_low]
  odb::dbNet_destroy $tie_net
} else {
  puts "FLOW-ERROR scan_stitch: [expr {[$tie_net getITermCount] - 1}] pins are still tied"
  exit 1
}

write_db $flow_build/stitch.odb
puts "FLOW scan_stitch: wrote $flow_build/stitch.odb"
