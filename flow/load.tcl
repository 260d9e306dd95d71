# Load a saved stage for timing

source [file dirname [info script]]/settings.tcl
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${flow_level}_func.sdc"}]

foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $flow_build/$stage_input.odb

# Read the constraints, which carry the derates, and stop on any unmatched object
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts $sdc_messages
if {[regexp -line {(?:WARNING|ERROR) STA-\d+} $sdc_messages]} {
  puts "FLOW-ERROR load: $sdc_file has unmatched or refused lines"
  exit 1
}

# Set wire values
source $platform_dir/setRC.tcl

# Limit cells and layers
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Apply the tool's own settings, where the build names them
if {[info exists ::env(FLOW_TOOL_HOOKS)]} {
  source $::env(FLOW_TOOL_HOOKS)
}
