# Pin placement by pattern

set block [ord::get_db_block]
set die [$block getDieArea]
set taken {}
foreach entry $pin_plan {
  set edge [dict get $entry edge]
  set names {}
  foreach pattern [dict get $entry ports] {
    set found 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern $name] && ![dict exists $taken $name]} {
        dict set taken $name $edge
        lappend names $name
        incr found
      }
    }
    if {$found == 0 && $pattern ne "*"} {
      puts "FLOW-ERROR place_pins: pattern $pattern matches no free port"
      exit 1
    }
  }
  if {[llength $names] == 0} continue

  # Limit the pins to the span of an instance or to a stretch of the edge
  if {$edge in {north south}} {
    set lo [expr {[$die xMin] / 1000.0}]
    set hi [expr {[$die xMax] / 1000.0}]
  } else {
    set lo [expr {[$die yMin] / 1000.0}]
    set hi [expr {[$die yMax] / 1000.0}]
  }
  if {[dict exists $entry over]} {
    set box [[$block findInst [dict get $entry over]] getBBox]
    if {$edge in {north south}} {
      set lo [expr {[$box xMin] / 1000.0}]
      set hi [expr {[$box xMax] / 1000.0}]
    } else {
      set lo [expr {[$box yMin] / 1000.0}]
      set hi [expr {[$box yMax] / 1000.0}]
    }
  }
  if {[dict exists $entry span]} {
    lassign [dict get $entry span] from to
    set hi [expr {min($hi, $lo + $to)}]
    set lo [expr {$lo + $from}]
  }
  set side [dict get {north top south bottom east right west left} $edge]
  set_io_pin_constraint -pin_names $names -region $side:$lo-$hi
  puts [format "FLOW place_pins: %d pins on the %s edge from %.1f to %.1f um" [llength $names] $edge $lo $hi]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks
