source flow/lavenham_mcc/setup.tcl
package require json

proc fail {message} {
  puts "FAIL clock cost: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# Mode func at slow, with the parasitics and the workload activity that the sign-off power check reads, so that the
# figures add up to its total.
set clocks {core_clk axil_clk pkt_clk}
set corner slow
set mode func
set input [setting CLOCK_COST_DB build/lavenham_mcc/6_final.odb]
set spef [setting CLOCK_COST_SPEF build/signoff/lavenham_mcc/parasitics/slow_1p08V_125C.spef]
set activity [setting CLOCK_COST_ACTIVITY build/signoff/lavenham_mcc/activity/activity.tcl]
set sdc [setting CLOCK_COST_SDC $sdc_func]
set gate_cell sg13g2_slgcp_1
foreach file [list $input $spef $activity $sdc {*}$corner_libs($corner)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
puts "clock cost: $input, mode $mode, corner $corner"
puts "parasitics: $spef"
puts "activity: $activity"

# SESSION
read_db $input
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# The activity file is a list of set commands into the array ::so::activity, followed by a loop that applies it to
# every pin and port, so its namespace must exist before it is sourced.
namespace eval ::so {}
source $activity

# CLOCK NETWORK CELLS
# A clock cell is any instance other than a register or a macro whose output carries a clock. Its kind comes from
# its name as the flow gives it, and a cell of no known kind is listed as repair.
set cells [dict create]
set kinds {tree gate mouth root delay trim split repair trunk}
array set registers {}
foreach register [all_registers -cells] {
  set registers([get_full_name $register]) 1
}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} continue
  set on {}
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    foreach clock [get_property $pin clocks] {
      lappend on [get_name $clock]
    }
  }
  set on [lsort -unique $on]
  if {![llength $on]} continue
  set cell [$master getName]
  set name [get_full_name $inst]
  if {$cell ne $gate_cell && [info exists registers($name)]} continue
  set clock [join $on +]
  if {[string match trunk_* $name]} {
    set kind trunk
  } elseif {$cell eq $gate_cell} {
    set kind gate
  } elseif {[regexp {^(\S+)_mouth_[0-9]+$} $name -> owner] && $owner in $clocks} {
    set kind mouth
  } elseif {[regexp {^\S+_pin_root[0-9]*$} $name]} {
    set kind root
  } elseif {[string match delaybuf_* $name] || [regexp {^\S+_clk_delay_[0-9]+$} $name]} {
    set kind delay
  } elseif {[regexp {^(clock|eco)_trim_[0-9]+$} $name]} {
    set kind trim
  } elseif {[regexp {^clock_(load|split)_} $name]} {
    set kind split
  } elseif {[string match clkbuf_* $name]} {
    set kind tree
  } else {
    set kind repair
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  dict set cells $name [list $clock $kind $area $inst]
}
foreach clock $clocks {
  set found 0
  dict for {name item} $cells {
    if {$clock in [split [lindex $item 0] +]} {
      incr found
    }
  }
  if {!$found} {
    fail "no clock-network cell carries $clock in mode $mode"
  }
}

# ACTIVITY CHECK
# A pin that the activity file does not name would be costed at the timer's default activity. Once the SDC is
# read, the timer gives some clock pins the origin "clock", but still with the file's value.
set missing 0
dict for {name item} $cells {
  foreach pin [get_pins -of_objects [lindex $item 3]] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ni {user clock}} {
      incr missing
      if {$missing <= 5} {
        puts "no activity: [get_full_name $pin]"
      }
    }
  }
}
if {$missing} {
  fail "$missing clock-network pins have no activity from $activity"
}

# POWER
# An instance's switching power is that of the net that it drives, so the clock cells' sum holds every clock net
# below the root buffers. The nets from the clock ports and the registers' own clock-pin power are not in it.
set totals [dict create]
set design {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set design [lmap sum $design value $power {expr {$sum + $value}}]
  set name [get_full_name $inst]
  if {![dict exists $cells $name]} continue
  lassign [dict get $cells $name] clock kind area
  foreach key [list [list $clock $kind] [list $clock all]] {
    set old [expr {[dict exists $totals $key] ? [dict get $totals $key] : {0 0.0 0.0 0.0 0.0 0.0}}]
    dict set totals $key [lmap sum $old value [list 1 $area {*}$power] {expr {$sum + $value}}]
  }
}
set design_total [expr {[lindex $design 3] * 1e3}]

sta::redirect_string_begin
report_power -format json -digits 6
set report [sta::redirect_string_end]
if {[catch {json::json2dict $report} groups] || ![dict exists $groups Clock total] || ![dict exists $groups Total total]} {
  fail "cannot read the clock group of report_power"
}

# REPORT
puts [format "%-9s %-7s %6s %11s %12s %12s %12s %10s" clock kind cells "area um2" "internal mW" "switching mW" \
  "leakage mW" "total mW"]
set network {0 0.0 0.0 0.0 0.0 0.0}
foreach clock [lsort -unique [lmap key [dict keys $totals] {lindex $key 0}]] {
  foreach kind [concat $kinds all] {
    if {![dict exists $totals [list $clock $kind]]} {
      if {$kind eq "trunk"} {
        puts [format "%-9s %-7s %6d %11.1f %12s %12s %12s %10s" $clock $kind 0 0.0 - - - -]
      }
      continue
    }
    lassign [dict get $totals [list $clock $kind]] count area internal switching leakage total
    puts [format "%-9s %-7s %6d %11.1f %12.3f %12.3f %12.4f %10.3f" $clock $kind $count $area [expr {$internal * 1e3}] \
      [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    if {$kind eq "all"} {
      set network [lmap sum $network value [dict get $totals [list $clock all]] {expr {$sum + $value}}]
    }
  }
}
lassign $network count area internal switching leakage total
puts [format "%-9s %-7s %6d %11.1f %12.3f %12.3f %12.4f %10.3f" network all $count $area [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
puts [format "clock network: %.3f mW of the design's %.3f mW (%.1f%%)" [expr {$total * 1e3}] $design_total \
  [expr {100.0 * $total * 1e3 / $design_total}]]
set clock_group [expr {[dict get $groups Clock total] * 1e3}]
puts [format "report_power clock group: %.3f mW (internal %.3f, switching %.3f) of %.3f mW" $clock_group \
  [expr {[dict get $groups Clock internal] * 1e3}] [expr {[dict get $groups Clock switching] * 1e3}] \
  [expr {[dict get $groups Total total] * 1e3}]]
puts "PASS clock cost, mode $mode, corner $corner"
