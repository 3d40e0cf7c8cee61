# Placed cells of both levels and their SLVT shares, from the levels' DEF files

set slvt_limit 0.28

# The specification's estimate and the band that the plan derives for it from
# how far synthesis settings alone move the count
set block_estimate 122000
set band_percent 3.2
set slice_copies 4

# Standard cells by flavour, without taps, fill and decaps, and the count of
# every macro or partition
proc count_cells {def_file} {
  set handle [open $def_file]
  set in_components 0
  set declared -1
  set statement ""
  set counts [dict create cells 0 L 0 R 0 SL 0]
  set macros [dict create]
  set listed 0
  while {[gets $handle line] >= 0} {
    if {!$in_components} {
      if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
        set in_components 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    append statement " " [string trim $line]
    if {![string match "*;" $statement]} {
      continue
    }
    if {![regexp {^ - (\S+) (\S+) .*\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+ ;$} $statement -> name master status]} {
      close $handle
      error "$def_file: component not placed or not understood:$statement"
    }
    set statement ""
    incr listed
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
      dict incr counts cells
      dict incr counts $flavour
    } elseif {[regexp {^(fakeram_256x64|fakeregfile_128x64|pifo_slice)$} $master]} {
      dict incr macros $master
    } else {
      close $handle
      error "$def_file: $name is of an unknown master $master"
    }
  }
  close $handle
  if {$declared < 0 || $listed != $declared} {
    error "$def_file: $listed components read, $declared declared"
  }
  return [list $counts $macros]
}

# A grade other than the one that the estimate was made for reports its count
# beside the band and is not held to it
lassign $argv slice_def top_def band
if {$band eq ""} {
  set band held
}
if {$band ni {held reported}} {
  error "the band is either held or reported, not $band"
}
set failures 0

proc verdict {passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
}

lassign [count_cells $slice_def] slice slice_macros
lassign [count_cells $top_def] top top_macros
puts "Slice: $slice_def"
puts "Top:   $top_def"
puts ""

# SLVT share at each level
foreach {level counts} [list pifo_slice $slice iller_pifo $top] {
  set cells [dict get $counts cells]
  set share [expr {double([dict get $counts SL]) / max(1, $cells)}]
  verdict [expr {$cells > 0 && $share <= $slvt_limit}] [format "%-11s SLVT %6d of %6d cells, %4.1f %% (limit %.0f %%)" \
    $level [dict get $counts SL] $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# Placed cells over all levels, each slice counted once for each copy
set copies [expr {[dict exists $top_macros pifo_slice] ? [dict get $top_macros pifo_slice] : 0}]
verdict [expr {$copies == $slice_copies}] [format "slices      %d placed at the top (plan %d)" $copies $slice_copies]

set total [expr {$copies * [dict get $slice cells] + [dict get $top cells]}]
set low [expr {round($block_estimate * (1.0 - $band_percent / 100.0))}]
set high [expr {round($block_estimate * (1.0 + $band_percent / 100.0))}]
set move [expr {100.0 * ($total - $block_estimate) / $block_estimate}]
set count [format "all levels  %d cells (%d x %d + %d), %+.1f %% from %d, band %d to %d" \
  $total $copies [dict get $slice cells] [dict get $top cells] $move $block_estimate $low $high]
if {$band eq "held"} {
  verdict [expr {$total >= $low && $total <= $high}] $count
} else {
  puts "     $count, reported only"
}

puts [expr {$failures ? "CELL TARGETS FAIL ($failures)" : "CELL TARGETS PASS"}]
exit [expr {$failures ? 1 : 0}]
