source flow/lavenham_mcc/setup.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_THREADS)
file mkdir $reports

# SCRATCH SESSION
# Read from the DEF, and only the changed nets' wiring is taken from what this session writes.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build/6_1_eco.def
set block [ord::get_db_block]
set file [open $build/6_1_eco.nets]
set names [split [string trim [read $file]] \n]
close $file

# HELD WIRING
# Every other net becomes special, with each of its wire shapes as a special wire, so that the routers neither route
# nor move it and take its shapes as fixed. The path iterator leaves out the router's patches (RECT in the DEF), so
# they are read from the DEF's text.
set patches [dict create]
set file [open $build/6_1_eco.def]
set in_nets 0
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^    - (\S+)} $line -> name]} continue
  if {[regexp {(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y \
      dx1 dy1 dx2 dy2]} {
    dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
}
close $file
set tech [ord::get_db_tech]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $names} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net [$net getName] joins pins and has no wiring"
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach patch [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}] {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    incr shapes
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "rev1: $held nets held as special wiring, $shapes shapes, [llength [join [dict values $patches]]] of them patches"

# ROUTE OF THE CHANGED NETS
# Metal1 to Metal3 only: the change keeps every mask above Metal3.
set_routing_layers -signal Metal1-Metal3
foreach {layer adjustment} {Metal2 0.3 Metal3 0.3} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/6_2_eco_congestion.rpt -verbose
detailed_route -output_drc $reports/6_2_eco_drc.rpt -verbose 1

if {![file exists $reports/6_2_eco_drc.rpt]} {
  error "the detailed route wrote no violation report"
}
set file [open $reports/6_2_eco_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
if {$violations} {
  error "the ECO route ends with $violations violations, see $reports/6_2_eco_drc.rpt"
}

set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "the ECO route left [llength $unrouted] nets without wiring: $unrouted"
}

# ANTENNAS
# A metal-only change takes no diode. A violation stops the change here.
if {[check_antennas -report_file $reports/6_2_eco_antennas.rpt]} {
  error "the ECO route breaks the antenna rule, see $reports/6_2_eco_antennas.rpt"
}
write_def $build/6_2_eco_route.def
