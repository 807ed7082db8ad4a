source flow/lavenham_mcc/setup.tcl
set corner $::env(CHECK_CORNER)
set model_file $::env(CHECK_MODEL)
set tolerance_ratio 0.05
set tolerance_ns 0.020

set port_groups {
  ingress_in {s_axis_tdata s_axis_tvalid s_axis_tlast}
  ingress_out {s_axis_tready}
  composite_out {duc_data duc_valid}
  control_in {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_bready s_axil_araddr
    s_axil_arvalid s_axil_rready}
  control_out {s_axil_awready s_axil_wready s_axil_bresp s_axil_bvalid s_axil_arready s_axil_rdata s_axil_rresp
    s_axil_rvalid irq}
  scan_in {scan_in scan_en test_mode}
  scan_out {scan_out}
  resets {core_rst_n pkt_rst_n axil_rst_n}
}

proc fail {message} {
  puts "FAIL model $::corner: $message"
  exit 1
}

# MODEL
# A setup or hold arc is the larger of its rise and fall constraints. A clock-to-output arc is the larger of its
# rise and fall delays, read from the load table at the pin's own capacitance, which is the load that the model
# was written at.
proc at_load {index values load} {
  set last [expr {[llength $index] - 2}]
  set i 0
  while {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
  return [split [string map {" " ""} $text] ,]
}

if {![file readable $model_file]} {
  fail "cannot read $model_file"
}
set file [open $model_file]
set model {}
set insertion {}
set capacitance {}
set pin ""
set depth 0
set timing_depth -1
while {[gets $file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
  } elseif {$timing_depth < 0 && [regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> value]} {
    dict set capacitance $pin $value
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set timing_depth $depth
    set timing {related "" type ""}
    set table ""
  } elseif {$timing_depth >= 0} {
    if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> value]} {
      dict set timing related $value
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> value]} {
      dict set timing type $value
    } elseif {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> value]} {
      dict set timing $table index [numbers $value]
    } elseif {[regexp {^\s*values\("([^"]*)"\)} $line -> value]} {
      dict set timing $table values [numbers $value]
    }
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_depth < 0 || $depth > $timing_depth} {
    continue
  }

  # End of a timing group
  set timing_depth -1
  set type [dict get $timing type]
  set related [dict get $timing related]
  switch -- $type {
    setup_rising - hold_rising {
      set tables {rise_constraint fall_constraint}
      set load {}
    }
    rising_edge {
      set tables {cell_rise cell_fall}
      set load [dict get $capacitance $pin]
    }
    min_clock_tree_path - max_clock_tree_path {
      set tables {cell_rise cell_fall}
      set load {}
    }
    default {
      fail "$pin has an arc of type '$type' that this check does not read"
    }
  }
  set found {}
  foreach name $tables {
    if {![dict exists $timing $name values]} {
      continue
    }
    set values [dict get $timing $name values]
    if {[dict exists $timing $name index]} {
      if {$load eq ""} {
        fail "$pin $type: $name has a table where a single value was expected"
      }
      lappend found [at_load [dict get $timing $name index] $values $load]
    } elseif {[llength $values] == 1} {
      lappend found [lindex $values 0]
    } else {
      fail "$pin $type: $name has [llength $values] values and no index"
    }
  }
  if {![llength $found]} {
    fail "$pin $type has no values"
  }
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    dict set insertion $pin $type $found
  } else {
    set key [list $pin $type $related]
    if {[dict exists $model $key]} {
      lappend found [dict get $model $key]
    }
    dict set model $key [tcl::mathfunc::max {*}$found]
  }
}
close $file
if {$depth != 0} {
  fail "$model_file ends inside a group"
}
if {![dict size $model]} {
  fail "$model_file holds no arcs"
}

# ROUTED DESIGN
# The session gets the conditions that write_timing_model gave the model: propagated clocks without source
# latency, and no port delays, drivers, loads or derates. Uncertainty does not enter the figures below.
read_db $::env(CHECK_DB)
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set file [open $sdc_func]
set text [read $file]
close $file
foreach command {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate} {
  set text [regsub -all -line "^$command .*\$" $text ""]
}
set flat_sdc [file join $::env(CHECK_DIR) ${design}_${corner}_flat.sdc]
file mkdir $::env(CHECK_DIR)
set file [open $flat_sdc w]
puts $file $text
close $file
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set clock_port {}
foreach clock [all_clocks] {
  dict set clock_port [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set routed {}

# Clock to output
# The latest arrival at each output from each clock's rising edge, as write_timing_model takes it. This runs
# before any input has a delay, so that no input reaches an output. The arrivals are read from the output's
# vertex, whose path tags name the launching clock and edge, after a full update of the timing.
sta::worst_slack_cmd max
foreach port [all_outputs] {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^]max (\S+) \^ } [$path tag] -> clock_name]} {
        continue
      }
      set key [list [get_full_name $port] rising_edge [dict get $clock_port $clock_name]]
      set value [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock_name] time rise]}]]
      if {![dict exists $routed $key] || $value > [dict get $routed $key]} {
        dict set routed $key $value
      }
    }
    $paths finish
  }
}

