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
# Register clock arrivals at slow by clock, and by the gate or channel buffer that heads each branch, measured as
# sign-off measures the port registers' skew.
proc branch_head {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $drivers]} {
      return [get_name [lindex [get_ports -quiet -of_objects $net] 0]]
    }
    set inst [get_cells -of_objects [lindex $drivers 0]]
    set name [get_name $inst]
    if {[regexp {^[a-z]+_clk_mouth_[0-9]+$} $name] || ![string match sg13g2_buf* [get_property $inst ref_name]]} {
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
