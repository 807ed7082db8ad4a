source flow/lavenham_mcc/setup.tcl

proc fail {message} {
  puts "FAIL port report: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# SESSION
# One mode and one corner a session, as in the clock report. Setup is read at slow and hold at fast.
set mode [setting PORT_REPORT_MODE func]
set corner [setting PORT_REPORT_CORNER slow]
set input [setting PORT_REPORT_DB build/lavenham_mcc/6_final.odb]
set sdc [setting PORT_REPORT_SDC constraints/lavenham_mcc_$mode.sdc]
set spef [file rootname $input]_$corner.spef
set corner_checks {slow {setup max} fast {hold min}}
if {$mode ni {func shift}} {
  fail "mode $mode is not func or shift"
}
if {![dict exists $corner_checks $corner]} {
  fail "corner $corner is not one of [dict keys $corner_checks]"
}
lassign [dict get $corner_checks $corner] check path_delay
foreach file [list $input $spef $sdc {*}$corner_libs($corner)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
puts "port report: $input with $spef, mode $mode, corner $corner, $check"

read_db $input
foreach lib $corner_libs($corner) {
  read_liberty $lib
}

# The parasitics are read before the SDC, because at_mean_arrival picks each interface's reference register from
# the tree as it is timed then, and the sign-off times that tree with the extracted parasitics.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
if {![llength [all_clocks]]} {
  fail "$sdc defines no clock"
}
set_propagated_clock [all_clocks]

# PORT GROUPS
set port_groups {
  ingress_in  input  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
  ingress_out output {s_axis_tready}
  duc_out     output {duc_data[*] duc_valid}
  control_in  input  {s_axil_*}
  control_out output {s_axil_* irq}
  scan_in     input  {scan_in[*]}
  scan_out    output {scan_out[*]}
}

# REGISTER ARRIVALS
# Each register's arrival is the sign-off's, midway between early and late on its active edge, and the mean is the
# one that at_mean_arrival measures from.
set register_arrival [dict create]
set clock_mean [dict create]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    fail "no mean arrival of $name at one corner"
  }
  dict set clock_mean $name [lindex $means 1]
  dict for {pin corners} $pins {
    dict set register_arrival [get_full_name [$pin instance]] [list $name [lindex $corners 1]]
  }
}

# PORT SLACKS
# Every path end from an input or to an output is kept, so the registers that the ports reach directly are known
# as well as the worst slack.
set rows {}
set untimed_ports [dict create]
set port_registers [dict create]
foreach {group direction patterns} $port_groups {
  set ports {}
  foreach pattern $patterns {
    # OpenSTA throws, rather than returning nothing, for a bus pattern that names no bus.
    if {[catch {get_ports -quiet $pattern} found] || ![llength $found]} {
      fail "group $group: $pattern matches no port"
    }
    foreach port $found {
      if {[get_property $port direction] eq $direction} {
        lappend ports $port
      }
    }
  }
  if {![llength $ports]} {
    fail "group $group ($direction $patterns) matches no port"
  }

  set worst {}
  set timed 0
  set untimed {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 100 \
        -unique_paths_to_endpoint]
    }
    if {![llength $ends]} {
      lappend untimed $name
      continue
    }
    incr timed
    foreach end $ends {
      set slack [expr {[$end slack] * 1e9}]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
      set register [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      if {[$register is_top_level_port]} continue
      set instance [get_full_name [$register instance]]
      if {[dict exists $register_arrival $instance]} {
        dict set port_registers $instance 1
      }
    }
  }
  if {!$timed} {
    fail "group $group ($direction $patterns) has no timed $check path in mode $mode at $corner"
  }
  lappend rows [list $group $direction [llength $ports] $timed {*}$worst]
  if {[llength $untimed]} {
    dict set untimed_ports $group $untimed
  }
}

# SLACK TABLE
puts [format "%-12s %-9s %5s %5s %-6s %9s  %s" group direction ports timed check "slack ns" "worst port"]
foreach row $rows {
  lassign $row group direction count timed slack name
  puts [format "%-12s %-9s %5d %5d %-6s %9.3f  %s" $group $direction $count $timed $check $slack $name]
}
dict for {group names} $untimed_ports {
  puts "$group ports without a timed $check path: [join $names]"
}

# PORT REGISTER ARRIVALS
# The offset is the largest distance of a port register's arrival from its clock's mean, over every register that
# a port of the groups above reaches without another register between.
set offsets [dict create]
set counts [dict create]
foreach instance [dict keys $port_registers] {
  lassign [dict get $register_arrival $instance] clock arrival
  set offset [expr {abs($arrival - [dict get $clock_mean $clock]) * 1e9}]
  dict incr counts $clock
  if {![dict exists $offsets $clock] || $offset > [lindex [dict get $offsets $clock] 0]} {
    dict set offsets $clock [list $offset $instance]
  }
}
puts ""
puts [format "%-10s %8s %10s %10s  %s" clock "mean ns" registers "offset ns" "farthest register"]
foreach clock [lsort [dict keys $offsets]] {
  lassign [dict get $offsets $clock] offset instance
  puts [format "%-10s %8.3f %10d %10.3f  %s" $clock [expr {[dict get $clock_mean $clock] * 1e9}] \
    [dict get $counts $clock] $offset $instance]
}

# MACHINE-READABLE LINES
# SLACK mode corner check group slack_ns worst_port timed_ports ports
# ARRIVAL mode corner clock mean_ns offset_ns farthest_register port_registers
puts ""
foreach row $rows {
  lassign $row group direction count timed slack name
  puts [format "SLACK %s %s %s %s %.6f %s %d %d" $mode $corner $check $group $slack $name $timed $count]
}
foreach clock [lsort [dict keys $offsets]] {
  lassign [dict get $offsets $clock] offset instance
  puts [format "ARRIVAL %s %s %s %.6f %.6f %s %d" $mode $corner $clock [expr {[dict get $clock_mean $clock] * 1e9}] \
    $offset $instance [dict get $counts $clock]]
}
