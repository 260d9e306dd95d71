# Routed partition with one scan chain broken

set input $::env(LAYOUT_INPUT)
set output $::env(LAYOUT_OUTPUT)
set kind $::env(CASE_KIND)
read_db $input
set block [ord::get_db_block]

# Read the stitch order
set order [dict create]
set list [open $::env(CASE_CHAINS)]
while {[gets $list line] >= 0} {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    dict lappend order $chain $name
  }
}
close $list

proc scan_input {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "CASE-ERROR: no flop $name"
    exit 1
  }
  return [$inst findITerm SI]
}

if {$kind eq "swap"} {
  # Swap flops 100 and 101 of chain 2 by moving three scan inputs
  lassign [lrange [dict get $order 2] 99 101] first second third
  set first_pin [scan_input $first]
  set second_pin [scan_input $second]
  set third_pin [scan_input $third]
  set first_net [$first_pin getNet]
  set second_net [$second_pin getNet]
  set third_net [$third_pin getNet]
  foreach pin [list $first_pin $second_pin $third_pin] {
    $pin disconnect
  }
  $second_pin connect $first_net
  $first_pin connect $third_net
  $third_pin connect $second_net
  puts "CASE: chain 2 now runs $second, $first, $third"
} elseif {$kind eq "cut"} {
  # Take the scan input of flop 200 of chain 1 off the chain
  set name [lindex [dict get $order 1] 199]
  set pin [scan_input $name]
  $pin disconnect
  $pin connect [odb::dbNet_create $block case_cut_scan_input]
  puts "CASE: $name/SI taken off chain 1"
} else {
  puts "CASE-ERROR: unknown case $kind"
  exit 1
}

file mkdir [file dirname $output]
write_db $output
puts "CASE: wrote $output"
