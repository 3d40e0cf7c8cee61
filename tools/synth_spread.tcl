# gatesyn tools/synth_spread.tcl SETTING LEVEL OUT_DIR SDC MACRO BLACKBOX|- SOURCES..
# The release synthesis with one setting changed, to see how far the cell
# count moves with synthesis settings alone. tools/synth.tcl runs as it stands,
# and the commands that carry the setting are wrapped around it.

set setting [lindex $argv 0]
set argv [lrange $argv 1 end]

set setting_options {
  release        {}
  seed_1         {-seed 1}
  seed_2         {-seed 2}
  seed_3         {-seed 3}
  effort_low     {-effort low}
  effort_high    {-effort high}
  goal_area      {-goal area}
  lvt_only       {}
  free_registers {}
}
if {![dict exists $setting_options $setting]} {
  error "unknown setting $setting"
}

# One thread a run, since three runs go side by side
rename set_thread_count release_set_thread_count
proc set_thread_count {count} {
  release_set_thread_count 1
}

# LVT cells only: the SLVT libraries are not read
rename read_liberty release_read_liberty
proc read_liberty {args} {
  global setting
  if {$setting eq "lvt_only" && [string match *_SLVT_* [lindex $args end]]} {
    return
  }
  release_read_liberty {*}$args
}

# Registers free to merge: the keep settings are left out
if {$setting eq "free_registers"} {
  proc set_register_policy {args} {}
  proc set_keep_registers {args} {}
}

rename synthesize release_synthesize
proc synthesize {args} {
  global setting setting_options
  release_synthesize {*}[dict get $setting_options $setting] {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
