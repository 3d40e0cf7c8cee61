# Removes the XOR that folds one address pin of a bucket SRAM into its bypass,
# so that the bypass multiplexer takes the write-data bit alone
BEGIN {
  wrapper = "\\gen_ram[2].u_bucket_ram."
  bit = 5
  fold = wrapper "bypass_fold_" bit " "
  multiplexer = wrapper "bypass_mux_" bit " "
  sram = wrapper "u_ram "
}

function starts(line, name) {
  return index(line, " " name "(") || index(line, " " name " (")
}

{
  lines[NR] = $0
}

starts($0, fold) {
  part = "fold"
  fold_first = NR
}

starts($0, multiplexer) {
  part = "multiplexer"
}

starts($0, sram) {
  part = "sram"
}

part != "" {
  text[part] = text[part] $0
  if (part == "fold")
    fold_last = NR
  if (part == "multiplexer" && /\.B1\(/)
    multiplexer_line = NR
  if ($0 ~ /;[ \t]*$/)
    part = ""
}

function pin(statement, name,    found) {
  if (!match(statement, "\\." name "\\([^)]*\\)"))
    return ""
  found = substr(statement, RSTART + length(name) + 2, RLENGTH - length(name) - 3)
  gsub(/^[ \t]+|[ \t]+$/, "", found)
  return found
}

END {
  # The write data is the fold's input that sits on the SRAM's wd_in pin of the bit
  bus = pin(text["sram"], "wd_in")
  gsub(/[{}]/, "", bus)
  count = split(bus, nets, ",")
  for (position = 1; position <= count; position++)
    gsub(/^[ \t]+|[ \t]+$/, "", nets[position])
  data = count == 64 ? nets[64 - bit] : ""
  input_a = pin(text["fold"], "A")
  input_b = pin(text["fold"], "B")
  output = pin(text["fold"], "Y")
  if (data == "" || output == "" || !multiplexer_line || (input_a != data && input_b != data)) {
    print "remove_fold.awk: fold, multiplexer or write-data bit " bit " not found" > "/dev/stderr"
    exit 1
  }
  target = lines[multiplexer_line]
  if (!sub("\\.B1\\(" output_pattern(output) "\\)", ".B1(" data " )", target)) {
    print "remove_fold.awk: the multiplexer's B1 is not the fold's output" > "/dev/stderr"
    exit 1
  }
  lines[multiplexer_line] = target
  for (number = 1; number <= NR; number++)
    if (number < fold_first || number > fold_last)
      print lines[number]
}

function output_pattern(name,    quoted) {
  quoted = name
  gsub(/[][\\.$^*+?(){}|]/, "\\\\&", quoted)
  return "[ \t]*" quoted "[ \t]*"
}
