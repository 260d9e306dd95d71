# Load a saved stage at the slow and fast corners

source [file dirname [info script]]/settings.tcl
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${flow_level}_func.sdc"}]

# Libraries by corner
# Repair sees setup at SS and hold at FF in one session. The SRAMs have one
# view, which serves both corners under the constraints' own derates.
# A stage that sets load_typical before sourcing this file gets TT as well.
# A hardened partition's view is written for each corner, and each corner
# reads its own.
set load_codes [expr {[info exists load_typical] ? {slow SS typical TT fast FF} : {slow SS fast FF}}]
proc libraries_at {load_corner code} {
  global slow_libs macro_libs
  return [concat [string map [list _SS_ _${code}_] $slow_libs] [string map [list _slow.lib _$load_corner.lib] $macro_libs]]
}
define_corners {*}[dict keys $load_codes]
dict for {load_corner code} $load_codes {
  foreach lib [libraries_at $load_corner $code] {
    read_liberty -corner $load_corner $lib
  }
}
read_db $flow_build/$stage_input.odb

# Read the constraints of every mode and stop on any unmatched object
# The functional mode takes the two corners above. Each test mode gets its
# own pair of scenes, so that repair also sees the shift and capture paths.
proc read_constraints {mode sdc_file} {
  with_output_to_variable sdc_messages { read_sdc -mode $mode $sdc_file }
  puts $sdc_messages
  # The fast SIMPLE RVT view lacks a few arc groups of the slow one
  # (STA-1122), and a mode with two scenes is only noted (STA-1556).
  # A test mode that ties a hardened block's clock pin is noted too
  # (STA-3793), because the block's timing view holds no test mux to switch.
  if {[regexp -line {(?:WARNING|ERROR) STA-(?!(?:1122|1556|3793)\M)\d+} $sdc_messages]} {
    puts "FLOW-ERROR load: $sdc_file has unmatched or refused lines"
    exit 1
  }
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

proc read_modes {} {
  global sdc_file test_modes flow_level load_codes
  read_constraints func $sdc_file
  foreach mode $test_modes {
    set_mode $mode
    if {[lsearch [lmap scene [sta::scenes] {$scene name}] ${mode}_slow] < 0} {
      dict for {load_corner code} $load_codes {
        define_scene ${mode}_$load_corner -mode $mode -liberty [libraries_at $load_corner $code]
      }
    }
    read_constraints $mode constraints/${flow_level}_$mode.sdc
  }
  set_mode func
}

if {[info exists clock_tree_built]} {
  set ::clock_tree_built 1
}

# Annotate the wires first where a stage has them, because the port budgets
# take their reference register from the clock arrivals at this point
if {[info exists before_constraints]} {
  eval $before_constraints
}
read_modes

# Set wire values
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Limit cells and layers
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Apply the tool's own settings, where the build names them
set hold_repair_options {}
if {[info exists ::env(FLOW_TOOL_HOOKS)]} {
  source $::env(FLOW_TOOL_HOOKS)
}

# Repair hold with the hold buffers
# Other repairs would take the hold buffers as small buffers, so they are
# free only here, and every hold buffer in the layout is a hold fix.
proc repair_hold {{margin ""}} {
  global hold_cells hold_margin hold_repair_options
  if {$margin eq ""} {
    set margin $hold_margin
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20 {*}$hold_repair_options
  set_dont_use $hold_cells
}
