source flow/lavenham_mcc/setup.tcl
set base $::env(BASE_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)

read_db $base/6_final.odb
read_liberty [lindex $corner_libs(slow) 0]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_layers {Metal1 Metal2 Metal3}
set fanout_limit 8

# QUERIES
proc plain {name} {
  string map {\\ {}} $name
}

proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [plain [$inst getName]]] == 0 && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain [$inst getName]]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [plain [$net getName]] has no driver"
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

proc within_eco_layers {net} {
  global eco_layers
  set layers [wire_layers $net]
  if {![llength $layers]} {
    return 0
  }
  foreach layer $layers {
    if {$layer ni $eco_layers} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# FUNCTIONS OF THE READ ADDRESS
# Each net in the read address register's fan-out that depends on the address alone gets its truth table over the
# 1,024 values of bus_read_address[11:2], one bit for each value, from the Liberty functions of its drivers.
proc liberty_function {master pin} {
  global functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set port [get_lib_pins -quiet */$key]
    if {[llength $port] != 1} {
      error "no Liberty function for $key"
    }
    set expression [$port function]
    set functions($key) [string map {! ~ * & + |} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$pin_table(&)}]]
  }
  return $functions($key)
}

proc address_tables {bits} {
  set width [expr {1 << [llength $bits]}]
  set all [expr {(1 << $width) - 1}]
  set tables [dict create]
  set index 0
  set fresh {}
  foreach bit $bits {
    set net [pin_net [register "bus_read_address\[$bit\]"] Q]
    set table 0
    for {set value 0} {$value < $width} {incr value} {
      if {($value >> $index) & 1} {
        set table [expr {$table | (1 << $value)}]
      }
    }
    dict set tables [$net getName] $table
    lappend fresh $net
    incr index
  }
  while {[llength $fresh]} {
    set next {}
    foreach net $fresh {
      foreach load [loads $net] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$inst findITerm CLK] ne "NULL" || [$master isBlock]} continue
        array unset pin_table
        set known 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set input [$iterm getNet]
          if {$input eq "NULL" || ![dict exists $tables [$input getName]]} {
            set known 0
            break
          }
          set pin_table([[$iterm getMTerm] getName]) [dict get $tables [$input getName]]
        }
        if {!$known} continue
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          set output [$iterm getNet]
          if {[dict exists $tables [$output getName]]} continue
          set function [liberty_function [$master getName] [[$iterm getMTerm] getName]]
          dict set tables [$output getName] [expr "($function) & $all"]
          lappend next $output
        }
      }
    }
    set fresh $next
  }
  return $tables
}

# Returns the truth table of an AND of address literals, given as bit number and value.
proc address_decode {bits literals} {
  set width [expr {1 << [llength $bits]}]
  set table 0
  for {set value 0} {$value < $width} {incr value} {
    set match 1
    foreach {bit level} $literals {
      if {(($value >> [lsearch $bits $bit]) & 1) != $level} {
        set match 0
      }
    }
    if {$match} {
      set table [expr {$table | (1 << $value)}]
    }
  }
  return $table
}

# Nets that carry a table, routed within the change's layers and below the fanout limit, nearest to a point first.
proc taps {tables table point} {
  global fanout_limit
  set block [ord::get_db_block]
  set found {}
  dict for {name candidate} $tables {
    if {$candidate != $table} continue
    set net [$block findNet $name]
    set fanout [llength [loads $net]]
    set layers [wire_layers $net]
    if {![within_eco_layers $net]} {
      puts "rev1: tap [plain $name] not taken: wired on $layers"
      continue
    }
    if {$fanout >= $fanout_limit} {
      puts "rev1: tap [plain $name] not taken: fanout $fanout"
      continue
    }
    lappend found [list [distance [centre [[driver $net] getInst]] $point] $net]
  }
  if {![llength $found]} {
    error "no net routed within the change's layers and below the fanout limit carries the decode"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# SPARES
# A free spare drives nothing. The nearest free spare of a kind to a point is taken.
set taken {}
proc take_spare {kind point} {
  global taken dbu
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_$kind" $name] || $name in $taken} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} continue
    set reach [distance [centre $inst] $point]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $inst]
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  set inst [lindex $best 1]
  lappend taken [$inst getName]
  $inst setDoNotTouch 0
  puts [format "rev1: takes %s (%s) at %.1f um from its loads" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $best 0] / double($dbu)}]]
  return $inst
}

