# Macro placement by master

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]

# Mirror needed to turn a pin side into another
set side_mirrors {
  west,east MY  east,west MY  north,south MX  south,north MX
  west,west R0  east,east R0  north,north R0  south,south R0
}

foreach group $macro_groups {
  set master_name [dict get $group master]
  set match [expr {[dict exists $group match] ? [dict get $group match] : "*"}]
  set gap [expr {[dict exists $group gap] ? [dict get $group gap] : 0.0}]
  set inset [expr {[dict exists $group inset] ? [dict get $group inset] : 0.0}]
  set edge [dict get $group edge]
  set along [dict get $group along]
  set facings [dict get $group pins]

  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $match [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set insts {}
  foreach name [lsort -dictionary $names] {
    lappend insts [$block findInst $name]
  }
  if {[llength $insts] != [llength $facings]} {
    puts "FLOW-ERROR place_macros: $master_name ($match) has [llength $insts] instances, the plan names [llength $facings]"
    exit 1
  }

  # Find the side that the master's signal pins sit on
  set master [[ord::get_db] findMaster $master_name]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [$mterm getMPins] {
      set box [$mpin getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2000.0 - $width / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2000.0 - $height / 2}]
      incr count
    }
  }
  set dx [expr {$sum_x / $count / $width}]
  set dy [expr {$sum_y / $count / $height}]
  if {abs($dx) >= abs($dy)} {
    set pin_side [expr {$dx < 0 ? "west" : "east"}]
  } else {
    set pin_side [expr {$dy < 0 ? "south" : "north"}]
  }

  # Lay the group out along its edge, centred at its share of the edge
  if {$edge in {west east}} {
    set length [expr {[llength $insts] * $height + ([llength $insts] - 1) * $gap}]
    set start [expr {$core_y0 + $along * ($core_y1 - $core_y0) - $length / 2}]
    set start [expr {max($core_y0, min($start, $core_y1 - $length))}]
    set start [expr {$core_y0 + round(($start - $core_y0) / $row_height) * $row_height}]
  } else {
    set length [expr {[llength $insts] * $width + ([llength $insts] - 1) * $gap}]
    set start [expr {$core_x0 + $along * ($core_x1 - $core_x0) - $length / 2}]

    # Follow the group before at a set channel width, where the plan says so
    if {[dict exists $group follow]} {
      set start [expr {$group_end + [dict get $group follow]}]
    }
    set start [expr {max($core_x0, min($start, $core_x1 - $length))}]
    set start [expr {$core_x0 + round(($start - $core_x0) / $site_width) * $site_width}]
  }

  foreach inst $insts facing $facings {
    if {![dict exists $side_mirrors $pin_side,$facing]} {
      puts "FLOW-ERROR place_macros: $master_name pins on the $pin_side side cannot face $facing by mirroring"
      exit 1
    }
    set orient [dict get $side_mirrors $pin_side,$facing]
    switch $edge {
      west  { set x [expr {$core_x0 + $inset}];           set y $start }
      east  { set x [expr {$core_x1 - $inset - $width}];  set y $start }
      south { set x $start; set y [expr {$core_y0 + $inset}] }
      north { set x $start; set y [expr {$core_y1 - $inset - $height}] }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "FLOW place_macros: %s %s at (%.3f, %.3f) %s, pins face %s" \
      [$inst getName] $master_name [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $orient $facing]
    if {$edge in {west east}} {
      set group_end [expr {$start + $height}]
      set start [expr {$start + $height + $gap}]
    } else {
      set group_end [expr {$start + $width}]
      set start [expr {$start + $width + $gap}]
    }
  }
}
