source scripts/floorplan_regions.tcl

read_db $::env(BUILD_DIR)/$::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set kind layout
if {[info exists ::env(IMAGE_KIND)] && $::env(IMAGE_KIND) ne ""} {
  set kind $::env(IMAGE_KIND)
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# VIEW
# The detailed view draws every cell even at 4 um a pixel. Routing, supply straps and fill are left out, because at
# this scale they hide the cells.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color "#00000000"
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true

# Margins beside the die hold the labels, the legends and a 500 um ruler. The heat map draws its legend in the top
# right corner, so the density picture gets a wider margin there.
set west_margin [expr {420 * $dbu}]
set east_margin [expr {($kind eq "density" ? 850 : 330) * $dbu}]
set west_x [um [expr {[$die xMin] - 10 * $dbu}]]
set east_x [um [expr {[$die xMax] + 10 * $dbu}]]
set middle_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
gui::add_ruler [expr {$east_x + 150}] [expr {$middle_y - 250}] [expr {$east_x + 150}] [expr {$middle_y + 250}]

# Highlight groups 0 to 7 are drawn green, yellow, cyan, magenta, red, dark green, dark magenta and blue.
set group_colors {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #00a000 #a000a0 #0000ff}

switch -- $kind {
  layout {
    # Channel cells by carrier
    set ports [channel_inputs]
    foreach inst [$block getInsts] {
      set carrier [channel_carrier $inst $ports]
      if {$carrier >= 0} {
        gui::highlight_inst [$inst getName] [expr {$carrier % 8}]
      }
    }
  }
  density {
    # The placement heat map counts cells less fill and taps, and macros as full.
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_heatmap Placement Filler 0
    gui::set_heatmap Placement Taps 0
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  clock {
    # Each clock's tree from its port through buffers, inverters and clock gates. Outputs are followed onto the nets
    # that the tree builder marked as clock nets, and through a clock gate's CLK pin before the tree is built. A
    # placed database has no tree, so its registers are colored by clock instead.
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/StdCells/Sequential" visible true
    set tree_built 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        set tree_built 1
        break
      }
    }
    set group 0
    foreach port {core_clk pkt_clk axil_clk} {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $port"
      }
      set nets [list [$bterm getNet]]
      set seen [dict create]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[$net getSigType] eq "CLOCK"} {
          gui::highlight_net [$net getName] $group
        }
        foreach iterm [$net getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} continue
          if {[$master findMTerm Q] ne "NULL"} {
            if {!$tree_built} {
              gui::highlight_inst [$inst getName] $group
            }
            continue
          }
          foreach output [$inst getITerms] {
            set next [$output getNet]
            if {[$output getIoType] ne "OUTPUT" || $next eq "NULL"} continue
            if {[$next getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
              gui::highlight_inst [$inst getName] $group
              lappend nets $next
            }
          }
        }
      }
      add_label -position [list $east_x [um [expr {[$die yMin] + (220 - 50 * $group) * $dbu}]]] -anchor "left center" \
        -color [lindex $group_colors $group] -size 10 $port
      incr group
    }
    if {!$tree_built} {
      add_label -position [list $east_x [um [expr {[$die yMin] + 60 * $dbu}]]] -anchor "left center" -color white \
        -size 10 "no tree yet"
    }
  }
  default {
    error "IMAGE_KIND $kind is none of layout, density and clock"
  }
}

# REGIONS
# Outlined as regions of the database, which are not written back.
foreach region [floorplan_regions $block] {
  lassign $region name type x1 y1 x2 y2
  if {$type eq "gap"} continue
  set outline [odb::dbRegion_create $block "picture $name"]
  odb::dbBox_create $outline $x1 $y1 $x2 $y2
  set center_y [um [expr {($y1 + $y2) / 2}]]
  switch -- $type {
    band {
      add_label -position [list $west_x $center_y] -anchor "right center" -color white -size 10 $name
    }
    spine {
      set stack "[lindex $name 0] stack"
      set outline [odb::dbRegion_create $block "picture $stack"]
      odb::dbBox_create $outline [[$block getCoreArea] xMin] $y1 [[$block getCoreArea] xMax] $y2
      add_label -position [list $west_x [um [expr {$y2 - 60 * $dbu}]]] -anchor "right center" -color white -size 10 $stack
      add_label -position [list $west_x $center_y] -anchor "right center" -color white -size 10 spine
    }
    channel {
      set carrier [lindex $name 1]
      set color [expr {$kind eq "layout" ? [lindex $group_colors [expr {$carrier % 8}]] : "white"}]
      add_label -position [list $east_x $center_y] -anchor "left center" -color $color -size 10 $name
    }
  }
}

save_image -area [list [um [expr {[$die xMin] - $west_margin}]] [um [$die yMin]] [um [expr {[$die xMax] + $east_margin}]] \
  [um [$die yMax]]] \
  -resolution [expr {[um [$die dy]] / 1000.0}] $::env(IMAGE)
