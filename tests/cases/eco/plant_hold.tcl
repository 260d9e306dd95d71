# Short scan paths for the ECO test

set stage_input route_detail
set clock_tree_built 1
source [file dirname [info script]]/../../../flow/load_corners.tcl
set plant_count [expr {[info exists ::env(PLANT_COUNT)] ? $::env(PLANT_COUNT) : 4}]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Return the hold buffer that drives a net, or nothing
proc hold_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the input net of a cell
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Pick the scan inputs near a hold miss behind the longest hold buffer chains
with_output_to_variable ends {
  report_checks -scene shift_fast -path_delay min -slack_max 40 -group_path_count 5000 -endpoint_path_count 1 -format end
}
set block [ord::get_db_block]
set candidates {}
foreach line [split $ends \n] {
  if {![regexp {^(\S+)/SI \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)} $line -> name slack]} continue
  set iterm [$block findITerm $name/SI]
  if {$iterm eq "NULL"} continue
  set depth 0
  set net [$iterm getNet]
  while {[set buffer [hold_driver $net]] ne ""} {
    incr depth
    set net [input_net $buffer]
  }
  if {$depth > 0} {
    lappend candidates [list $iterm $depth $slack]
  }
}
set picked {}
foreach candidate [lrange [lsort -integer -decreasing -index 1 $candidates] 0 [expr {$plant_count - 1}]] {
  lassign $candidate iterm depth slack
  lappend picked $iterm
  puts "FLOW plant: [$iterm getName] holds by $slack ps at shift_fast behind $depth hold buffers"
}
if {[llength $picked] < $plant_count} {
  puts "FLOW-ERROR plant: found [llength $picked] scan inputs behind hold buffers, wanted $plant_count"
  exit 1
}

# Take out each hold buffer chain and join its loads to the chain's source
# The edit runs inside an incremental global route, so that the source nets
# get new guides. Their old wires are destroyed and left for the router.
global_route -start_incremental
set removed 0
set sources {}
foreach iterm $picked {
  set net [$iterm getNet]
  while {[set buffer [hold_driver $net]] ne ""} {
    set source [input_net $buffer]
    foreach load [$net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $source
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $source
  }
  lappend sources $net
}
foreach net [lsort -unique $sources] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "FLOW plant: removed $removed hold buffers before [llength $picked] scan inputs, [llength [lsort -unique $sources]] nets left unrouted"

write_db $flow_build/route_detail.odb
puts "FLOW plant: wrote $flow_build/route_detail.odb"