# EDITS
# Every net whose pins change is listed, and its release 1.2 wiring must lie within the change's layers.
set changed {}
proc connect {inst pin net} {
  global changed
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed [$old getName] 1
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# BUILD.REVISION
# On a read of BUILD (global page, address 0x004) the a21o ORs the decode into read data bit 4 ahead of the mux
# that loads the read data register. The page and the low address decode each exist as a net already.
set address_bits {2 3 4 5 6 7 8 9 10 11}
set tables [address_tables $address_bits]
puts "rev1: [dict size $tables] nets depend on the read address alone"

set read_data [register "bus_read_data\[4\]"]
set load_mux [[driver [pin_net $read_data D]] getInst]
if {[[$load_mux getMaster] getName] ni {sg13g2_mux2_1 sg13g2_mux2_2}} {
  error "read data bit 4 is not loaded through a mux"
}
set held [pin_net $read_data Q]
if {[pin_net $load_mux A1] eq $held} {
  set read_pin A0
} elseif {[pin_net $load_mux A0] eq $held} {
  set read_pin A1
} else {
  error "read data bit 4's mux does not hold the register's value"
}
set read_value [pin_net $load_mux $read_pin]
if {![within_eco_layers $read_value]} {
  error "read value net [plain [$read_value getName]] is wired on [wire_layers $read_value]"
}

set revision_gate [take_spare a21o [centre $load_mux]]
set gate_point [centre $revision_gate]
set page [lindex [taps $tables [address_decode $address_bits {8 0 9 0 10 0 11 0}] $gate_point] 0]
set offset [lindex [taps $tables [address_decode $address_bits {2 1 3 0 4 0 5 0 6 0 7 0}] $gate_point] 0]
puts "rev1: page decode [plain [$page getName]], low address decode [plain [$offset getName]], read value [plain [$read_value getName]]"

set revision_read [new_net rev1_read_data_4]
connect $revision_gate A1 $offset
connect $revision_gate A2 $page
connect $revision_gate B1 $read_value
connect $revision_gate X $revision_read
connect $load_mux $read_pin $revision_read

# WINDOW BIT 7
# The register resets low and now holds the inverse of WINDOW[7]. Its output and the scan path move to a net of their
# own, and the inverter drives the old net, so every functional load keeps it. The chain shifts the stored value.
set window [register "cfg_window\[7\]"]
set window_next [pin_net $window D]
set window_value [pin_net $window Q]
foreach net [list $window_next $window_value] {
  if {![within_eco_layers $net]} {
    error "net [plain [$net getName]] is wired on [wire_layers $net]"
  }
}
set window_point [centre $window]
set input_inverter [take_spare inv_* $window_point]
set output_inverter [take_spare inv_* $window_point]

set next_inverse [new_net rev1_cfg_window_7_next_inverse]
connect $input_inverter A $window_next
connect $input_inverter Y $next_inverse
connect $window D $next_inverse

set window_inverse [new_net rev1_cfg_window_7_inverse]
connect $window Q $window_inverse
foreach iterm [loads $window_value] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    connect [$iterm getInst] SCD $window_inverse
  }
}
connect $output_inverter A $window_inverse
connect $output_inverter Y $window_value

# A scan path through a buffer or delay cell would now shift the inverse, so none may be left on the old net.
foreach iterm [loads $window_value] {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [loads [$output getNet]] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        error "WINDOW bit 7's scan path runs through [plain [$inst getName]]"
      }
    }
  }
}
puts "rev1: WINDOW bit 7 register [plain [$window getName]] stored inverted, [llength [loads $window_value]] loads on [plain [$window_value getName]]"

# CHANGED NETS
# Their wiring is removed here and made again by the ECO route, on the change's layers only.
set names [lsort [dict keys $changed]]
foreach name $names {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {![within_eco_layers $net]} {
      error "changed net [plain $name] is wired on [wire_layers $net]"
    }
    odb::dbWire_destroy $wire
  }
}
set file [open $build/6_1_eco.nets w]
puts $file [join $names \n]
close $file
puts "rev1: [llength $names] nets changed: [lmap name $names {plain $name}]"
puts "rev1: spares taken: $taken"
set file [open $build/6_1_eco.spares w]
puts $file [join $taken \n]
close $file

write_db $build/6_1_eco.odb
write_def $build/6_1_eco.def
