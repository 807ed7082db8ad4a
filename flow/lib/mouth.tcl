# MOUTH REPEATERS
# The resizer buffers a net that reaches into a channel on a Steiner tree across the macros, while its route goes out
# along the spine and in through the channel's west mouth, so such nets kept their slew misses through every repair
# (run 21: 155 at slow). Each net that enters a channel from elsewhere and misses the threshold there at slow gets an
# sg13g2_buf_4 at that channel's mouth, which drives the net's loads inside it. The caller legalizes the new cells
# and routes the changed nets. Returns the changed nets.
proc mouth_repeaters {prefix threshold limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Slew misses at slow against the threshold
  set_max_transition $threshold [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene slow
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set nets [dict create]
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }

  # Channels
  set channels {}
  set mouth_x ""
  foreach region [floorplan_regions $block] {
    lassign $region name kind left bottom right top
    if {$kind eq "channel"} {
      lappend channels [list [lindex $name 1] $bottom $top]
      set mouth_x $left
    }
  }
  if {![llength $channels]} {
    error "mouth repeaters: no channel found"
  }

  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  set changed {}
  dict for {name flag} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$x <= $mouth_x} continue
      foreach channel $channels {
        lassign $channel carrier bottom top
        if {$y >= $bottom && $y <= $top} {
          dict lappend groups $carrier $iterm
          break
        }
      }
    }
    dict for {carrier loads} $groups {
      lassign [lsearch -inline -index 0 $channels $carrier] carrier bottom top
      if {$driver_x > $mouth_x && $driver_y >= $bottom && $driver_y <= $top} continue
      set buffer [odb::dbInst_create $block $master ${prefix}_repeater_$added]
      set branch [odb::dbNet_create $block ${prefix}_repeater_net_$added]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$mouth_x - 8 * $dbu}] [expr {($bottom + $top) / 2}]
      $buffer setPlacementStatus PLACED
      lappend changed $net $branch
      incr added
    }
  }
  puts "mouth repeaters: [dict size $nets] nets over $threshold ns at slow, $added repeaters"
  return $changed
}
