source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set views $build/views
set view $::env(VIEW_KIND)
set_thread_count $::env(NUM_THREADS)
file mkdir $views

read_db $build/6_final.odb
set block [ord::get_db_block]

# ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, the fast model would take the slow
# corner's clock-to-output.
if {$view in {model sdc}} {
  set corner $::env(VIEW_CORNER)
  set mode $::env(VIEW_MODE)
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
  read_spef $build/6_final_$corner.spef
  set ::clock_tree_built 1
}

# CONSTRAINTS AS BUILT
# The SDC measures the port budgets from the tree, so the written copy holds the resolved reference pins.
if {$view eq "sdc"} {
  read_sdc [set sdc_$mode]
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $views/${design}_$mode.sdc
}

# TIMING MODEL
# write_timing_model counts an input's driving cell into every arc from it, and an output's load into every
# clock-to-output arc, on top of the load axis that the chip reads it at. The model is therefore read from a copy
# of the SDC without set_driving_cell and set_load, so that the chip's own drivers and loads count once. The chip
# also brings each clock's source latency, axil_clk's window included, so the model carries none of it.
if {$view eq "model"} {
  set file [open [set sdc_$mode]]
  set text [regsub -all -line {^(set_driving_cell|set_load) .*$} [read $file] ""]
  close $file
  set model_sdc $views/${design}_${corner}_model.sdc
  set file [open $model_sdc w]
  puts $file $text
  close $file
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}

# NETLISTS
# The netlist without fill is the finishing stage's own, copied by make. The netlist with supplies keeps the fill
# cells, because the layout that the chip's LVS extracts holds them.
if {$view eq "netlist"} {
  write_verilog $views/${design}_fill.v
  write_verilog -include_pwr_gnd $views/${design}_power.v
}

