source scripts/floorplan_regions.tcl

proc fail {message} {
  puts "FAIL unit map: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# UNITS
# Each unit with its color and the instances of the top level that it holds. The clock tree and repair buffers form a
# grey class of their own. The macros are drawn but counted in no unit.
set units {
  ingress                    #e6194b {u_ingress}
  "slot queues"              #f58231 {u_slot_queue}
  "channel control"          #ffe119 {u_channel}
  scheduler                  #bfef45 {u_scheduler}
  "context and history mux"  #3cb44b {u_context}
  Farrow                     #42d4f4 {u_farrow}
  "rotator and sine table"   #4363d8 {u_rotator}
  gain                       #911eb4 {u_gain}
  summer                     #f032e6 {u_summer}
  "rate loop"                #fabed4 {u_rate_loop}
  "register bank"            #ffffff {u_regs}
  "AXI-Lite slave"           #9a6324 {u_axil_slave}
  MBIST                      #800000 {u_mbist}
  "resets and test"          #aaffc3 {u_core_reset u_pkt_reset u_axil_reset u_pkt_ready_sync}
}
set repair_unit "clock tree and repair"
set repair_color #808080
set spare_unit "spare cells"
set spare_color #fffac8
set spare_used_color #ff4040

# Cells that reach only ports, such as the ties of unused outputs, go to the unit of the interface.
set port_units {
  s_axis_*  ingress
  duc_*     summer
  s_axil_*  "AXI-Lite slave"
  irq       "register bank"
  scan_*    "resets and test"
  test_mode "resets and test"
  *_rst_n   "resets and test"
}

set unit_names {}
set instance_units [dict create]
foreach {unit color instances} $units {
  lappend unit_names $unit
  foreach instance $instances {
    dict set instance_units $instance $unit
  }
}
dict for {pattern unit} $port_units {
  if {$unit ni $unit_names} {
    fail "port rule $pattern names no unit ($unit)"
  }
}

# RTL CONNECTIONS
# Synthesis names a register after the net that it drives. A register on an output of an instance can therefore carry
# a top-level net name (cfg_freq), and one on a net that feeds an input of another instance can carry that instance's
# port name (g_carrier[0].u_channel.wr_data). Both are traced to the instance whose output drives the net.
proc read_text {path} {
  if {![file exists $path]} {
    fail "no file $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text
  return $text
}

proc module_inputs {module} {
  set inputs {}
  foreach {match port} [regexp -all -inline -line {^\s*input\s+(?:wire\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\w+)} \
      [read_text rtl/$module.v]] {
    lappend inputs $port
  }
  return $inputs
}

set top_text [read_text rtl/lavenham_mcc.v]
set genvars {}
foreach {match name} [regexp -all -inline {genvar\s+(\w+)\s*;} $top_text] {
  lappend genvars $name
}
set instance_modules [dict create]
set instance_ports [dict create]
set module_input_lists [dict create]
set net_drivers [dict create]
foreach {match module instance connections} [regexp -all -inline \
    {\m(mcc_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(((?:[^;])*?)\)\s*;} $top_text] {
  dict set instance_modules $instance $module
  set inputs [module_inputs $module]
  dict set module_input_lists $instance $inputs
  foreach {match port expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)} $connections] {
    dict set instance_ports $instance $port $expression
    if {$port in $inputs} continue
    foreach net [regexp -all -inline {\m[A-Za-z_]\w*} $expression] {
      if {$net ni $genvars} {
        dict set net_drivers $net $instance
      }
    }
  }
}
if {![dict size $instance_modules]} {
  fail "no instances found in rtl/lavenham_mcc.v"
}
dict for {instance module} $instance_modules {
  if {![dict exists $instance_units $instance]} {
    fail "instance $instance ($module) of the RTL has no unit"
  }
}
dict for {instance unit} $instance_units {
  if {![dict exists $instance_modules $instance]} {
    fail "unit $unit names $instance, which the RTL does not instantiate"
  }
}
proc net_unit {net} {
  global net_drivers instance_units
  if {![dict exists $net_drivers $net]} {
    return ""
  }
  return [dict get $instance_units [dict get $net_drivers $net]]
}

# Returns {unit rule} for a register or clock gate, or an empty list.
proc register_unit {name} {
  global instance_units instance_ports module_input_lists
  regsub {\$.*$} [string map {\\[ [ \\] ]} $name] {} name
  if {[regexp {^(?:g_carrier\[\d+\]\.)?(u_\w+)\.([A-Za-z_]\w*)} $name -> instance local]} {
    if {![dict exists $instance_units $instance]} {
      return {}
    }
    if {$local ni [dict get $module_input_lists $instance]} {
      return [list [dict get $instance_units $instance] name]
    }
    set expression [dict get $instance_ports $instance $local]
    foreach net [regexp -all -inline {\m[A-Za-z_]\w*} $expression] {
      set unit [net_unit $net]
      if {$unit ne ""} {
        return [list $unit net]
      }
    }
    return {}
  }
  if {[regexp {^([A-Za-z_]\w*)} $name -> net]} {
    set unit [net_unit $net]
    if {$unit ne ""} {
      return [list $unit net]
    }
  }
  return {}
}

# DATABASE
set input [setting UNIT_MAP_DB build/lavenham_mcc/3_place.odb]
set table [setting UNIT_MAP_TABLE unit_map.txt]
set boxes [setting UNIT_MAP_BOXES unit_map.csv]
if {![file exists $input]} {
  fail "no database $input"
}
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set regions [floorplan_regions $block]

# CELL CLASSES
# Registers and clock gates are known by name, flow buffers and delay cells by master and a name that synthesis
# does not give, and every other standard cell by connectivity.
set unit_of [dict create]
set rule_of [dict create]
set logic {}
set traced [dict create]
set unplaced 0
set unnamed {}
set left_out 0
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set unit_of $inst macro
    continue
  }
  if {[$master getType] ne "CORE"} {
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_} $name -> group]} {
    dict set unit_of $inst $spare_unit
    dict set rule_of $inst spare
    dict lappend spare_groups $group $inst
  } elseif {[$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
    set found [register_unit $name]
    if {![llength $found]} {
      lappend unnamed $name
      continue
    }
    dict set unit_of $inst [lindex $found 0]
    dict set rule_of $inst [lindex $found 1]
  } elseif {![regexp {^_\d+_$} $name] && [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [$master getName]]} {
    dict set unit_of $inst $repair_unit
    dict set rule_of $inst repair
    dict set traced $inst 1
  } else {
    lappend logic $inst
    dict set traced $inst 1
  }
}
if {$unplaced} {
  fail "$unplaced cells of $input are not placed"
}
if {[llength $unnamed]} {
  fail "[llength $unnamed] registers match no unit, for example [lindex $unnamed 0]"
}
foreach instance [dict keys $instance_units] {
  set register_count($instance) 0
}
dict for {inst unit} $unit_of {
  if {$unit ne "macro" && [regexp {^(?:g_carrier\\?\[\d+\\?\]\.)?(u_\w+)} [$inst getName] -> instance]
      && [info exists register_count($instance)]} {
    incr register_count($instance)
  }
}
foreach instance [lsort [array names register_count]] {
  if {!$register_count($instance)} {
    fail "$input has no registers of $instance ([dict get $instance_units $instance])"
  }
}

