# The slice's first SRAM mirrored about its vertical axis
BEGIN {
  macro = "gen_ram\\[0\\].u_bucket_ram.u_ram"
  split("N FN S FS E FE W FW", names)
  for (i = 1; i <= 8; i += 2) { turn[names[i]] = names[i + 1]; turn[names[i + 1]] = names[i] }
}
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $2 == macro && $NF == ";" && ($(NF - 1) in turn) { $(NF - 1) = turn[$(NF - 1)]; turned++ }
{ print }
END { if (turned != 1) { print "turn_macro.awk: " macro " not found" > "/dev/stderr"; exit 1 } }
