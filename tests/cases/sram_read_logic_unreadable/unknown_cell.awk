# Renames the cell of one bypass multiplexer of the slice netlist to one that no LEF holds
index($0, " \\gen_ram[0].u_bucket_ram.bypass_mux_0 ") {
  edited += sub(/^ *AO22x[12]_ASAP7_75t_[A-Z]+ /, " AO22x9_ASAP7_75t_L ")
}

{
  print
}

END {
  if (edited != 1) {
    print "unknown_cell.awk: " edited + 0 " cells renamed, expected 1" > "/dev/stderr"
    exit 1
  }
}
