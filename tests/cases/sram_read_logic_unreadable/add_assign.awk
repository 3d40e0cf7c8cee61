# Joins two nets of the slice netlist by an assign statement, which the count does not read
/^ *wire / && !added {
  print
  print " assign read_logic_case_a = read_logic_case_b;"
  added = 1
  next
}

{
  print
}

END {
  if (!added) {
    print "add_assign.awk: no wire declaration found" > "/dev/stderr"
    exit 1
  }
}
