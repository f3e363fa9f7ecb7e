# Fanout limit for placement's repair_design
# Placement buffers that drove 40 to 98 loads over 40 to 140 um were the largest
# group of sign-off's slew misses on A0 (run r12: 1,190 pins on 313 nets); the
# placement estimate reads a median of half their extracted slew, so repair
# sees no slew or load fault on them. A fanout limit splits such nets by count.
set_max_fanout 24 [current_design]
