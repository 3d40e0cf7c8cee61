# Ties the slice's test_mode input low where its clock gates' test enable is formed
/^ *(input|output|wire) / {
  print
  next
}

/[.][A-Z][A-Za-z0-9]*\(test_mode\)/ {
  edited += gsub(/\(test_mode\)/, "(1'b0)")
}

{
  print
}

END {
  if (edited != 1) {
    print "test_mode_stuck_low.awk: " edited + 0 " test_mode pins edited, expected 1" > "/dev/stderr"
    exit 1
  }
}
