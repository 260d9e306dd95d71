# Picture of the ECO's region

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_build/final/final.def

# Frame the new gates with a margin of 4 um
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match eco1_*_gate [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  puts "FLOW-ERROR picture: no ECO gate in $flow_build/final/final.def"
  exit 1
}
set unit [$block getDbUnitsPerMicron]
set boxes [lmap gate $gates {$gate getBBox}]
set x_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($unit) - 4}]
set y_min [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($unit) - 4}]
set x_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($unit) + 4}]
set y_max [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($unit) + 4}]

# Mark the new gates and their nets over the cells alone
# Selection needs the viewer, which runs off screen.
select -type Inst -name eco1_*_gate -highlight 0
select -type Net -name eco1_* -highlight 1
save_image -area [list $x_min $y_min $x_max $y_max] -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $flow_build/final/eco1_region.png
puts "FLOW picture: ECO region [format {%.1f %.1f %.1f %.1f} $x_min $y_min $x_max $y_max] um in $flow_build/final/eco1_region.png"
