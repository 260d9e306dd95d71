# Routed layout with a cell of an unknown kind

set input $::env(LAYOUT_INPUT)
set output $::env(LAYOUT_OUTPUT)
read_db $input
read_lef -library [file dirname [info script]]/mystery.lef
set master [[ord::get_db] findMaster MYSTERYx1_ASAP7_75t_R]
if {$master eq "NULL"} {
  puts "CASE-ERROR: no MYSTERYx1_ASAP7_75t_R after reading mystery.lef"
  exit 1
}

# Place one instance on the core origin
set block [ord::get_db_block]
set core [$block getCoreArea]
set inst [odb::dbInst_create $block $master mystery0]
$inst setLocation [$core xMin] [$core yMin]
$inst setPlacementStatus PLACED
puts "CASE: added mystery0 of [$master getName]"

file mkdir [file dirname $output]
write_db $output
puts "CASE: wrote $output"
