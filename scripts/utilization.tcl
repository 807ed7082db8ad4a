proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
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
if {![string is double -strict $low] || ![string is double -strict $high] || $low > $high} {
  fail "range $low to $high is not a range of percentages"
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
  }
}
if {$cell_count == 0} {
  fail "$input has no standard cells"
}

# RESULT
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "database   %s" $input]
puts [format "cells      %d, %.0f um2" $cell_count $cell_area]
puts [format "macros     %d, %.0f um2" $macro_count $macro_area]
puts [format "left out   %d fill, decap and tap cells, %.0f um2" $left_out_count $left_out_area]
puts [format "core       %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] $core_area]
set line [format "utilization %.2f%% (range %s to %s%%)" $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  fail $line
}
puts "PASS $line"
