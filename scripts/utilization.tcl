source scripts/floorplan_regions.tcl
set findings 0

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

proc finding {message} {
  global findings
  puts "FAIL utilization: $message"
  incr findings
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DATABASE
set input [setting UTILIZATION_DB build/lavenham_mcc/6_final.odb]
set low [setting UTILIZATION_MIN 52.0]
set high [setting UTILIZATION_MAX 54.0]
set density_limit [setting UTILIZATION_DENSITY_MAX 65.0]   ;# the specification's limit for any region
if {![string is double -strict $low] || ![string is double -strict $high] || $low > $high} {
  fail "range $low to $high is not a range of percentages"
}
if {![string is double -strict $density_limit] || $density_limit <= 0} {
  fail "local density limit $density_limit is not a percentage"
}
if {![file exists $input]} {
  fail "no database $input"
}
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail "$input has no core area"
}

# AREAS
# Fill and decap are both CORE SPACER in the kit's LEF. Antenna diodes count as cells.
set cell_area 0.0
set macro_area 0.0
set left_out_area 0.0
set cell_count 0
set macro_count 0
set left_out_count 0
set spare_area 0.0
set spare_count 0
set counted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]
      || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    set left_out_area [expr {$left_out_area + $area}]
    incr left_out_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    lappend counted $inst $area
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}
if {$cell_count == 0} {
  fail "$input has no standard cells"
}

# RESULT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "database   %s" $input]
puts [format "cells      %d, %.0f um2" $cell_count $cell_area]
puts [format "spares     %d of these cells, %.0f um2, %.2f points" $spare_count $spare_area \
  [expr {100.0 * $spare_area / $core_area}]]
puts [format "macros     %d, %.0f um2" $macro_count $macro_area]
puts [format "left out   %d fill, decap and tap cells, %.0f um2" $left_out_count $left_out_area]
puts [format "core       %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
set line [format "utilization %.2f%% (range %s to %s%%)" $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  finding $line
} else {
  puts "PASS $line"
}

# LOCAL DENSITY
# Cells count in the region that holds their center, over the row area inside the region, so halos and cut rows
# are left out.
if {[catch {floorplan_regions $block} regions]} {
  fail "no regions: $regions"
}
set region_cells [lrepeat [llength $regions] 0.0]
set unplaced 0
foreach {inst area} $counted {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  set found 0
  foreach region $regions {
    lassign $region name kind x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      lset region_cells $index [expr {[lindex $region_cells $index] + $area}]
      set found 1
      break
    }
    incr index
  }
  if {!$found} {
    incr unplaced
  }
}
set region_rows [lrepeat [llength $regions] 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index 0
  foreach region $regions {
    lassign $region name kind x1 y1 x2 y2
    set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      lset region_rows $index [expr {[lindex $region_rows $index] + double($dx) * $dy / $dbu / $dbu}]
    }
    incr index
  }
}

puts ""
puts [format "%-14s %-20s %-20s %11s %11s %8s" region "x (um)" "y (um)" "rows um2" "cells um2" density]
set kind_rows {band 0.0 spine 0.0 channel 0.0 gap 0.0}
set kind_cells {band 0.0 spine 0.0 channel 0.0 gap 0.0}
set over {}
foreach region $regions cells $region_cells rows $region_rows {
  lassign $region name kind x1 y1 x2 y2
  dict set kind_rows $kind [expr {[dict get $kind_rows $kind] + $rows}]
  dict set kind_cells $kind [expr {[dict get $kind_cells $kind] + $cells}]
  set span_x [format "%.1f to %.1f" [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
  set span_y [format "%.1f to %.1f" [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  if {$rows <= 0} {
    puts [format "%-14s %-20s %-20s %11.0f %11.0f %8s" $name $span_x $span_y $rows $cells "no rows"]
    if {$cells > 0} {
      lappend over [format "%s holds %.0f um2 of cells and no rows" $name $cells]
    }
    continue
  }
  set density [expr {100.0 * $cells / $rows}]
  puts [format "%-14s %-20s %-20s %11.0f %11.0f %7.1f%%" $name $span_x $span_y $rows $cells $density]
  if {$density > $density_limit} {
    lappend over [format "%s local density %.1f%% (over %s%%)" $name $density $density_limit]
  }
}
foreach {kind label} {spine "both spines" channel "all channels" gap "all gaps"} {
  set rows [dict get $kind_rows $kind]
  if {$rows > 0} {
    puts [format "%-14s %-20s %-20s %11.0f %11.0f %7.1f%%" $label "" "" $rows [dict get $kind_cells $kind] \
      [expr {100.0 * [dict get $kind_cells $kind] / $rows}]]
  }
}
puts ""
if {$unplaced} {
  lappend over "$unplaced cells lie in no region"
}
foreach line $over {
  finding $line
}
if {![llength $over]} {
  puts "PASS local density at most $density_limit% in every region"
}
if {$findings} {
  exit 1
}
