# Clock and timing figures of a stage

# Return the clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Write a stage's figures as FLOW lines and a metrics file
proc report_stage {stage} {
  global flow_build
  file mkdir $flow_build/reports
  set metrics [dict create]

  # Insertion delay and skew at the registers
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {scene pins} [::clock_arrival::sinks $name] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      dict set metrics insertion_ps.$name.$scene [format %.1f $mean]
      dict set metrics spread_ps.$name.$scene [format %.1f [expr {$high - $low}]]
      dict set metrics registers.$name [llength $times]
    }
  }
  # Arrival at the clock pins of hardened blocks, which are no register sinks
  global block_master
  if {[info exists block_master]} {
    set block_times [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $block_master} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$iterm getName]]
        if {![sta::is_clock $pin]} continue
        foreach clock [all_clocks] {
          foreach scene {slow fast} {
            set time [clock_arrival $pin [get_name $clock] $scene]
            if {$time eq ""} continue
            puts [format "FLOW %s: %s %s arrival %.1f ps at %s" $stage [$iterm getName] [get_name $clock] $time $scene]
            dict lappend block_times [string map {0 "" 1 "" 2 "" 3 ""} [get_name $clock]].$scene $time
          }
        }
      }
    }
    dict for {key times} $block_times {
      dict set metrics block_insertion_ps.$key [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      dict set metrics block_spread_ps.$key [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }

  with_output_to_variable skew_report { report_clock_skew -setup -digits 1 }
  puts $skew_report
  set clock ""
  foreach line [split $skew_report \n] {
    regexp {^Clock (\S+)} $line -> clock
    if {[regexp {(-?[\d.]+)\s+setup skew} $line -> skew]} {
      dict set metrics skew_ps.$clock $skew
    }
  }

  # Slack by corner
  foreach scene [lmap item [sta::scenes] {$item name}] {
    foreach {key delay} {wns_ps max hold_ps min} {
      with_output_to_variable slack_text { report_checks -scene $scene -path_delay $delay -format slack_only -digits 1 }
      set values [regexp -all -inline {\-?\d+\.\d+} $slack_text]
      if {[llength $values] == 0} {
        puts "FLOW-ERROR $stage: no $delay slack at $scene in: $slack_text"
        exit 1
      }
      dict set metrics $key.$scene [tcl::mathfunc::min {*}$values]
    }
  }
  dict set metrics tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} > $flow_build/reports/$stage.rpt
  report_checks -path_delay min -group_path_count 2 -format full_clock_expanded >> $flow_build/reports/$stage.rpt
  set report [open $flow_build/reports/$stage.rpt a]
  puts $report $skew_report
  close $report

  # Cells, area and hold buffers
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set hold_count 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
    }
    if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  dict set metrics cells $cells
  dict set metrics area_um2 [format %.1f $cell_area]
  dict set metrics utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict set metrics hold_cells $hold_count
  dict set metrics hold_area_um2 [format %.1f $hold_area]
  dict set metrics hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

  set metrics_file [open $flow_build/reports/$stage.metrics w]
  dict for {key value} $metrics {
    puts "FLOW $stage: $key $value"
    puts $metrics_file "$key $value"
  }
  close $metrics_file
  return $metrics
}
