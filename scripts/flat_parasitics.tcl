# Parasitics of one level for flat timing

source [file dirname [info script]]/../flow/settings.tcl
set database $::env(DATABASE)
set spef_file $::env(SPEF_OUT)
set method $::env(PARASITICS)
if {![file readable $database]} {
  puts "FLAT-ERROR parasitics: $database is missing"
  exit 1
}
file mkdir [file dirname $spef_file]
puts "flat: $method parasitics of $database"

foreach lib [concat $corner_libs [lsearch -all -inline -not $macro_libs *bsr_partition*]] {
  read_liberty $lib
}
read_db $database

switch -- $method {
  extract {
    # Take the cut resistances of the platform's wire estimate, which the
    # technology LEF lacks, so that every via counts in the extraction.
    set tech [[ord::get_db] getTech]
    set rc_file [open $platform_dir/setRC.tcl]
    set rc_text [read $rc_file]
    close $rc_file
    set cuts 0
    foreach {line via resistance} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text] {
      [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
      incr cuts
    }
    if {$cuts == 0} {
      puts "FLAT-ERROR parasitics: no cut resistance found in $platform_dir/setRC.tcl"
      exit 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
  }
  estimate {
    # A placed stage has no routes, so its wires are estimated from the placement
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement -spef_file $spef_file
  }
  default {
    puts "FLAT-ERROR parasitics: unknown method $method"
    exit 1
  }
}
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  puts "FLAT-ERROR parasitics: $spef_file was not written"
  exit 1
}
puts "flat: wrote $spef_file"
