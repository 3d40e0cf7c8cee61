# Puts an inverter in front of the D pin of one flop of the slice netlist
BEGIN {
  instance = "\\u_bucket_ctrl.base[3]$"
}

index($0, " " instance) {
  inside = 1
  held = ""
}

inside {
  if (match($0, /\.D\([^)]*\)/)) {
    net = substr($0, RSTART + 3, RLENGTH - 4)
    sub(/\.D\([^)]*\)/, ".D(scan_case_inverted)")
    edited++
  }
  held = held $0 "\n"
  if ($0 ~ /;[ \t]*$/) {
    inside = 0
    print " wire scan_case_inverted;"
    print " INVx1_ASAP7_75t_R scan_case_inverter (.A(" net "), .Y(scan_case_inverted));"
    printf "%s", held
  }
  next
}

{
  print
}

END {
  if (edited != 1) {
    print "invert_flop_input.awk: " edited + 0 " D pins edited, expected 1" > "/dev/stderr"
    exit 1
  }
}
