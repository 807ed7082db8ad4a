source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $build/6_final.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

# PATHS OF THE CHANGE
# The read data bit 4 register loads BUILD's new field, and WINDOW bit 7 feeds the scheduler's copy in core_clk.
proc register_pin {pattern pin} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 1} {
    error "[llength $cells] registers match $pattern: [lmap cell $cells {get_full_name $cell}]"
  }
  return [get_pins [get_full_name $cells]/$pin]
}
set read_data [register_pin {bus_read_data[4]$*} D]
set window [register_pin {cfg_window[7]$*} CLK]

proc worst {corner delay args} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

puts [format "%-44s %-6s %-6s %s" path corner check "slack (ns) and start point"]
foreach corner {slow fast} {
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  foreach clock {core_clk axil_clk} {
    puts [format "%-44s %-6s %-6s %s" "$clock to read data bit 4" $corner $check \
      [worst $corner $delay -from [get_clocks $clock] -to $read_data]]
    puts [format "%-44s %-6s %-6s %s" "WINDOW bit 7 to $clock" $corner $check \
      [worst $corner $delay -from $window -to [get_clocks $clock]]]
  }
  puts [format "%-44s %-6s %-6s %s" "into WINDOW bit 7" $corner $check \
    [worst $corner $delay -to [register_pin {cfg_window[7]$*} D]]]
}
