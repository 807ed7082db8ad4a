source flow/lavenham_mcc/setup.tcl

proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# SESSION
# One corner and one mode a session, because several corners in one session mix their clock latencies.
set corner [setting CLOCK_CORNER slow]
set mode [setting CLOCK_MODE func]
set input [setting CLOCK_DB build/lavenham_mcc/6_final.odb]
set sdc [setting CLOCK_SDC constraints/lavenham_mcc_$mode.sdc]
set out [setting CLOCK_REPORT_DIR build/scripts/clock_report]
set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $signoff_corners $corner]} {
  fail "corner $corner is not one of [dict keys $signoff_corners]"
}
set spef [setting CLOCK_SPEF build/signoff/lavenham_mcc/parasitics/[dict get $signoff_corners $corner].spef]
foreach file [list $input $sdc {*}$corner_libs($corner)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
file mkdir $out
puts "clock report: $input, mode $mode, corner $corner"

read_db $input
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
if {![llength [all_clocks]]} {
  fail "$sdc defines no clock"
}

# PARASITICS
if {[file exists $spef]} {
  read_spef $spef
  puts "parasitics: $spef"
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, because $spef does not exist"
}

# CLOCK-PATH SLEW LIMITS
# The limits are read back from the constraints as the timer holds them, so a limit set in a sourced file counts too.
write_sdc $out/${mode}_$corner.sdc
set limits [dict create]
set file [open $out/${mode}_$corner.sdc]
foreach line [split [read $file] \n] {
  if {![string match "set_max_transition *" $line] || [string first -clock_path $line] < 0} continue
  if {![regexp {^set_max_transition(?:\s+-\S+)*\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> value clocks]} {
    close $file
    fail "cannot read the limit '$line'"
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}
close $file

# CLOCK TREE PINS
set tree_pins {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[llength [clock_names $pin]]} {
      lappend tree_pins $pin
    }
  }
}
if {![llength $tree_pins]} {
  fail "no pin carries a clock"
}

# SLEW
set over {}
set worst [dict create]
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at [get_full_name $pin]"
  }
  foreach clock [clock_names $pin] {
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slew [get_full_name $pin]]
    }
    dict incr counts $clock
    if {[dict exists $limits $clock] && $slew > [dict get $limits $clock]} {
      lappend over [list $slew [dict get $limits $clock] $clock [get_full_name $pin]]
    }
  }
}
if {![dict size $limits]} {
  puts "slew: $sdc sets no set_max_transition -clock_path, so clock slews are reported and not judged"
}
puts [format "%-10s %7s %10s %10s  %s" clock pins "limit ns" "worst ns" "worst pin"]
foreach clock [lsort [dict keys $worst]] {
  lassign [dict get $worst $clock] slew name
  set limit [expr {[dict exists $limits $clock] ? [format %.3f [dict get $limits $clock]] : "none"}]
  puts [format "%-10s %7d %10s %10.3f  %s" $clock [dict get $counts $clock] $limit $slew $name]
}
foreach clock [dict keys $limits] {
  if {![dict exists $worst $clock]} {
    fail "the slew limit names clock $clock, which reaches no pin"
  }
}

# INSERTION DELAY
# Latency is the network latency of the rising edge, so the OCV derates and the source latency of axil_clk are
# removed from the session before it is read.
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] registers
}
foreach inst [get_cells *] {
  if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[llength [clock_names $pin]]} {
      dict set sinks [get_full_name $pin] macros
    }
  }
}
set arrivals [dict create]
dict for {name kind} $sinks {
  set pin [get_pins $name]
  foreach clock [clock_names $pin] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no rising arrival of $clock at $name"
    }
    dict lappend arrivals $clock $kind $arrival
  }
}
puts [format "%-10s %-9s %6s %8s %8s %8s %8s" clock sinks count "min ns" "mean ns" "max ns" "skew ns"]
foreach clock [lsort [dict keys $arrivals]] {
  set all {}
  foreach kind {registers macros} {
    set values {}
    foreach {sink_kind arrival} [dict get $arrivals $clock] {
      if {$sink_kind eq $kind} {
        lappend values $arrival
      }
    }
    if {![llength $values]} continue
    lappend all {*}$values
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-10s %-9s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $values] $low $mean $high]
  }
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  puts [format "%-10s %-9s %6d %8s %8s %8s %8.3f" $clock all [llength $all] "" "" "" $skew]
}
foreach clock [all_clocks] {
  if {![dict exists $arrivals [get_name $clock]]} {
    fail "clock [get_name $clock] reaches no register or macro"
  }
}

# RESULT
if {[llength $over]} {
  foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    lassign $item slew limit clock name
    puts [format "over  %-10s %.3f ns, limit %.3f ns  %s" $clock $slew $limit $name]
  }
  fail "[llength $over] clock-tree pins over their slew limit in mode $mode at $corner"
}
puts "PASS clock report, mode $mode, corner $corner"
