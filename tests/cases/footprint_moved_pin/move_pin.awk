# Pin deq_entry[3] of the slice one M4 track (48 nm) up its edge
BEGIN { pin = "deq_entry[3]"; track = 48 }
/^PINS / { inside = 1 }
/^END PINS/ { inside = 0 }
inside && $1 == "-" { current = $2 }
inside && current == pin && ($2 == "PLACED" || $2 == "FIXED") { $5 += track; moved++ }
{ print }
END { if (moved != 1) { print "move_pin.awk: pin " pin " not found" > "/dev/stderr"; exit 1 } }
