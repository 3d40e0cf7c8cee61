# 1 GHz speed grade (ps)

set clock_period 1000

# Spine budget
# After the 38 ps setup uncertainty a path across the slice boundary has
# 962 ps. The slice keeps 252 ps of it, as at 800 MHz, and the top gets 710.
set spine_budget 710
