# gatesyn tools/synth.tcl LEVEL OUT_DIR SDC MACRO BLACKBOX|- SOURCES..

lassign $argv design out_dir sdc macro blackbox
set sources [lrange $argv 5 end]

set_thread_count 4

# Slow-corner libraries
# The first file sets the time unit, so the kit's ps libraries come before the
# macro's ns one.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
# The clock gate wrapper instantiates the RVT ICG, which only this library has.
read_liberty $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $kit/$macro.lib

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come from the scan swap
# after the floorplan, and clock gates only from the RTL, whose wrapper names
# the RVT ICG. The fractional-drive cells stay out as in the flow's repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers as written
# Sign-off pairs registers with the RTL by name, so none is merged, dropped for
# being constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
if {$blackbox ne "-"} {
  read_rtl -blackbox $blackbox
}
read_rtl -top $design {*}$sources
# A level's SDC sources its speed grade's figures and its mode's constraints
# from the project's constraints folder.
set ::env(DESIGN_HOME) [file normalize constraints]
read_sdc -read_dir /opt/signoff $sdc

# A speed grade may aim synthesis at a setup uncertainty beyond the SDC's,
# which SYNTH_SETUP_UNCERTAINTY gives in ps
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)] && $::env(SYNTH_SETUP_UNCERTAINTY) ne ""} {
  set_clock_uncertainty -setup $::env(SYNTH_SETUP_UNCERTAINTY) [get_clocks clk]
}

# An always-enabled clock gate would otherwise be removed.
set_dont_touch [get_cells {*u_icg}]

# A speed grade may ask for more effort, which SYNTH_EFFORT carries
set effort_options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort_options [list -effort $::env(SYNTH_EFFORT)]
}
synthesize -stages $out_dir/stages {*}$effort_options

report_results
report_checks -path_count 20 -format end
report_checks -path_count 5
write_netlist $out_dir/synth.v
