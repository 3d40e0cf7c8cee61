# Chain table and flop taps of the scan shift bench, from the flow's chain files

proc read_chains {file_name} {
  set handle [open $file_name]
  set chains {}
  set current ""
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$} $line -> index pin out_pin count]} {
      if {$pin != $index || $out_pin != $index} {
        error "$file_name:$line_number: chain $index uses pins $pin and $out_pin"
      }
      set current $index
      dict set chains $index [dict create declared $count flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
      dict with chains $current {
        lappend flops [string map {\\[ [ \\] ]} $name]
      }
    } else {
      close $handle
      error "$file_name:$line_number: unreadable line: $line"
    }
  }
  close $handle

  if {[dict size $chains] == 0} {
    error "$file_name holds no chain"
  }
  dict for {index chain} $chains {
    set length [llength [dict get $chain flops]]
    if {$length == 0 || $length != [dict get $chain declared]} {
      error "$file_name: chain $index lists $length flops, its header [dict get $chain declared]"
    }
  }
  return $chains
}

lassign $argv output chain_file slice_chain_file

# Chains as {name pin scope flops}
# Given the slice's chain file too, the chains are the top's, and slice s
# takes the top's scan pins 4s to 4s+3.
set chains {}
if {$slice_chain_file ne ""} {
  set slice_chains [read_chains $slice_chain_file]
  for {set slice 0} {$slice < 4} {incr slice} {
    foreach index [lsort -integer [dict keys $slice_chains]] {
      set pin [expr {4 * $slice + $index}]
      lappend chains [list "u_slice$slice chain $index" $pin "u_slice$slice." [dict get $slice_chains $index flops]]
    }
  }
}
set own_chains [read_chains $chain_file]
foreach index [lsort -integer [dict keys $own_chains]] {
  lappend chains [list "chain $index" $index "" [dict get $own_chains $index flops]]
}

set pins [lmap chain $chains {lindex $chain 1}]
if {[llength [lsort -unique $pins]] != [llength $pins]} {
  error "two chains share a scan pin: $pins"
}
set lengths [lmap chain $chains {llength [lindex $chain 3]}]
set max_length [tcl::mathfunc::max {*}$lengths]

set out [open $output w]
puts $out "localparam int CHAINS = [llength $chains];"
puts $out "localparam int MAX_LENGTH = $max_length;"
puts $out "localparam int PIN \[CHAINS\] = '{[join $pins {, }]};"
puts $out "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam string CHAIN_NAME \[CHAINS\] = '{[join [lmap chain $chains {format {"%s"} [lindex $chain 0]}] {, }]};"
puts $out ""
puts $out "wire \[MAX_LENGTH-1:0\] state \[CHAINS\];"
set chain_number 0
foreach chain $chains {
  lassign $chain name pin scope flops
  set position 0
  # Escaped identifiers serve plain names too
  foreach flop $flops {
    puts $out "assign state\[$chain_number\]\[$position\] = dut.${scope}\\$flop .QN;"
    incr position
  }
  incr chain_number
}
close $out

puts "[llength $chains] chains, [tcl::mathop::+ {*}$lengths] flops, longest $max_length"
