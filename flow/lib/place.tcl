source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $build/2_floorplan.odb
source flow/lib/views.tcl
source flow/lib/constraints.tcl
read_constraints $sdc_func
set rc_script $pre_route_rc_script
source flow/lib/parasitics.tcl
set_dont_use $dont_use

# BIST CONTROLLER
# The controller reaches all twelve macros through the register stage beside each channel, so it is fenced into the
# center band just west of the channel mouths, half-way between the stacks. Left to the placer, it lay in the
# channels of carriers 1 and 2 (run 21), and its gated clock branch arrived 0.69 ns after the rest of core_clk. Only
# the named cells join the fence, and its logic follows them.
source scripts/floorplan_regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set regions [floorplan_regions $block]
lassign [lsearch -inline -index 0 $regions "center band"] name kind band_left band_bottom band_right band_top
set mouth_x [lindex [lsearch -inline -index 1 $regions channel] 2]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set fence_left [expr {[$core xMin] + ($mouth_x - 100 * $dbu - [$core xMin]) / $site_width * $site_width}]
set fence_right [expr {$fence_left + 80 * $dbu / $site_width * $site_width}]
set fence_bottom [expr {[$core yMin] + (($band_bottom + $band_top) / 2 - 30 * $dbu - [$core yMin]) / $row_height * $row_height}]
set fence_top [expr {$fence_bottom + 16 * $row_height}]
set region [odb::dbRegion_create $block mbist]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_left $fence_bottom $fence_right $fence_top
set group [odb::dbGroup_create $region mbist]
foreach inst [$block getInsts] {
  if {[string match {u_mbist.*} [$inst getName]]} {
    $group addInst $inst
  }
}
puts [format "BIST fence: %d cells in %.2f %.2f %.2f %.2f" [llength [$group getInsts]] \
  [expr {$fence_left / double($dbu)}] [expr {$fence_bottom / double($dbu)}] \
  [expr {$fence_right / double($dbu)}] [expr {$fence_top / double($dbu)}]]
if {![llength [$group getInsts]]} {
  error "no BIST controller cell matched u_mbist.*"
}

# GLOBAL PLACEMENT
set options [list -density $place_density -pad_left $cell_padding -pad_right $cell_padding]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options
write_db $build/3_1_global.odb

# CHANNEL CELLS
# Global placement drew some channel registers to the macro pins of a neighbouring pair (run 10: 173 of 3,942 cells,
# most of carrier 5's write registers in channel 4). A channel cell outside its own pair's span goes back into that
# span, into its own channel when it lies east of the spine, before the chains are stitched and the cells legalized.
# Legalization can push a few of them into a gap again, so the step is repeated after it.
# Timing-driven global placement keeps the buffers of its own repair (7,512 in run 21), and the buffers and logic of
# carrier 5's macro pins stayed in carrier 4's channel when their registers went back (0.74 to 0.80 ns at the pins).
# Only registers keep their names, so a cell in a channel or gap without a channel name goes with a carrier's channel
# cells when every load that it reaches through other unnamed logic is one of that carrier's channel cells or macros.
proc logic_carrier {inst ports} {
  set sequential {^sg13g2_(sdf|df|dl|slgcp|lgcp|tie)}
  if {[regexp $sequential [[$inst getMaster] getName]]} {
    return -1
  }
  set carriers [dict create]
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        return -1
      }
      foreach other [$net getITerms] {
        if {![$other isInputSignal]} continue
        set other_inst [$other getInst]
        if {[dict exists $seen [$other_inst getName]]} continue
        dict set seen [$other_inst getName] 1
        if {[dict size $seen] > 32} {
          return -1
        }
        set carrier -1
        if {[[$other_inst getMaster] isBlock]} {
          regexp {^g_carrier\\?\[(\d+)\\?\]} [$other_inst getName] -> carrier
        } else {
          set carrier [channel_carrier $other_inst $ports]
          if {$carrier < 0 && ![regexp $sequential [[$other_inst getMaster] getName]] &&
              ![regexp {^g_carrier\\?\[} [$other_inst getName]]} {
            lappend queue $other_inst
            continue
          }
        }
        if {$carrier < 0} {
          return -1
        }
        dict set carriers $carrier 1
      }
    }
  }
  if {[dict size $carriers] != 1} {
    return -1
  }
  return [lindex [dict keys $carriers] 0]
}

