# Floorplan and scan check

source [file dirname [info script]]/../flow/settings.tcl
set stage $::env(STAGE)
set database [expr {$stage eq "final" ? "$flow_build/final/final.odb" : "$flow_build/$stage.odb"}]
set legal_stage [expr {$stage in {place_detail final}}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/${flow_level}_func.sdc"}]
set limits_file signoff/$flow_level.limits.toml
set failures 0

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "CHECK PASS $name: $detail"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

foreach path [list $database $sdc_file $limits_file] {
  if {![file exists $path]} {
    puts "CHECK FAIL input: $path is missing"
    exit 1
  }
}
puts "CHECK: $flow_level at $stage"
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# Constraints match the design
with_output_to_variable sdc_messages { read_sdc $sdc_file }
set sdc_faults [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $sdc_messages]
result sdc [expr {[llength $sdc_faults] == 0}] "[llength $sdc_faults] unmatched or refused lines [join $sdc_faults { | }]"

# Every endpoint is constrained
# A block's reset pin that only a set_max_delay bounds is listed by
# check_setup, so keep only endpoints that no path reaches.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
set unconstrained [list]
foreach line [regexp -all -inline -line {^\s*\S+.*$} $setup_report] {
  set endpoint [string trim $line]
  if {[string match "Warning:*" $endpoint]} {
    continue
  }
  with_output_to_variable bound_report { report_checks -to $endpoint -format end }
  if {![regexp {\((MET|VIOLATED)\)} $bound_report]} {
    lappend unconstrained $endpoint
  }
}
result unconstrained [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] endpoints without a bound [join [lrange $unconstrained 0 6] { | }]"

# Routing layers against the limits
set limits [read [open $limits_file]]
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_layer]} {
  result layers 0 "$limits_file gives no top_layer"
  set limit_layer ""
} else {
  result layers [expr {$max_routing_layer eq $limit_layer}] "routing up to $max_routing_layer, limit $limit_layer"
}
if {[regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_limit]} {
  result supply_layer [expr {$supply_pin_layer eq $supply_limit}] "supply pins on $supply_pin_layer, limit $supply_limit"
}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
result grid_layers [expr {$high_shapes == 0}] "$high_shapes supply shapes above $max_routing_layer"

# Core and utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists utilization_target]} {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  if {$stage eq "final"} {
    # Hold the routed layout within one point of the target, a tolerance set
    # here because the target is a single figure. Taps count as cells, and
    # fill and decap cells are spacers, so they are left out.
    set low [expr {$utilization_target - 0.01}]
    set high [expr {$utilization_target + 0.01}]
    result utilization [expr {$utilization >= $low && $utilization <= $high}] [format \
      "%.2f%% of %.0f um2 routed, %.1f um2 of cells and %.1f um2 of macros, band %.1f%% to %.1f%%" \
      [expr {100 * $utilization}] $core_area $cell_area $macro_area [expr {100 * $low}] [expr {100 * $high}]]
  } else {
    set low [expr {$utilization_target / (1.0 + $placed_growth_max)}]
    set high [expr {$utilization_target / (1.0 + $placed_growth_min)}]
    result utilization [expr {$utilization >= $low && $utilization <= $high}] [format \
      "%.1f%% of %.0f um2 placed, band %.1f%% to %.1f%% for %.0f%% routed" \
      [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $utilization_target}]]
  }
}

# Macros inside the core, on the grid, apart and with their halos clear
# Global placement leaves cells off their rows, so cells are judged only once they are legal.
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  result macro_inside/$name $inside [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign [$inst getOrigin] x y
  result macro_grid/$name [expr {$x % $grid == 0 && $y % $grid == 0 && [$inst isFixed]}] "origin ($x $y) nm, status [$inst getPlacementStatus]"
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
    if {!$apart} {
      result macro_overlap/$name 0 "overlaps [$other getName]"
    }
  }
  set halo [expr {int(round($macro_halo * 1000))}]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > [$keepout xMin] && [$row_box xMin] < [$keepout xMax] && [$row_box yMax] > [$keepout yMin] && [$row_box yMin] < [$keepout yMax]} {
      incr intruders
    }
  }
  foreach cell [expr {$legal_stage ? [$block getInsts] : {}}] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$keepout xMin] && [$cell_box xMin] < [$keepout xMax] && [$cell_box yMax] > [$keepout yMin] && [$cell_box yMin] < [$keepout yMax]} {
      incr intruders
    }
  }
  result macro_halo/$name [expr {$intruders == 0}] "$intruders rows or cells within $macro_halo um"
}

