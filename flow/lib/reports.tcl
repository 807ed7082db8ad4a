# TIMING SUMMARY
# One line per corner and check, so that a stage's log can be compared with the next one's.
proc report_timing_summary {title} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      sta::redirect_string_begin
      report_checks -scenes $corner -path_delay $delay -group_path_count 1 -format end -digits 3
      set text [sta::redirect_string_end]
      set slack none
      foreach {line value} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
        if {$slack eq "none" || $value < $slack} {
          set slack $value
        }
      }
      puts [format "SUMMARY %-24s %-5s %-5s worst slack %s" $title $corner $check $slack]
    }
  }
  sta::redirect_string_begin
  report_tns -max -digits 3
  report_tns -min -digits 3
  set text [sta::redirect_string_end]
  regexp {tns max (\S+)} $text -> setup_tns
  regexp {tns min (\S+)} $text -> hold_tns
  puts [format "SUMMARY %-24s total negative slack setup %s hold %s" $title $setup_tns $hold_tns]
}

# CLOCK LATENCY
proc report_clock_arrivals {} {
  foreach corner {slow fast} {
    puts "Clock latency and skew at $corner"
    report_clock_latency -scenes $corner -digits 3
    report_clock_skew -setup -scenes $corner -digits 3
  }
}
