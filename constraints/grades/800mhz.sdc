# 800 MHz speed grade (ps)

set clock_period 1250

# Spine budget
# After the 38 ps setup uncertainty a path across the slice boundary has
# 1212 ps. The slice keeps 252 ps of it for the pin buffer, the short wire to
# the port register and its setup (or its clock-to-output), which take about
# 110 ps at the slow corner. The top gets the other 960 ps for its register,
# the slice crossbar and up to about 200 um of buffered wire across the spine.
set spine_budget 960
