# Scan flop swap

source [file dirname [info script]]/settings.tcl
read_db $flow_build/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Tie the new scan inputs low until the chains are stitched
set tie_master [$db findMaster $tie_low_cell]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie_inst findITerm [[$tie_master findMTerm L] getName]] connect $tie_net

# Swap each plain flop for its scan twin under the same name
set swapped [dict create]
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regsub {_ASAP7_75t_.*$} [$master getName] {} base
  set suffix [string range [$master getName] [string length $base] end]
  set inverted 0
  if {[dict exists $scan_twins $base]} {
    set twin [dict get $scan_twins $base]
  } elseif {[dict exists $scan_twins_inverted $base]} {
    set twin [dict get $scan_twins_inverted $base]
    set inverted 1
  } else {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $base]} {
      lappend left [$inst getName]
    }
    continue
  }

  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set out_net [[$inst findITerm [expr {$inverted ? "Q" : "QN"}]] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin$suffix] $name]
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm SI] connect $tie_net
  [$scan_inst findITerm SE] connect $tie_net

  # Restore Q of a Q-only flop through an inverter behind QN
  if {$inverted} {
    set inner_net [odb::dbNet_create $block ${name}_qn]
    [$scan_inst findITerm QN] connect $inner_net
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter$suffix] ${name}_q]
    [$inverter findITerm A] connect $inner_net
    if {$out_net ne "NULL"} {
      [$inverter findITerm Y] connect $out_net
    }
  } elseif {$out_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $out_net
  }
  dict incr swapped "$base -> $twin"
}
global_connect

dict for {pair count} $swapped {
  puts "FLOW scan_swap: $count x $pair"
}
puts "FLOW scan_swap: [llength $left] registers left without scan: [join $left {, }]"

write_db $flow_build/scan.odb
write_verilog $flow_build/scan.v
puts "FLOW scan_swap: wrote $flow_build/scan.odb"
