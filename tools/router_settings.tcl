# Settings of the router's own, sourced with each layout stage's settings

# The router's repair buffers nets into and over hardened blocks, and nets
# ahead of resets, against crosstalk noise, which no limit of the project asks
# for. A level turns that off with crosstalk_repair 0 in its setup.
if {[info exists ::crosstalk_repair] && !$::crosstalk_repair} {
  set_signoff_parts -noise_cures 0
}

# Hold repair pads ends that meet its margin narrowly unless told not to. A
# level that sets hold_padding 0 keeps only the margin of its setup.
if {[info exists ::hold_padding] && !$::hold_padding} {
  set ::hold_repair_options {-hold_missed_only}
}
