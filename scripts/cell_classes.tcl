# Standard cells of a layout by the step that put them in, from their names

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/$level/setup.tcl

read_technology
if {[info exists block_views]} {
  foreach view $block_views {
    read_lef [lindex $view 0]
  }
}
read_def $::env(DEF_FILE)

# Name prefixes of the cells that the layout steps add. Every other standard
# cell came from synthesis.
set classes {
  clock_tree   {clkbuf_* clkload* clock_macro_*}
  hold         {hold*}
  slew_load    {load_slew* max_cap* max_fanout*}
  wire_length  {max_length*}
  setup        {rebuffer* split* clone* gate_clone* remap*}
  ports        {input* output* port_input_*}
  scan_enable  {scan_enable_* gate_enable_*}
  tie          {tie_* *_tie*}
  antenna      {ANTENNA*}
}

set counts [dict create function 0]
foreach {class patterns} $classes {
  dict set counts $class 0
}
set others [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![is_counted_cell $master]} {
    continue
  }
  set name [$inst getName]
  set found function
  foreach {class patterns} $classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set found $class
        break
      }
    }
    if {$found ne "function"} {
      break
    }
  }
  # A flow-style name that matches no class is listed, so that a new step
  # of the router cannot hide among the function cells
  if {$found eq "function" && [regexp {^([a-z]+(_[a-z]+)*)_?[0-9]+$} $name -> prefix]} {
    dict incr others $prefix
  }
  dict incr counts $found
}

set out [open $::env(OUT_FILE) w]
set total 0
dict for {class count} $counts {
  puts $out [format "%-12s %7d" $class $count]
  incr total $count
}
puts $out [format "%-12s %7d" total $total]
dict for {prefix count} $others {
  puts $out [format "unclassed    %7d %s" $count $prefix]
}
close $out
