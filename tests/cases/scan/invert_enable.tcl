# Routed partition with one scan enable pin behind an inverter

set input $::env(LAYOUT_INPUT)
set output $::env(LAYOUT_OUTPUT)
read_db $input
set block [ord::get_db_block]

# Find the first scan flop
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "CASE-ERROR: no scan flop in $input"
  exit 1
}

# Put an inverter between its SE pin and the enable net
set enable_pin [$flop findITerm SE]
set enable_net [$enable_pin getNet]
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set inverter [odb::dbInst_create $block $master case_enable_inverter]
set inverted_net [odb::dbNet_create $block case_enable_inverted]
$enable_pin disconnect
[$inverter findITerm A] connect $enable_net
[$inverter findITerm Y] connect $inverted_net
$enable_pin connect $inverted_net
lassign [$flop getLocation] x y
$inverter setLocation $x $y
$inverter setPlacementStatus PLACED
puts "CASE: [$flop getName]/SE now behind [$inverter getName]"

file mkdir [file dirname $output]
write_db $output
puts "CASE: wrote $output"
