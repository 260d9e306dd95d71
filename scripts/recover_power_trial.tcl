# Power recovery trial on a routed level

set stage_input eco
set clock_tree_built 1
set load_typical 1
source [file dirname [info script]]/../flow/load_corners.tcl
foreach corner {slow typical fast} {
  read_spef -corner $corner $flow_build/final/final.spef
}

# Report slack and power at TT with the timer's own activity
proc report_trial {label} {
  puts "RECOVER $label"
  report_worst_slack -max
  report_worst_slack -min
  report_power -corner typical
}
report_trial before

# Downsize and swap threshold voltages where setup keeps a margin of 20 ps
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -recover_power 100 -setup_margin 20
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "RECOVER: $changed cells changed"
report_trial after
