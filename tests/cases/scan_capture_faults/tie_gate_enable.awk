# Ties the test enable (SE) of one clock gate of the slice netlist low
BEGIN {
  instance = "\\u_bucket_ctrl.u_config_gate.u_icg "
}

index($0, " " instance "(") || index($0, " " instance " (") {
  inside = 1
}

inside && /\.SE\(/ {
  edited += sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
}

{
  print
}

inside && /;[ \t]*$/ {
  inside = 0
}

END {
  if (edited != 1) {
    print "tie_gate_enable.awk: " edited + 0 " SE pins edited, expected 1" > "/dev/stderr"
    exit 1
  }
}
