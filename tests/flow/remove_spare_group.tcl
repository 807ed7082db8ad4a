source flow/lavenham_mcc/setup.tcl
source scripts/floorplan_regions.tcl
source flow/lavenham_mcc/spares.tcl
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

# GROUP
# The east group of channel 4
set group [lindex [lsearch -all -inline -index 1 [spare_groups $block] "channel 4"] end]
if {$group eq ""} {
  error "no spare group planned in channel 4"
}
set index [lindex $group 0]
set flop [$block findInst spare_${index}_flop]
if {$flop eq "NULL"} {
  error "spare group $index has no flop"
}

# CHAIN
# The chain is joined around the flop, so that the copy breaks the spare rule alone.
set previous [[$flop findITerm SCD] getNet]
set next [[$flop findITerm Q] getNet]
foreach iterm [$next getITerms] {
  if {[$iterm getInst] eq $flop} continue
  $iterm disconnect
  $iterm connect $previous
}
foreach bterm [$next getBTerms] {
  $bterm disconnect
  $bterm connect $previous
}

# REMOVAL
foreach role [dict keys $spare_cells] {
  set inst [$block findInst spare_${index}_$role]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach tie [dict keys $spare_ties] {
  set net [$block findNet spare_${index}_${tie}_net]
  if {$net eq "NULL"} {
    error "spare group $index has no net spare_${index}_${tie}_net"
  }
  odb::dbNet_destroy $net
}
odb::dbNet_destroy $next
puts "removed spare group $index from channel 4"
write_db $::env(CHECK_COPY)
