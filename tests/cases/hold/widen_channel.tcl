# Routed top with one channel widened

set input $::env(LAYOUT_INPUT)
set output $::env(LAYOUT_OUTPUT)
read_db $input
set block [ord::get_db_block]

# Move the list RAM east by 12 um
# It stands 10 um east of the power RAM, so the channel between them opens to
# 22 um, past the 12 um limit but within the 24 um up to which a gap counts as
# a channel.
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    set moved $inst
  }
}
if {$moved eq ""} {
  puts "CASE-ERROR: no fakeram_32x46 in $input"
  exit 1
}
set micron [$block getDbUnitsPerMicron]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 12 * $micron}] $y
$moved setPlacementStatus LOCKED
puts "CASE: moved [$moved getName] from x [expr {double($x) / $micron}] um to [expr {double($x) / $micron + 12.0}] um"

file mkdir [file dirname $output]
write_db $output
puts "CASE: wrote $output"
