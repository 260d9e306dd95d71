# Wire extraction as sign-off reads it

source [file dirname [info script]]/settings.tcl
set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Take the cut resistances of the platform's wire values, which the
# technology LEF lacks
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set cuts 0
foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  puts "FLOW-ERROR extract: no cut resistance in $platform_dir/setRC.tcl"
  exit 1
}

# Extract with coupling kept, one process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
puts "FLOW extract: wrote $spef_file"
