# Ties the bypass select of one bucket SRAM of the slice netlist low
BEGIN {
  instance = "\\gen_ram[1].u_bucket_ram.bypass_select_root "
}

index($0, " " instance "(") || index($0, " " instance " (") {
  inside = 1
}

inside && /\.A\(/ {
  edited += sub(/\.A\([^)]*\)/, ".A(1'b0)")
}

{
  print
}

inside && /;[ \t]*$/ {
  inside = 0
}

END {
  if (edited != 1) {
    print "tie_bypass_select.awk: " edited + 0 " select inputs edited, expected 1" > "/dev/stderr"
    exit 1
  }
}