# Setup and hold
# The inputs arrive at 0 on the rising edge of one clock at a time, and only paths captured by that clock count,
# so the capture edge drops out. A setup arc is then the data delay less the capture clock's latency plus
# the register's setup time, and a hold arc the latency less the data delay plus the hold time.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [dict values $clock_port]} {
    lappend inputs $port
  }
}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock $inputs
  foreach side {max min} type {setup_rising hold_rising} {
    foreach end [find_timing_paths -from $inputs -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1000] {
      set capture [$end target_clk]
      if {$capture eq "NULL" || [get_name $capture] ne [get_name $clock]} {
        continue
      }
      set data [sta::time_sta_ui [$end data_arrival_time]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
      set key [list [get_full_name [get_property $end startpoint]] $type [dict get $clock_port [get_name $clock]]]
      if {![dict exists $routed $key] || $value > [dict get $routed $key]} {
        dict set routed $key $value
      }
    }
  }
  unset_input_delay -clock $clock $inputs
}

# COMPARISON
proc group_of {port} {
  set base [regsub {\[[0-9]+\]$} $port ""]
  foreach {group names} $::port_groups {
    if {$base in $names} {
      return $group
    }
  }
  return ""
}

set failures {}
set rows {}
foreach key [lsort -unique [concat [dict keys $model] [dict keys $routed]]] {
  lassign $key port type clock
  set group [group_of $port]
  if {$group eq ""} {
    lappend failures "$port $type to $clock is in no port group"
    continue
  }
  set in_model [dict exists $model $key]
  set in_design [dict exists $routed $key]
  set model_value [expr {$in_model ? [dict get $model $key] : ""}]
  set design_value [expr {$in_design ? [dict get $routed $key] : ""}]
  if {!$in_model} {
    lappend failures [format "%s %s to %s has no arc in the model, the design gives %.3f ns" $port $type $clock $design_value]
    set difference Inf
  } elseif {!$in_design} {
    lappend failures [format "%s %s to %s has no path in the design, the model gives %.3f ns" $port $type $clock $model_value]
    set difference Inf
  } else {
    set difference [expr {abs($model_value - $design_value)}]
    set limit [expr {max($tolerance_ns, $tolerance_ratio * abs($design_value))}]
    if {$difference > $limit} {
      lappend failures [format "%s %s to %s differs by %.3f ns (model %.3f, design %.3f, limit %.3f)" \
        $port $type $clock $difference $model_value $design_value $limit]
    }
  }
  dict lappend rows [list $group $type $clock] [list $port $model_value $design_value $difference]
}

# Ports without arcs
# An unread input, a constant output and the test controls held in function have no arc on either side.
set seen {}
foreach key [concat [dict keys $model] [dict keys $routed]] {
  dict set seen [lindex $key 0] 1
}
set without {}
foreach port [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}] {
  if {$port ni [dict values $clock_port] && ![dict exists $seen $port]} {
    lappend without $port
  }
}

# TABLE
puts [format "\nModel %s against the routed design at %s (ns)" [file tail $model_file] $corner]
puts [format "%-14s %-15s %-9s %5s %8s %8s %10s  %-20s %s" group check clock ports model design difference "at port" result]
foreach {group names} $port_groups {
  foreach row_key [lsort [dict keys $rows]] {
    lassign $row_key row_group type clock
    if {$row_group ne $group} {
      continue
    }
    set worst_model -Inf
    set worst_design -Inf
    set worst_difference -1
    set worst_port ""
    foreach entry [dict get $rows $row_key] {
      lassign $entry port model_value design_value difference
      if {$model_value ne ""} {
        set worst_model [expr {max($worst_model, $model_value)}]
      }
      if {$design_value ne ""} {
        set worst_design [expr {max($worst_design, $design_value)}]
      }
      if {$difference > $worst_difference} {
        set worst_difference $difference
        set worst_port $port
      }
    }
    set result pass
    foreach failure $failures {
      foreach entry [dict get $rows $row_key] {
        if {[string first "[lindex $entry 0] $type to $clock " $failure] == 0} {
          set result FAIL
        }
      }
    }
    puts [format "%-14s %-15s %-9s %5d %8.3f %8.3f %10.3f  %-20s %s" $group [string map {_rising "" rising_edge clock_to_output} $type] \
      $clock [llength [dict get $rows $row_key]] $worst_model $worst_design $worst_difference $worst_port $result]
  }
}

puts "Ports without an arc in the model or a path in the design: [expr {[llength $without] ? [join $without {, }] : {none}}]"

puts [format "\nClock insertion delay in the model at %s (ns)" $corner]
puts [format "%-9s %8s %8s" clock min max]
if {![dict size $insertion]} {
  puts "none: the model has no clock tree path"
}
dict for {clock paths} $insertion {
  set early -
  set late -
  if {[dict exists $paths min_clock_tree_path]} {
    set early [format %.3f [tcl::mathfunc::min {*}[dict get $paths min_clock_tree_path]]]
  }
  if {[dict exists $paths max_clock_tree_path]} {
    set late [format %.3f [tcl::mathfunc::max {*}[dict get $paths max_clock_tree_path]]]
  }
  puts [format "%-9s %8s %8s" $clock $early $late]
}
puts ""

foreach failure $failures {
  puts "FAIL model $corner: $failure"
}
if {[llength $failures]} {
  puts "FAIL model check $corner: [llength $failures] of [dict size $model] arcs"
  exit 1
}
puts "PASS model check $corner: [dict size $model] arcs within [expr {round($tolerance_ratio * 100)}]% or [expr {round($tolerance_ns * 1000)}] ps"
