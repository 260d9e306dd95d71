# Global placement

set stage_input scan
source [file dirname [info script]]/load.tcl

# Place once with floating pins, then fix the pins where the logic wants them
global_placement -skip_io -density $place_density
source [file dirname [info script]]/place_pins.tcl

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $flow_build/place_global.odb
write_def $flow_build/place_global.def
write_verilog $flow_build/place_global.v
puts "FLOW place_global: wrote $flow_build/place_global.odb"
