# gatesyn tools/synth_spread.tcl LEVEL OUT_DIR SDC MACRO BLACKBOX|- SETTING SOURCES..
# The release synthesis of tools/synth.tcl with one setting changed, to see how
# far the cell count moves with synthesis settings alone.

lassign $argv design out_dir sdc macro blackbox setting
set sources [lrange $argv 6 end]

set_thread_count 1

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {LVT SLVT}
if {$setting eq "lvt_only"} {
  set flavours {LVT}
}
foreach vt $flavours {
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $kit/$macro.lib

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers as written, except in the setting that lets synthesis merge them
if {$setting ne "free_registers"} {
  set_register_policy keep
  set_keep_registers
}
set_design_rules -same_polarity

if {$blackbox ne "-"} {
  read_rtl -blackbox $blackbox
}
read_rtl -top $design {*}$sources
read_sdc -read_dir /opt/signoff $sdc
set_dont_touch [get_cells {*u_icg}]

# Settings
set options {}
switch $setting {
  release        {}
  lvt_only       {}
  free_registers {}
  seed_1         {set options {-seed 1}}
  seed_2         {set options {-seed 2}}
  seed_3         {set options {-seed 3}}
  effort_low     {set options {-effort low}}
  effort_high    {set options {-effort high}}
  goal_area      {set options {-goal area}}
  default        {error "unknown setting $setting"}
}
synthesize {*}$options

report_results
write_netlist $out_dir/synth.v