# Macro edges and pin sides from the plan
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + [$pin_box xCenter] - [$box xCenter]}]
    set sum_y [expr {$sum_y + [$pin_box yCenter] - [$box yCenter]}]
    incr count
  }
  set dx [expr {$sum_x / $count / [$box dx]}]
  set dy [expr {$sum_y / $count / [$box dy]}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}
foreach group $macro_groups {
  set master_name [dict get $group master]
  set match [expr {[dict exists $group match] ? [dict get $group match] : "*"}]
  set inset [expr {[dict exists $group inset] ? [dict get $group inset] : 0.0}]
  set names {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master_name && [string match $match [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  result macro_count/$master_name [expr {[llength $names] == [llength [dict get $group pins]]}] \
    "[llength $names] placed, [llength [dict get $group pins]] planned"
  foreach name $names facing [dict get $group pins] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    set side [pin_side $inst]
    result macro_pins/$name [expr {$side eq $facing && [$inst getOrient] in {R0 MX MY R180}}] \
      "pins face $side, planned $facing, orientation [$inst getOrient]"
    set box [$inst getBBox]
    switch [dict get $group edge] {
      west  { set gap [um [expr {[$box xMin] - [$core xMin]}]] }
      east  { set gap [um [expr {[$core xMax] - [$box xMax]}]] }
      south { set gap [um [expr {[$box yMin] - [$core yMin]}]] }
      north { set gap [um [expr {[$core yMax] - [$box yMax]}]] }
    }
    result macro_edge/$name [expr {abs($gap - $inset) < 0.3}] [format "%.3f um from the %s core edge, planned %.3f" $gap [dict get $group edge] $inset]
  }
}

# Pins on their planned edges and layers
set die [$block getDieArea]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set edge ""
  if {!$supply} {
    foreach entry $pin_plan {
      foreach pattern [dict get $entry ports] {
        if {$edge eq "" && [string match $pattern $name]} {
          set edge [dict get $entry edge]
          set plan $entry
        }
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      switch $edge {
        north { set ok [expr {[$box yMax] == [$die yMax] && $layer eq $pin_layer_vertical}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $layer eq $pin_layer_vertical}] }
        east  { set ok [expr {[$box xMax] == [$die xMax] && $layer eq $pin_layer_horizontal}] }
        west  { set ok [expr {[$box xMin] == [$die xMin] && $layer eq $pin_layer_horizontal}] }
        default { set ok 0 }
      }
      if {$ok && [dict exists $plan over]} {
        set over [[$block findInst [dict get $plan over]] getBBox]
        set ok [expr {[$box xMin] >= [$over xMin] && [$box xMax] <= [$over xMax]}]
      }
      if {!$ok} {
        lappend misplaced "$name on $layer, planned $edge"
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name has no pin shape"
  }
}
result pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $checked pin shapes off plan [join [lrange $misplaced 0 5] {, }]"

# Supplies connected
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
result supply_pins [expr {$floating == 0}] "$floating supply pins without a net"
# Cells are legal only after detailed placement, so before it only the grid and the fixed cells are judged.
set grid_options [expr {$legal_stage ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {with_output_to_variable grid_report { check_power_grid -net $net {*}$grid_options }} message]} {
    result grid/$net 0 "check_power_grid stopped with $message"
  } else {
    result grid/$net [string match "*All shapes on net $net are connected*" $grid_report] [string trim [lindex [split $grid_report \n] 0]]
  }
}

# Channels of the top
if {[info exists channel_max]} {
  source [file dirname [info script]]/check_channels.tcl
}

# SLVT share of the standard cells
set slvt_limit 25.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
set slvt_pct [expr {100.0 * $slvt_count / max(1, $cell_count)}]
result slvt [expr {$cell_count > 0 && $slvt_pct <= $slvt_limit}] \
  [format "%.1f%% of %d cells, limit %.0f%%" $slvt_pct $cell_count $slvt_limit]

# Scan
source [file dirname [info script]]/check_scan.tcl

puts "CHECK: $failures failed"
if {$failures > 0} {
  exit 1
}
