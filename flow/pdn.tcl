# Power grid

source [file dirname [info script]]/settings.tcl
read_db $flow_build/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
foreach strap $grid_straps {
  add_pdn_stripe -grid core -layer [dict get $strap layer] -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach connect $grid_connects {
  if {[llength $connect] == 3} {
    add_pdn_connect -grid core -layers [lrange $connect 0 1] -cut_pitch [lindex $connect 2]
  } else {
    add_pdn_connect -grid core -layers $connect
  }
}

# Join the macros' own supply pins
set macro_index 0
foreach grid $macro_grids {
  set name macros$macro_index
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells [dict get $grid cells] \
    -halo [lrepeat 4 $macro_halo]
  if {[dict exists $grid straps]} {
    foreach strap [dict get $grid straps] {
      add_pdn_stripe -grid $name -layer [dict get $strap layer] -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    }
  }
  if {[dict exists $grid cut_pitch]} {
    add_pdn_connect -grid $name -layers [dict get $grid connect] -cut_pitch [dict get $grid cut_pitch]
  } else {
    add_pdn_connect -grid $name -layers [dict get $grid connect]
  }
  if {[dict exists $grid connect_up]} {
    add_pdn_connect -grid $name -layers [dict get $grid connect_up]
  }
  incr macro_index
}
pdngen

# Check that every supply pin and grid shape is connected
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FLOW-ERROR pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr floating
    }
  }
}
foreach net {VDD VSS} {
  with_output_to_variable grid_report { check_power_grid -net $net }
  puts $grid_report
  if {![string match "*All shapes on net $net are connected*" $grid_report]} {
    puts "FLOW-ERROR pdn: the $net grid has unconnected shapes or pins"
    incr floating
  }
}
if {$floating > 0} {
  exit 1
}

write_db $flow_build/pdn.odb
puts "FLOW pdn: wrote $flow_build/pdn.odb"