# ABSTRACT
if {$view eq "abstract"} {
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set microns [expr {double([$block getDbUnitsPerMicron])}]

  # Pin boxes by layer
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pins [[$box getTechLayer] getName] [list [$bterm getName] [$bterm getSigType] [$bterm getIoType] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$bterm getNet] getName]]
      }
    }
  }

  # Cut-outs
  # Each pin is cut out of its layer's obstruction one track pitch wider on every side, so that chip metal can
  # cover the pin and still keep its spacing to the obstruction.
  lassign $die_box die_x0 die_y0 die_x1 die_y1
  set cutouts {}
  dict for {layer_name boxes} $pins {
    set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
    foreach pin $boxes {
      lassign $pin name use direction x0 y0 x1 y1 net_name
      dict lappend cutouts $layer_name [list [expr {max($x0 - $pitch, $die_x0)}] [expr {max($y0 - $pitch, $die_y0)}] \
        [expr {min($x1 + $pitch, $die_x1)}] [expr {min($y1 + $pitch, $die_y1)}] $net_name]
    }
  }

  # Other nets in the cut-outs
  # Neighbouring port nets can jog along the edge inside a cut-out, so the metal of any other net there stays
  # obstructed. A via counts with its whole outline on both of its layers.
  set kept {}
  proc keep_metal {layer_name net_name x0 y0 x1 y1} {
    upvar #0 cutouts cutouts kept kept
    if {![dict exists $cutouts $layer_name]} {
      return
    }
    foreach cutout [dict get $cutouts $layer_name] {
      lassign $cutout cut_x0 cut_y0 cut_x1 cut_y1 cut_net
      if {$cut_net ne $net_name && $x0 < $cut_x1 && $x1 > $cut_x0 && $y0 < $cut_y1 && $y1 > $cut_y0} {
        dict lappend kept $layer_name [list [expr {max($x0, $cut_x0)}] [expr {max($y0, $cut_y0)}] \
          [expr {min($x1, $cut_x1)}] [expr {min($y1, $cut_y1)}]]
      }
    }
  }
  proc via_layers {tech_via block_via} {
    set via [expr {$tech_via ne "NULL" ? $tech_via : $block_via}]
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set layers [via_layers [$shape getTechVia] [$shape getVia]]
          } else {
            set layers [[$shape getTechLayer] getName]
          }
          foreach layer_name $layers {
            keep_metal $layer_name $net_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set layers [via_layers [$box getTechVia] [$box getBlockVia]]
        } else {
          set layers [[$box getTechLayer] getName]
        }
        foreach layer_name $layers {
          keep_metal $layer_name $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # The outline less a list of holes, as rectangles. Bands between the holes' edges are cut into spans, and a span
  # is joined to the one below it when both have the same sides.
  proc outline_less {outline holes} {
    lassign $outline x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach hole $holes {
      lappend edges [lindex $hole 1] [lindex $hole 3]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set open {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      set spans {}
      foreach hole $holes {
        lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
        if {$hole_y0 <= $low && $hole_y1 >= $high} {
          lappend spans [list $hole_x0 $hole_x1]
        }
      }
      set free {}
      set x $x0
      foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $x} {
          lappend free [list $x [lindex $span 0]]
        }
        set x [expr {max($x, [lindex $span 1])}]
      }
      if {$x < $x1} {
        lappend free [list $x $x1]
      }
      set next {}
      foreach span $free {
        if {[dict exists $open $span]} {
          dict set next $span [dict get $open $span]
          dict unset open $span
        } else {
          dict set next $span $low
        }
      }
      dict for {span bottom} $open {
        lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $low]
      }
      set open $next
    }
    dict for {span bottom} $open {
      lappend rects [list [lindex $span 0] $bottom [lindex $span 1] $y1]
    }
    return $rects
  }

  # OBSTRUCTIONS
  # write_abstract_lef -bloat_occupied_layers covers every layer that the block uses with one rectangle of the
  # outline, over the block's own pins too, so the chip's router could reach none of them. Each of those layers is
  # written again as the outline less the cut-outs, with the other nets' metal inside them.
  set lef $views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> tool_obstructions]} {
    error "write_abstract_lef wrote no obstructions into $lef"
  }
  set obstructions "  OBS\n"
  foreach {-> layer_name} [regexp -all -inline -line {^\s*LAYER (\S+) ;} $tool_obstructions] {
    set holes [expr {[dict exists $cutouts $layer_name] ? [dict get $cutouts $layer_name] : {}}]
    set rects [outline_less $die_box $holes]
    if {[dict exists $kept $layer_name]} {
      lappend rects {*}[dict get $kept $layer_name]
    }
    append obstructions "    LAYER $layer_name ;\n"
    foreach rect $rects {
      append obstructions [format "     RECT  %s %s %s %s ;\n" {*}[lmap value $rect {expr {$value / $microns}}]]
    }
  }
  append obstructions "  END\n"
  regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text
  set file [open $lef w]
  puts -nonewline $file $text
  close $file

  # PIN ORDER
  # The outline is walked counterclockwise from the south-west corner, and the supply taps follow from south to
  # north. A signal pin off the outline stops the view.
  set rows {}
  dict for {layer_name boxes} $pins {
    foreach pin $boxes {
      lassign $pin name use direction x0 y0 x1 y1 net_name
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      if {$use in {POWER GROUND}} {
        lappend rows [list 4 $y $name $use $direction none $layer_name $x $y [expr {$x1 - $x0}]]
      } elseif {$y0 == $die_y0} {
        lappend rows [list 0 $x $name $use $direction south $layer_name $x $y [expr {$x1 - $x0}]]
      } elseif {$x1 == $die_x1} {
        lappend rows [list 1 $y $name $use $direction east $layer_name $x $y [expr {$y1 - $y0}]]
      } elseif {$y1 == $die_y1} {
        lappend rows [list 2 [expr {-$x}] $name $use $direction north $layer_name $x $y [expr {$x1 - $x0}]]
      } elseif {$x0 == $die_x0} {
        lappend rows [list 3 [expr {-$y}] $name $use $direction west $layer_name $x $y [expr {$y1 - $y0}]]
      } else {
        error "signal pin $name on $layer_name lies off the outline"
      }
    }
  }
  set file [open $views/${design}_pins.csv w]
  puts $file "# Written by flow/lib/handoff.tcl (make views) from 6_final.odb. Counterclockwise from the south-west corner, then the supply taps from south to north. Centers and widths in um from the die origin."
  puts $file "pin,use,direction,edge,layer,x,y,width"
  foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $rows]]] {
    lassign $row side along name use direction edge layer_name x y width
    puts $file [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f" $name [string tolower $use] [string tolower $direction] $edge \
      $layer_name [expr {$x / $microns}] [expr {$y / $microns}] [expr {$width / $microns}]]
  }
  close $file
}
