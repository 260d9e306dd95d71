# Channel check, sourced by check_layout.tcl
# A gap between two hard objects, or between one and the die edge, that is
# narrower than twice the limit holds no logic area, so it counts as a channel.

set channels 0
set wide {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach side {west east south north} {
    switch $side {
      west  { set gap [expr {[$box xMin] - [$die xMin]}] }
      east  { set gap [expr {[$die xMax] - [$box xMax]}] }
      south { set gap [expr {[$box yMin] - [$die yMin]}] }
      north { set gap [expr {[$die yMax] - [$box yMax]}] }
    }
    set neighbour "die edge"
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      set across_x [expr {[$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]}]
      set across_y [expr {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin]}]
      switch $side {
        west  { set distance [expr {$across_x ? [$box xMin] - [$other_box xMax] : -1}] }
        east  { set distance [expr {$across_x ? [$other_box xMin] - [$box xMax] : -1}] }
        south { set distance [expr {$across_y ? [$box yMin] - [$other_box yMax] : -1}] }
        north { set distance [expr {$across_y ? [$other_box yMin] - [$box yMax] : -1}] }
      }
      if {$distance >= 0 && $distance < $gap} {
        set gap $distance
        set neighbour [$other getName]
      }
    }
    set gap [um $gap]
    if {$gap < 2 * $channel_max} {
      incr channels
      if {$gap > $channel_max} {
        lappend wide [format "%s %s to %s %.2f um" [$inst getName] $side $neighbour $gap]
      }
    }
  }
}
result channels [expr {[llength $wide] == 0}] "$channels channels, [llength $wide] wider than $channel_max um [join $wide {, }]"
