# Netlist copy without some output ports

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# Drop each port from the header and keep its net as a wire
foreach port $ports {
  set first [string map [list PORT $port] {(\(\s*)PORT\s*,\s*}]
  set other [string map [list PORT $port] {,\s*PORT(?=\s*[,)])}]
  set declared [string map [list PORT $port] {output\s+(\[[^\]]+\]\s*)?PORT\s*;}]
  set found [regsub $first $text {\1} text]
  incr found [regsub $other $text {} text]
  incr found [regsub $declared $text "wire \\1$port;" text]
  if {$found != 2} {
    puts stderr "strip_ports: $port found $found times in $source, expected 2"
    exit 1
  }
  puts "strip_ports: $port is a wire in $target"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
