# Detailed placement

set stage_input stitch
source [file dirname [info script]]/load.tcl

# Buffer the scan enable and repair slew and load
estimate_parasitics -placement
repair_design

# Repair setup before the clock tree
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $flow_build/place_detail.odb
write_def $flow_build/place_detail.def
write_verilog $flow_build/place_detail.v
puts "FLOW place_detail: wrote $flow_build/place_detail.odb and .def"