proc return_channel_cells {} {
  set block [ord::get_db_block]
  set channel_ports [channel_inputs]
  set channels [dict create]
  foreach region [floorplan_regions $block] {
    lassign $region name kind left bottom right top
    if {$kind eq "channel"} {
      dict set channels [lindex $name 1] [list $left $bottom $right $top]
    }
  }
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {^g_carrier\\?\[(\d+)\\?\]} [$inst getName] -> carrier
      set box [$inst getBBox]
      dict lappend pairs $carrier [$box yMin] [$box yMax]
    }
  }
  set macro_west [lindex [dict get $channels 0] 0]
  set margin [expr {8 * [$block getDbUnitsPerMicron]}]
  set moved 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set carrier [channel_carrier $inst $channel_ports]
    if {$carrier < 0 && $x > $macro_west && ![[$inst getMaster] isBlock]} {
      set carrier [logic_carrier $inst $channel_ports]
    }
    if {$carrier < 0} continue
    set pair [lsort -integer [dict get $pairs $carrier]]
    lassign [dict get $channels $carrier] channel_left channel_bottom channel_right channel_top
    if {$y >= [lindex $pair 0] && $y <= [lindex $pair end]} continue
    if {$x < $channel_left} {
      set low [expr {[lindex $pair 0] + $margin}]
      set high [expr {[lindex $pair end] - $margin}]
    } else {
      set low [expr {$channel_bottom + $margin}]
      set high [expr {$channel_top - $margin}]
    }
    set y [expr {min(max($y, $low), $high)}]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr moved
  }
  puts "channel cells: $moved moved back to their own pair"
}
return_channel_cells

# PORT REGISTERS
# Every data input must reach its first register, and every output leave its last one, within about 100 um of the
# pin, and timing-driven placement had pulled some of them 400 to 600 um inward toward their logic (duc_data and
# s_axis_tready). Each register that a signal port reaches through buffers alone is moved in front of its pin, 15
# um inside the core, before legalization.
proc port_registers {net direction depth} {
  set found {}
  if {$depth > 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$direction eq "INPUT" && ![$iterm isInputSignal] || $direction eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    if {[string match sg13g2_sdfr* $master]} {
      lappend found $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      set next [[$inst findITerm [expr {$direction eq "INPUT" ? "X" : "A"}]] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[port_registers $next $direction [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {15 * $dbu}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  if {[regexp {clk|rst|^scan_|^test_mode} [$bterm getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach inst [port_registers [$bterm getNet] [$bterm getIoType] 0] {
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr moved
  }
}
puts "port registers: $moved moved in front of their pins"

# TIE CELLS
# Shared once the loads are placed (ties.tcl), by the radius and count of setup.tcl.
source flow/lib/ties.tcl
share_ties [lindex $tie_high 0] [lindex $tie_high 1] $tie_share_radius $tie_share_loads
share_ties [lindex $tie_low 0] [lindex $tie_low 1] $tie_share_radius $tie_share_loads

# SPARE CELLS
# Placed before the chains are stitched, so that each spare flop joins the chain of its clock.
source flow/lavenham_mcc/spares.tcl
place_spares $block

source flow/lib/scan_chains.tcl
check_constraints

# PORT BUFFERS AND REPAIR
# Repair skips nets held constant, so the test inputs are released while their trees get buffered. Held at their
# functional values again, some slews read higher, and a second pass repairs those.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# DETAILED PLACEMENT
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
return_channel_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# REPORTS
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -digits 3 -fields {slew cap fanout}

write_db $build/3_place.odb