# CONNECTIVITY
# A logic cell belongs to the unit whose registers its outputs reach through logic and buffers, at their D pins, at
# clock gate enables or at macro pins, by the majority of the registers reached. Cells that reach none take the
# majority of the registers that drive them (the reset muxes), then of the registers that they reach at any pin (the
# ties on unused resets), and cells between ports only take the port's unit.
proc is_traced {inst} {
  global traced
  return [dict exists $traced $inst]
}

proc port_unit {name} {
  global port_units
  dict for {pattern unit} $port_units {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc reached {inst direction} {
  global memo unit_of
  set key "$direction $inst"
  if {[info exists memo($key)]} {
    return $memo($key)
  }
  set memo($key) {}
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$direction eq "backward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    foreach other [$net getITerms] {
      set next [$other getInst]
      if {$next eq $inst} continue
      # Antenna diodes and other cells that are not CORE cells belong to no unit.
      if {![is_traced $next] && ![dict exists $unit_of $next]} continue
      set pin [[$other getMTerm] getName]
      if {$direction eq "backward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      if {[is_traced $next]} {
        lappend ends {*}[reached $next $direction]
      } elseif {$direction ne "forward" || [dict get $unit_of $next] eq "macro" || $pin in {D GATE}} {
        lappend ends $next
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends "port [$bterm getName]"
    }
  }
  set memo($key) [lsort -unique $ends]
  return $memo($key)
}

proc majority {ends} {
  global unit_of unit_names instance_units
  set counts [dict create]
  foreach end $ends {
    if {[string match "port *" $end]} continue
    set unit [dict get $unit_of $end]
    if {$unit eq "macro"} {
      set unit [dict get $instance_units u_channel]
    }
    dict incr counts $unit
  }
  set best ""
  set most 0
  foreach unit $unit_names {
    if {[dict exists $counts $unit] && [dict get $counts $unit] > $most} {
      set best $unit
      set most [dict get $counts $unit]
    }
  }
  return $best
}

set orphans {}
foreach inst $logic {
  set forward [reached $inst forward]
  set unit [majority $forward]
  set rule forward
  if {$unit eq ""} {
    set backward [reached $inst backward]
    set unit [majority $backward]
    set rule backward
  }
  if {$unit eq ""} {
    set loads [reached $inst loads]
    set unit [majority $loads]
    set rule loads
  }
  if {$unit eq ""} {
    set rule port
    foreach end [concat $forward $backward] {
      if {[string match "port *" $end]} {
        set unit [port_unit [lindex $end 1]]
        if {$unit ne ""} break
      }
    }
  }
  if {$unit eq ""} {
    lappend orphans [$inst getName]
    continue
  }
  dict set unit_of $inst $unit
  dict set rule_of $inst $rule
}
if {[llength $orphans]} {
  fail "no rule assigns [llength $orphans] cells, for example [lrange $orphans 0 4]"
}

# REGION TOTALS
# Each cell counts in the region that holds its center.
proc region_column {name} {
  switch -glob -- $name {
    "channel *" {return channels}
    "gap *" {return gaps}
    default {return $name}
  }
}
set columns {"south band" "south spine" channels gaps "center band" "north spine" "north band" other}
set rule_names {name net forward backward loads port repair spare}
set classes [concat $unit_names [list $repair_unit $spare_unit]]
foreach unit $classes {
  set stats($unit) [dict create cells 0 area 0.0 x 0.0 y 0.0 x1 {} y1 {} x2 {} y2 {}]
  foreach rule $rule_names {
    set rules($unit,$rule) 0
  }
  foreach column $columns {
    set shares($unit,$column) 0.0
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set csv [open $boxes w]
puts $csv "kind,name,detail,x1,y1,x2,y2"
set die [$block getDieArea]
puts $csv "die,,,[um [$die xMin]],[um [$die yMin]],[um [$die xMax]],[um [$die yMax]]"
foreach region $regions {
  lassign $region name kind x1 y1 x2 y2
  puts $csv "region,$name,$kind,[um $x1],[um $y1],[um $x2],[um $y2]"
}
foreach {unit color instances} $units {
  puts $csv "unit,$unit,$color,,,,"
}
puts $csv "unit,$repair_unit,$repair_color,,,,"
puts $csv "unit,$spare_unit,$spare_color,,,,"

dict for {inst unit} $unit_of {
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  if {$unit eq "macro"} {
    puts $csv "macro,[string map {\\ {}} [$inst getName]],,$x1,$y1,$x2,$y2"
    continue
  }
  puts $csv "cell,$unit,,$x1,$y1,$x2,$y2"
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set record $stats($unit)
  dict incr record cells
  dict set record area [expr {[dict get $record area] + $area}]
  dict set record x [expr {[dict get $record x] + $area * $x / $dbu}]
  dict set record y [expr {[dict get $record y] + $area * $y / $dbu}]
  foreach key {x1 y1} {
    dict set record $key [expr {[dict get $record $key] eq "" ? [set $key] : min([dict get $record $key], [set $key])}]
  }
  foreach key {x2 y2} {
    dict set record $key [expr {[dict get $record $key] eq "" ? [set $key] : max([dict get $record $key], [set $key])}]
  }
  set stats($unit) $record
  incr rules($unit,[dict get $rule_of $inst])
  set column other
  foreach region $regions {
    lassign $region name kind left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set column [region_column $name]
      break
    }
  }
  set shares($unit,$column) [expr {$shares($unit,$column) + $area}]
}

# One marker for each spare group, on the box of its cells
dict for {group insts} $spare_groups {
  set box [[lindex $insts 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  puts $csv "spare,$group,$spare_color,[um $x1],[um $y1],[um $x2],[um $y2]"
}

# A spare gate whose output drives a net has been taken by a change, and its group gets a marker of its own.
set spares_used {}
dict for {group insts} $spare_groups {
  set used {}
  foreach inst $insts {
    if {[regexp {_(flop|tielo_\d|tiehi)$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend used $inst
      }
    }
  }
  if {![llength $used]} continue
  lappend spares_used {*}$used
  set box [[lindex $used 0] getBBox]
  puts $csv "spare_used,$group,$spare_used_color,[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
}
close $csv

# TABLE
set report [open $table w]
puts $report "Cells of [file tail $input] by unit. The regions are taken from the macro placement, and a unit's"
puts $report "share of a region is the share of its cell area whose cell centers lie there. Channels are the six"
puts $report "channels between the macros of a pair, and gaps the strips between pairs. Macros, fill, decap and"
puts $report "taps are left out."
puts $report ""
puts $report [format "%-12s %8s %8s %8s %8s" region x1 y1 x2 y2]
foreach region $regions {
  lassign $region name kind x1 y1 x2 y2
  puts $report [format "%-12s %8.1f %8.1f %8.1f %8.1f" $name [um $x1] [um $y1] [um $x2] [um $y2]]
}
puts $report ""
set heading [format "%-24s %6s %7s %6s %6s %6s %6s %6s %6s" unit cells area x1 y1 x2 y2 x y]
set subheading [format "%-24s %6s %7s %27s %13s" "" "" um2 "bounding box um" "centroid um"]
foreach {first second} {south band south spine chan- nels gaps "" center band north spine north band other ""} {
  append heading [format " %6s" $first]
  append subheading [format " %6s" $second]
}
puts $report $heading
puts $report $subheading
foreach unit $classes {
  set record $stats($unit)
  set area [dict get $record area]
  if {![dict get $record cells]} {
    puts $report [format "%-24s %6d" $unit 0]
    continue
  }
  set line [format "%-24s %6d %7.0f %6.0f %6.0f %6.0f %6.0f %6.0f %6.0f" $unit [dict get $record cells] $area \
    [dict get $record x1] [dict get $record y1] [dict get $record x2] [dict get $record y2] \
    [expr {[dict get $record x] / $area}] [expr {[dict get $record y] / $area}]]
  foreach column $columns {
    append line [format " %5.1f%%" [expr {100.0 * $shares($unit,$column) / $area}]]
  }
  puts $report $line
}

puts $report ""
puts $report "Cells by the rule that assigned them. Registers and clock gates go by their own name (name) or by"
puts $report "the RTL instance that drives the net they are named after (net). Logic cells go by the majority of"
puts $report "the registers whose D pins, clock gate enables or macro pins they reach (forward), else of the"
puts $report "registers that drive them (backward), else of the registers they reach at any pin (loads), else by"
puts $report "the port they reach (port). Buffers, inverters and delay cells that the flow inserted form their own"
puts $report "class (buffer), and the cells of the [dict size $spare_groups] spare groups, known by name, another (spare)."
if {[llength $spares_used]} {
  puts $report "Spare gates in use (red markers): [lmap inst $spares_used {$inst getName}]."
} else {
  puts $report "No spare gate is in use."
}
puts $report ""
set heading [format %-24s unit]
foreach rule $rule_names {
  append heading [format " %8s" [expr {$rule eq "repair" ? "buffer" : $rule}]]
}
puts $report $heading
foreach unit [concat $classes total] {
  set line [format %-24s $unit]
  foreach rule $rule_names {
    if {$unit ne "total"} {
      dict incr totals $rule $rules($unit,$rule)
      append line [format " %8d" $rules($unit,$rule)]
    } else {
      append line [format " %8d" [dict get $totals $rule]]
    }
  }
  puts $report $line
}
puts $report ""
puts $report "$left_out fill, decap, tap and other physical cells were left out."
close $report
puts "unit map: [dict size $unit_of] cells and macros of $input, table $table, boxes $boxes"
