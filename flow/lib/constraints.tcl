# CONSTRAINT CHECKS
# read_sdc only warns when a query matches nothing, and check_setup only prints, so both become errors here.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*STA-0(349|350|351|363|366|471|473).*$} $messages line]} {
    error "$sdc holds a constraint that matches nothing: $line"
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    error "check_setup is not clean:\n[join [lrange [split $report \n] 0 20] \n]"
  }
}
