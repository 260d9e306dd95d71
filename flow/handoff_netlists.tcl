# Hand-off netlists

source [file dirname [info script]]/settings.tcl
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# Write the netlist with its scan chains stitched
if {$::env(HANDOFF_NETLIST) eq "scan"} {
  read_db $flow_build/stitch.odb
  write_verilog $out_dir/${flow_level}_scan.v
  puts "FLOW handoff_netlists: wrote ${flow_level}_scan.v from stitch.odb"
  exit 0
}

# Write the routed netlist with and without the physical cells
# Fillers, decaps and taps have no function, so the logical netlist leaves
# them out for simulation and equivalence.
read_db $flow_build/final/final.odb
write_verilog $out_dir/${flow_level}_physical.v
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/${flow_level}.v
puts "FLOW handoff_netlists: wrote ${flow_level}.v and ${flow_level}_physical.v from final.odb"
