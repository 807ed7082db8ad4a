# MOUTH REPEATERS
# The resizer buffers a net that reaches into a channel on a Steiner tree across the macros, while its route goes out
# along the spine and in through the channel's west mouth, so such nets kept their slew misses through every repair
# (run 21: 155 at slow). Each net that enters a channel or gap from elsewhere and misses the threshold there at slow
# gets an sg13g2_buf_4 at its west mouth, which drives the net's loads inside it, and an antenna diode at the
# repeater's input. The caller legalizes the new cells and routes the changed nets. Returns the changed nets.
proc mouth_repeaters {prefix threshold limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Slew misses at slow against the threshold
  set_max_transition $threshold [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene slow
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  # The timer's names lack the database's escapes, so the nets are taken over by object.
  set nets [dict create]
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne ""} {
      set db_net [sta::sta_to_db_net $net]
      dict set nets [$db_net getName] $db_net
    }
  }

  # Channels and gaps
  set openings {}
  set mouth_x ""
  foreach region [floorplan_regions $block] {
    lassign $region name kind left bottom right top
    if {$kind in {channel gap}} {
      lappend openings [list $name $bottom $top]
      set mouth_x $left
    }
  }
  if {![llength $openings]} {
    error "mouth repeaters: no channel found"
  }

  # A macro's pins lie just inside its edge, so an opening reaches 2 um into the macros on either side.
  set reach [expr {2 * $dbu}]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set diode_master [[ord::get_db] findMaster $::antenna_diode]
  set added 0
  set changed {}
  dict for {name net} $nets {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$x <= $mouth_x} continue
      foreach opening $openings {
        lassign $opening opening_name bottom top
        if {$y >= $bottom - $reach && $y <= $top + $reach} {
          dict lappend groups $opening_name $iterm
          break
        }
      }
    }
    dict for {opening_name loads} $groups {
      lassign [lsearch -inline -index 0 $openings $opening_name] opening_name bottom top
      if {$driver_x > $mouth_x && $driver_y >= $bottom && $driver_y <= $top} continue
      set index $added
      while {[$block findInst ${prefix}_repeater_$index] ne "NULL" || [$block findNet ${prefix}_repeater_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_repeater_$index]
      set branch [odb::dbNet_create $block ${prefix}_repeater_net_$index]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {$mouth_x - 8 * $dbu}] [expr {($bottom + $top) / 2}]
      $buffer setPlacementStatus PLACED
      # The net from a far driver reaches the repeater's input on a long wire, which broke the antenna ratio on
      # Metal2 after two repairs (run 30: net26826 at grt_repeater_117/A, 233 against 200), so the input gets its
      # diode here.
      set diode [odb::dbInst_create $block $diode_master ${prefix}_repeater_diode_$index]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {$mouth_x - 8 * $dbu - [$diode_master getWidth]}] [expr {($bottom + $top) / 2}]
      $diode setPlacementStatus PLACED
      lappend changed $net $branch
      incr added
    }
  }
  puts "mouth repeaters: [dict size $nets] nets over $threshold ns at slow, $added repeaters"
  return $changed
}
