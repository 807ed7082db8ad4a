# TIMING SUMMARY
# One line per corner and check, so that a stage's log can be compared with the next one's.
proc report_timing_summary {title} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end -digits 3
      set text [sta::redirect_string_end]
      set slack none
      foreach {line value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      puts [format "SUMMARY %-24s %-5s %-5s worst slack %s" $title $corner $check $slack]
    }
  }
  sta::redirect_string_begin
  report_tns -max -digits 3
  report_tns -min -digits 3
  set text [sta::redirect_string_end]
  regexp {tns max (\S+)} $text -> setup_tns
  regexp {tns min (\S+)} $text -> hold_tns
  puts [format "SUMMARY %-24s total negative slack setup %s hold %s" $title $setup_tns $hold_tns]
}

# CLOCK LATENCY
proc report_clock_arrivals {} {
  foreach corner {slow fast} {
    puts "Clock latency and skew at $corner"
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -setup -scenes $corner -digits 3
  }
}

# CLOCK BRANCHES
# Register clock arrivals at slow by clock, and by the gate, channel buffer or trunk tap that heads each branch,
# measured as sign-off measures the port registers' skew.
proc branch_head {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $drivers]} {
      return [get_name [lindex [get_ports -quiet -of_objects $net] 0]]
    }
    set inst [get_cells -of_objects [lindex $drivers 0]]
    set name [get_name $inst]
    if {[regexp {^[a-z]+_clk_mouth_[0-9]+$} $name] || [string match trunk_*_tap_* $name]
        || ![string match sg13g2_buf* [get_property $inst ref_name]]} {
      return $name
    }
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==input"]]
  }
}

proc report_clock_branches {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set all {}
    set branches [dict create]
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set arrival [expr {[dict get $corners slow] * 1e9}]
      lappend all $arrival
      dict lappend branches [branch_head $pin] $arrival
    }
    if {![llength $all]} continue
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "BRANCHES %-8s %-44s %5d  mean %.3f  min %.3f  max %.3f  spread %.3f" $clock all [llength $all] \
      $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    dict for {head arrivals} $branches {
      set branch_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "BRANCHES %-8s %-44s %5d  mean %.3f  min %.3f  max %.3f  offset %+.3f" $clock $head \
        [llength $arrivals] $branch_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {$branch_mean - $mean}]]
    }
  }
}

# STAGE FIGURES
# Worst setup slack at slow, worst hold slack at fast, the count of slew, capacitance and fanout misses, and the
# utilization, on one line for the stage record.
proc report_figures {title} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set misses [llength [regexp -all -inline -line {\(VIOLATED\)$} $text]]
  # Cell and macro area over core area, fill, decap and tap cells left out, as scripts/utilization.tcl reckons it.
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]
        || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set utilization [format %.2f [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]]
  puts [format "FIGURES %-24s setup %.3f ns  hold %.3f ns  %d electrical misses  utilization %s%%" $title \
    $setup $hold $misses $utilization]
}

# TRUNK TAPS
# Clock arrival at the input and output of each trunk tap and the mean register arrival below it, at slow. The
# trunk is judged at the taps' inputs.
proc trunk_tap_above {net} {
  global trunk_tap_of
  set key [get_full_name $net]
  if {[info exists trunk_tap_of($key)]} {
    return $trunk_tap_of($key)
  }
  set tap ""
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers]} {
    set inst [get_cells -of_objects [lindex $drivers 0]]
    set name [get_name $inst]
    if {[string match trunk_*_tap_* $name]} {
      set tap $name
    } else {
      set inputs [get_pins -quiet -of_objects $inst -filter "direction==input"]
      set clocked [get_pins -quiet $inputs -filter "is_clock==1"]
      if {[llength $clocked]} {
        set inputs $clocked
      }
      if {[llength $inputs] == 1} {
        set tap [trunk_tap_above [get_nets -of_objects $inputs]]
      }
    }
  }
  set trunk_tap_of($key) $tap
  return $tap
}

proc report_trunk_taps {} {
  global trunk_tap_of
  array unset trunk_tap_of
  set below [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set tap [trunk_tap_above [get_nets -of_objects [get_pins $pin]]]
      if {$tap ne ""} {
        dict lappend below $tap [expr {[dict get $corners slow] * 1e9}]
      }
    }
  }
  foreach clock {core_clk pkt_clk} {
    set arrivals {}
    set taps {}
    foreach cell [get_cells -quiet trunk_${clock}_tap_*] {
      lappend taps [get_name $cell]
    }
    foreach tap [lsort -dictionary $taps] {
      set slow [get_property [get_pins $tap/A] arrival_max_rise]
      set output [get_property [get_pins $tap/X] arrival_max_rise]
      set registers {}
      if {[dict exists $below $tap]} {
        set registers [dict get $below $tap]
      }
      set mean [expr {[llength $registers] ? [tcl::mathop::+ {*}$registers] / [llength $registers] : 0.0}]
      puts [format "TAPS %-8s %-32s input %.3f  output %.3f  registers %4d  mean %.3f" $clock $tap $slow $output \
        [llength $registers] $mean]
      lappend arrivals $slow
    }
    if {[llength $arrivals]} {
      puts [format "TAPS %-8s %d taps, input arrivals %.3f to %.3f ns at slow, spread %.3f ns" $clock [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
  }
}
