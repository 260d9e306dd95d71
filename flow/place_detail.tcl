# Detailed placement

set stage_input stitch
source [file dirname [info script]]/load.tcl

# Buffer the scan enable and repair slew, load and fanout
# The fanout limit holds only in the layout. Without it one scan enable net
# reached 95 flops across the MAC columns, whose far end sign-off read at
# 369 ps against the 320 ps limit, where this tool's timer read 93 ps.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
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
