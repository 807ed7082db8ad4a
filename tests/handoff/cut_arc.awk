/^ *pin\(/ {
  in_pin = ($0 ~ /pin\("s_axis_tvalid"\)/)
}

in_pin && /^ *timing\(\) *\{/ {
  buffering = 1
  depth = 0
  group = ""
}

buffering {
  group = group $0 "\n"
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0) {
    buffering = 0
    if (group !~ /timing_type : setup_rising;/)
      printf "%s", group
  }
  next
}

{ print }
