# First scan flop in the file
/^ *sg13g2_sdfrbpq_[12] / && !cut { in_flop = 1 }

# Its scan input moves to an undriven net
in_flop && /\.SCD\(/ {
  sub(/\.SCD\([^)]*\)/, ".SCD(scan_link_cut)")
  in_flop = 0
  cut = 1
}
/^ *wire / && !declared { print " wire scan_link_cut;"; declared = 1 }

{ print }

END { if (!cut) { print "cut_link.awk: no scan flop found" > "/dev/stderr"; exit 1 } }
