read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# CHANNELS
set channels [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {^g_carrier\\?\[(\d+)\\?\]} [$inst getName] -> carrier
  set box [$inst getBBox]
  dict lappend channels $carrier [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc channel_center {carrier} {
  global channels
  lassign [dict get $channels $carrier] x1 y1 x2 y2 x3 y3 x4 y4
  return [list [expr {($x1 + $x2) / 2}] [expr {(min($y2, $y4) + max($y1, $y3)) / 2}]]
}

# MOVES
# Every channel cell goes to the center of its own channel first, so that the copy breaks the channel rule in exactly
# one cell, whatever the placement it was taken from.
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp {^g_carrier\\?\[(\d+)\\?\]\.u_channel\.} [$inst getName] -> carrier]} continue
  lassign [channel_center $carrier] x y
  $inst setLocation $x $y
  if {$carrier == 1 && $moved eq "" && [string match *read_addr_q* [$inst getName]]
      && [[$inst getMaster] findMTerm Q] ne "NULL"} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no read_addr_q register in carrier 1's channel"
}
lassign [channel_center 0] x y
$moved setLocation $x $y
puts "moved [$moved getName] into channel 0"
write_db $::env(CHECK_COPY)
