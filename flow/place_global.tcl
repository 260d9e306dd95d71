# Global placement

set stage_input scan
source [file dirname [info script]]/load.tcl

# Place once with floating pins, then fix the pins where the logic wants them
global_placement -skip_io -density $place_density
source [file dirname [info script]]/place_pins.tcl

# Hold each interface's port registers in a strip beside its pins
# A level lists under port_register_strips the ports of an interface and
# the strip along the east edge that takes their pins. The registers that
# those ports reach or are fed from, through logic alone, join a region
# there, so that the budget's wire stays short and the registers share the
# tree's leaves.
if {[info exists port_register_strips]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set all_registers {}
  foreach cell [all_registers -cells] {
    dict set all_registers [get_full_name $cell] 1
  }
  foreach strip $port_register_strips {
    set name [dict get $strip name]
    set ports [get_ports [dict get $strip ports]]
    set registers {}
    foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] [get_fanin -to $ports -startpoints_only -flat]] {
      set cell [get_full_name [$pin instance]]
      if {[dict exists $all_registers $cell]} {
        dict set registers $cell 1
      }
    }
    lassign [dict get $strip span] from to
    set depth [ord::microns_to_dbu [dict get $strip depth]]
    set y_low [expr {[$core yMin] + [ord::microns_to_dbu $from]}]
    set y_high [expr {[$core yMin] + [ord::microns_to_dbu $to]}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$core xMax] - $depth}] $y_low [$core xMax] $y_high
    set group [odb::dbGroup_create $region $name]
    foreach register [dict keys $registers] {
      $group addInst [$block findInst $register]
    }
    puts "FLOW place_global: [dict size $registers] registers of [llength $ports] ports in $name,\
      $from to $to um up the edge and [dict get $strip depth] um deep"
  }
}

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $flow_build/place_global.odb
write_def $flow_build/place_global.def
write_verilog $flow_build/place_global.v
puts "FLOW place_global: wrote $flow_build/place_global.odb"
